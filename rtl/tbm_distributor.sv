// Crossbar from the four quad ports to the four slices. Each slice takes the
// head of one port a cycle, chosen round-robin among the ports whose head
// quad names its slot, into an output register that drives the slice's quad
// port. Quads of one port leave in order because only heads compete.
module tbm_distributor (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic [3:0]        head_valid,
  input  logic [3:0][254:0] head_data,
  output logic [3:0]        head_pop,

  output logic [3:0]        slice_quad_valid,
  input  logic [3:0]        slice_quad_ready,
  output logic [3:0][252:0] slice_quad_data
);

  logic [3:0][3:0]   request;
  logic [3:0][3:0]   grant;
  logic [3:0][1:0]   last_port;
  logic [3:0][1:0]   grant_port;
  logic [3:0]        take;
  logic [3:0]        out_clk;
  logic [3:0][254:0] selected;

  // requests by slot
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 4; p++) begin
        request[s][p] = head_valid[p] & (head_data[p][237:236] == s[1:0]);
      end
    end
  end

  // round-robin grant, starting after the last port served
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      grant[s] = 4'b0000;
      grant_port[s] = last_port[s];
      for (int k = 4; k >= 1; k--) begin
        if (request[s][last_port[s] + k[1:0]]) begin
          grant_port[s] = last_port[s] + k[1:0];
        end
      end
      grant[s][grant_port[s]] = |request[s];
    end
  end

  // the output register takes a quad when it is empty or being emptied
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      take[s] = (~slice_quad_valid[s] | slice_quad_ready[s]) & |request[s];
    end
    for (int p = 0; p < 4; p++) begin
      head_pop[p] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        head_pop[p] = head_pop[p] | (grant[s][p] & take[s]);
      end
    end
  end

  // one-hot select of the granted head
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      selected[s] = '0;
      for (int p = 0; p < 4; p++) begin
        selected[s] = selected[s] | ({255{grant[s][p]}} & head_data[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_quad_valid <= 4'b0000;
      last_port        <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (take[s]) begin
          slice_quad_valid[s] <= 1'b1;
          last_port[s]        <= grant_port[s];
        end else if (slice_quad_ready[s]) begin
          slice_quad_valid[s] <= 1'b0;
        end
      end
    end
  end

  // output registers; the slice format drops the slot and the reserved bits
  for (genvar s = 0; s < 4; s++) begin : g_out
    tbm_clock_gate u_gate (
      .clk         (clk),
      .enable      (take[s]),
      .test_enable (test_mode),
      .gated_clk   (out_clk[s])
    );

    logic [252:0] stored;

    always_ff @(posedge out_clk[s]) begin
      stored <= {selected[s][254:238], selected[s][235:0]};
    end

    assign slice_quad_data[s] = stored;
  end

endmodule

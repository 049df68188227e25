// Crossbar from the four quad ports to the four slices. Each slot grants one
// port's head a cycle, round-robin, and the grant selects that port's data
// straight into the slot's output register, which drives the slice's quad
// port. A slot grants whenever its output is empty or being taken, so the
// output register needs no skid behind it. Quads of one port stay in order
// because only heads compete.
module tbm_distributor (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic [3:0]        head_valid,
  input  logic [3:0][3:0]   head_slot,
  output logic [3:0]        head_pop,
  input  logic [3:0][252:0] head_data,

  output logic [3:0]        quad_pending,

  output logic [3:0]        slice_quad_valid,
  input  logic [3:0]        slice_quad_ready,
  output logic [3:0][252:0] slice_quad_data
);

  logic [3:0][3:0] request;
  logic [3:0][3:0] grant;
  logic [3:0][3:0] last_grant;
  logic [3:0]      room;

  // requests by slot
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 4; p++) begin
        request[s][p] = head_valid[p] & head_slot[p][s];
      end
    end
  end

  assign room = ~slice_quad_valid | slice_quad_ready;

  // Round-robin grant. Priority starts at the port after the last winner, and
  // a port wins if it requests and no port of higher priority does.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 4; p++) begin
        logic blocked;
        blocked = 1'b0;
        for (int last = 0; last < 4; last++) begin
          for (int q = 0; q < 4; q++) begin
            if ((q - last + 3) % 4 < (p - last + 3) % 4) begin
              blocked = blocked | (last_grant[s][last] & request[s][q]);
            end
          end
        end
        grant[s][p] = room[s] & request[s][p] & ~blocked;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      head_pop[p] = grant[0][p] | grant[1][p] | grant[2][p] | grant[3][p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= {4{4'b0001}};
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (|grant[s]) begin
          last_grant[s] <= grant[s];
        end
      end
    end
  end

  assign quad_pending = slice_quad_valid;

  // output register of each slot
  for (genvar s = 0; s < 4; s++) begin : g_out
    logic [252:0] incoming;
    logic [252:0] output_stored;
    logic         output_load;
    logic         output_clk;

    always_comb begin
      incoming = '0;
      for (int p = 0; p < 4; p++) begin
        incoming = incoming | ({253{grant[s][p]}} & head_data[p]);
      end
    end

    assign output_load = |grant[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_quad_valid[s] <= 1'b0;
      end else begin
        if (output_load) begin
          slice_quad_valid[s] <= 1'b1;
        end else if (slice_quad_ready[s]) begin
          slice_quad_valid[s] <= 1'b0;
        end
      end
    end

    tbm_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (output_load),
      .test_enable (test_mode),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      output_stored <= incoming;
    end

    assign slice_quad_data[s] = output_stored;
  end

endmodule

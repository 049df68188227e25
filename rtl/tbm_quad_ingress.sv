// Two-entry skid buffer of one quad port. The port data goes straight into
// clock-gated entry registers and ready is a flop, so nothing stands between
// the pins and the first flops. An entry accepted while a tile command waits
// is marked, and a marked quad for that command's slot stays at the head until
// the command has been released to its slice.
module tbm_quad_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ready_rst_n,
  input  logic         test_mode,

  input  logic         quad_valid,
  output logic         quad_ready,
  input  logic [254:0] quad_data,
  output logic         quad_accepted,

  input  logic         cmd_waiting,
  input  logic [1:0]   cmd_slot,
  input  logic         cmd_release,
  output logic [3:0]   before_cmd,

  output logic         head_valid,
  output logic [254:0] head_data,
  input  logic         head_pop
);

  logic [1:0]   entry_valid;
  logic [1:0]   entry_mark;
  logic [1:0]   entry_write;
  logic [1:0]   entry_clk;
  logic [254:0] entry_data [2];
  logic [1:0]   entry_valid_next;
  logic         write_ptr;
  logic         read_ptr;
  logic         mark_in;
  logic [1:0]   head_slot;

  assign quad_accepted = quad_valid & quad_ready;
  assign mark_in = cmd_waiting & ~cmd_release;

  // entry registers
  for (genvar e = 0; e < 2; e++) begin : g_entry
    assign entry_write[e] = quad_accepted & (write_ptr == e[0]);
    assign entry_valid_next[e] = entry_write[e] | (entry_valid[e] & ~(head_pop & (read_ptr == e[0])));

    tbm_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[e])
    );

    logic [254:0] stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= quad_data;
    end

    assign entry_data[e] = stored;
  end

  // pointers, valid and marks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr   <= 1'b0;
      read_ptr    <= 1'b0;
      entry_valid <= 2'b00;
      entry_mark  <= 2'b00;
    end else begin
      if (quad_accepted) begin
        write_ptr <= ~write_ptr;
      end
      if (head_pop) begin
        read_ptr <= ~read_ptr;
      end
      entry_valid <= entry_valid_next;
      for (int e = 0; e < 2; e++) begin
        if (entry_write[e]) begin
          entry_mark[e] <= mark_in;
        end else if (cmd_release) begin
          entry_mark[e] <= 1'b0;
        end
      end
    end
  end

  // The ready flop has its own reset, which asserts one cycle ahead of the
  // buffer's, so that the port closes no later than the logic behind it resets.
  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      quad_ready <= 1'b0;
    end else begin
      quad_ready <= ~&entry_valid_next;
    end
  end

  // head and hold
  assign head_data = entry_data[read_ptr];
  assign head_slot = head_data[237:236];
  assign head_valid = entry_valid[read_ptr] & ~(entry_mark[read_ptr] & (head_slot == cmd_slot));

  // quads of each slot accepted before the waiting command
  always_comb begin
    before_cmd = 4'b0000;
    for (int e = 0; e < 2; e++) begin
      if (entry_valid[e] && !entry_mark[e]) begin
        before_cmd[entry_data[e][237:236]] = 1'b1;
      end
    end
  end

endmodule

// Two-entry buffer of one quad port, written straight from the pins into
// clock-gated entries, with ready from a flop. The distributor pops the head
// in the cycle it grants it and copies the head's data in the same cycle. A
// quad accepted while a tile command for its slot waits at the port is held
// until the command has left.
module tbm_quad_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ready_rst_n,
  input  logic         test_mode,

  input  logic         quad_valid,
  output logic         quad_ready,
  input  logic [254:0] quad_data,
  output logic         quad_seen,

  input  logic         cmd_waiting,
  input  logic [1:0]   cmd_slot,
  output logic [3:0]   before_cmd,

  output logic         head_valid,
  output logic [3:0]   head_slot,
  input  logic         head_pop,
  output logic [252:0] head_data
);

  logic         accept;
  logic [1:0]   entry_valid;
  logic [1:0]   entry_valid_next;
  logic [1:0]   entry_hold;
  logic [1:0]   entry_write;
  logic [1:0]   entry_clk;
  logic [254:0] entry_data [2];
  logic         hold_in;
  logic         write_ptr;
  logic         read_ptr;

  assign accept = quad_valid & quad_ready;
  assign hold_in = cmd_waiting & (quad_data[237:236] == cmd_slot);

  // entry registers
  for (genvar e = 0; e < 2; e++) begin : g_entry
    assign entry_write[e] = accept & (write_ptr == e[0]);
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

  // Pointers, valid bits and holds. A hold lasts while the command waits and
  // is dropped in the cycle after it has left, so a stale hold never meets the
  // next command.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr   <= 1'b0;
      read_ptr    <= 1'b0;
      entry_valid <= 2'b00;
      entry_hold  <= 2'b00;
      quad_seen   <= 1'b0;
    end else begin
      if (accept) begin
        write_ptr <= ~write_ptr;
      end
      if (head_pop) begin
        read_ptr <= ~read_ptr;
      end
      entry_valid <= entry_valid_next;
      quad_seen   <= accept;
      for (int e = 0; e < 2; e++) begin
        if (entry_write[e]) begin
          entry_hold[e] <= hold_in;
        end else if (!cmd_waiting) begin
          entry_hold[e] <= 1'b0;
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

  // head for the grant
  always_comb begin
    head_valid = entry_valid[read_ptr] & ~entry_hold[read_ptr];
    head_slot = 4'b0000;
    head_slot[entry_data[read_ptr][237:236]] = 1'b1;
  end

  // The slice format drops the slot and the reserved bits.
  assign head_data = {entry_data[read_ptr][254:238], entry_data[read_ptr][235:0]};

  // quads of each slot that the waiting command must wait for
  always_comb begin
    before_cmd = 4'b0000;
    for (int e = 0; e < 2; e++) begin
      if (entry_valid[e] && !entry_hold[e]) begin
        before_cmd[entry_data[e][237:236]] = 1'b1;
      end
    end
  end

endmodule

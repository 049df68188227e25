// Tile command unit. A command waits in the port register, with cmd_ready
// low, until every quad for its slot accepted up to its own cycle has entered
// the slice, while later quads for the slot are held in the ingress buffers.
// It then goes to the slice over the ctl handshake. We follow each slot's
// command until it completes, so a slot has one command in flight at the top,
// and a store also waits at the port for the last read data of every earlier
// load.
module tbm_cmd (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ready_rst_n,
  input  logic             test_mode,

  input  logic             cmd_valid,
  output logic             cmd_ready,
  input  logic [44:0]      cmd_fields,

  output logic             cmd_waiting,
  output logic [1:0]       cmd_slot,
  input  logic [3:0]       before_cmd,
  input  logic [3:0]       quad_pending,

  output logic [3:0]       ctl_valid,
  input  logic [3:0]       ctl_ready,
  output logic [3:0][2:0]  ctl_op,
  output logic [3:0][31:0] ctl_data,

  output logic [3:0]       load_start,
  output logic [3:0]       store_start,
  output logic             store_raw,
  output logic [29:0]      start_address,
  input  logic [3:0]       store_busy,
  input  logic             load_reading,

  output logic [3:0]       slice_done,
  output logic             reserved_error,
  output logic             busy
);

  logic        accept;
  logic        command_clk;
  logic [2:0]  command_op;
  logic [39:0] payload;
  logic        reserved;
  logic        is_store;
  logic        release_now;
  logic        waiting_next;
  logic [3:0]  handshake;
  logic [3:0]  launch;
  logic [3:0]  in_progress;
  logic [3:0]  in_store;
  logic [3:0]  slot_idle;

  assign accept = cmd_valid & cmd_ready;

  // command register, loaded straight from the port
  tbm_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_op <= cmd_fields[2:0];
    cmd_slot   <= cmd_fields[4:3];
    payload    <= cmd_fields[44:5];
  end

  assign start_address = payload[39:10];
  assign store_raw = command_op[0];
  assign reserved = command_op[2] & command_op[1];
  assign is_store = command_op[2:1] == 2'b01;

  // release to the slice
  assign handshake = ctl_valid & ctl_ready;
  assign release_now = |handshake | (cmd_waiting & reserved);
  assign reserved_error = cmd_waiting & reserved;
  assign slot_idle = ~in_progress & ~store_busy & ~ctl_valid;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      launch[s] = cmd_waiting & ~reserved & (cmd_slot == s[1:0]) & slot_idle[s] & ~before_cmd[s] & ~quad_pending[s] & ~(is_store & load_reading);
    end
  end

  assign waiting_next = accept | (cmd_waiting & ~release_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_waiting <= 1'b0;
      ctl_valid   <= 4'b0000;
      in_progress <= 4'b0000;
      in_store    <= 4'b0000;
    end else begin
      cmd_waiting <= waiting_next;
      ctl_valid   <= launch | (ctl_valid & ~ctl_ready);
      in_progress <= handshake | (in_progress & ~ctl_ready);
      for (int s = 0; s < 4; s++) begin
        if (handshake[s]) begin
          in_store[s] <= is_store;
        end
      end
    end
  end

  // Each slice gets its own copy of the opcode and data, loaded with its
  // ctl_valid, because the command register in the west band is too far from
  // the eastern slices for a direct path into their pins.
  for (genvar s = 0; s < 4; s++) begin : g_ctl
    logic        ctl_clk;
    logic [2:0]  op_stored;
    logic [31:0] data_stored;

    tbm_clock_gate u_gate (
      .clk         (clk),
      .enable      (launch[s]),
      .test_enable (test_mode),
      .gated_clk   (ctl_clk)
    );

    always_ff @(posedge ctl_clk) begin
      op_stored   <= command_op;
      data_stored <= payload[31:0];
    end

    assign ctl_op[s] = op_stored;
    assign ctl_data[s] = data_stored;
  end

  // The starts to the AXI master are registered, because ctl_ready comes
  // from the far slices. The command register holds the command's fields in
  // that cycle too, since the port takes the next command at that edge at
  // the earliest.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_start  <= 4'b0000;
      store_start <= 4'b0000;
    end else begin
      load_start  <= handshake & {4{command_op == 3'd1}};
      store_start <= handshake & {4{is_store}};
    end
  end

  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= ~waiting_next;
    end
  end

  // A slice raises ctl_ready again when its part of a command is over. For a
  // store the command completes later, at its last write response.
  assign slice_done = in_progress & ctl_ready & ~in_store;
  assign busy = cmd_waiting | |in_progress | |store_busy;

endmodule

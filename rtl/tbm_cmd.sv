// Tile command unit. A command is registered at the port and waits there,
// with cmd_ready low, until every quad for its slot accepted up to its own
// cycle has entered the slice; quads accepted later are marked in the ingress
// buffers and held. It then goes to the slice over the ctl handshake, which
// releases the marks. We follow each slot's command until it completes, so a
// slot has at most one command in flight at the top.
module tbm_cmd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready_rst_n,
  input  logic        test_mode,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [44:0] cmd_fields,

  output logic        cmd_waiting,
  output logic [1:0]  cmd_slot,
  output logic        cmd_release,
  input  logic [3:0]  before_cmd,
  input  logic [3:0]  quad_waiting,

  output logic [3:0]  ctl_valid,
  input  logic [3:0]  ctl_ready,
  output logic [2:0]  ctl_op,
  output logic [31:0] ctl_data,

  output logic [3:0]  load_start,
  output logic [3:0]  store_start,
  output logic        store_raw,
  output logic [29:0] start_address,
  input  logic [3:0]  store_busy,

  output logic [3:0]  slice_done,
  output logic        reserved_error,
  output logic        busy
);

  logic        accept;
  logic        command_clk;
  logic [39:0] payload;
  logic        reserved;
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
    ctl_op   <= cmd_fields[2:0];
    cmd_slot <= cmd_fields[4:3];
    payload  <= cmd_fields[44:5];
  end

  assign ctl_data = payload[31:0];
  assign start_address = payload[39:10];
  assign store_raw = ctl_op[0];
  assign reserved = ctl_op[2] & ctl_op[1];

  // release to the slice
  assign handshake = ctl_valid & ctl_ready;
  assign cmd_release = |handshake | (cmd_waiting & reserved);
  assign reserved_error = cmd_waiting & reserved;
  assign slot_idle = ~in_progress & ~store_busy & ~ctl_valid;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      launch[s] = cmd_waiting & ~reserved & (cmd_slot == s[1:0]) & slot_idle[s] & ~before_cmd[s] & ~quad_waiting[s];
      load_start[s] = handshake[s] & (ctl_op == 3'd1);
      store_start[s] = handshake[s] & (ctl_op[2:1] == 2'b01);
    end
  end

  assign waiting_next = accept | (cmd_waiting & ~cmd_release);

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
          in_store[s] <= store_start[s];
        end
      end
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

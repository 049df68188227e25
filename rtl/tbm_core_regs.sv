// Core-domain registers of the control ring and the core side of its
// request and acknowledge handshake. The ring holds the address and the write
// flag stable while its request is high; we take them after the request has
// been synchronized, answer from the registers one cycle later, and hold the
// read data and the acknowledge until the request falls. The core reset
// clears the acknowledge but not the fact that a request has been answered:
// a request still high after the reset is acknowledged again with the read
// data unchanged and without its write done again, since the ring side may
// already be sampling that data.
module tbm_core_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  quad_seen,
  input  logic [3:0]  slice_done,
  input  logic        store_done,
  input  logic        reserved_error,
  input  logic        write_error,
  input  logic        read_error,
  input  logic [3:0]  slice_busy,
  input  logic        cmd_busy,
  input  logic        axi_busy,

  input  logic        ring_request,
  input  logic [2:0]  ring_address,
  input  logic        ring_write,
  output logic        core_acknowledge,
  output logic [31:0] core_read_data
);

  localparam logic [2:0] ADDRESS_STATUS = 3'd1;
  localparam logic [2:0] ADDRESS_QUAD_COUNT = 3'd2;
  localparam logic [2:0] ADDRESS_COMMAND_COUNT = 3'd3;
  localparam logic [2:0] ADDRESS_ERROR_LOG = 3'd4;
  localparam logic [2:0] ADDRESS_ERROR_CLEAR = 3'd5;

  logic        request_sync;
  logic        captured;
  logic        answered;
  logic [2:0]  address;
  logic        write;
  logic        error_clear;
  logic [5:0]  status;
  logic [31:0] quad_count;
  logic [31:0] command_count;
  logic [7:0]  error_count;
  logic [2:0]  error_code;
  logic [2:0]  error_events;
  logic [1:0]  error_new;
  logic [8:0]  error_sum;
  logic [2:0]  first_code;
  logic [4:0]  commands_seen;
  logic [2:0]  quads_now;
  logic [2:0]  commands_now;

  tbm_sync_2ff u_request_sync (
    .clk      (clk),
    .async_in (ring_request),
    .sync_out (request_sync)
  );

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured         <= 1'b0;
      core_acknowledge <= 1'b0;
    end else begin
      captured <= request_sync & ~core_acknowledge & ~captured;
      if (captured) begin
        core_acknowledge <= 1'b1;
      end else if (!request_sync) begin
        core_acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_sync && !core_acknowledge && !captured) begin
      address <= ring_address;
      write   <= ring_write;
    end
  end

  // Set once the read data of the request in hand is loaded, and cleared only
  // when the request falls, so that it needs no reset.
  always_ff @(posedge clk) begin
    answered <= request_sync & (answered | captured);
  end

  always_ff @(posedge clk) begin
    if (captured && !answered) begin
      case (address)
        ADDRESS_STATUS:        core_read_data <= {26'd0, status};
        ADDRESS_QUAD_COUNT:    core_read_data <= quad_count;
        ADDRESS_COMMAND_COUNT: core_read_data <= command_count;
        ADDRESS_ERROR_LOG:     core_read_data <= {21'd0, error_code, error_count};
        default:               core_read_data <= 32'd0;
      endcase
    end
  end

  assign error_clear = captured & ~answered & write & (address == ADDRESS_ERROR_CLEAR);

  // Counters. The ingress buffers register the quad accepts, and the
  // command events are registered here.
  always_comb begin
    quads_now = 3'd0;
    commands_now = 3'd0;
    for (int i = 0; i < 4; i++) begin
      quads_now = quads_now + {2'd0, quad_seen[i]};
    end
    for (int i = 0; i < 5; i++) begin
      commands_now = commands_now + {2'd0, commands_seen[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commands_seen <= 5'd0;
      quad_count    <= 32'd0;
      command_count <= 32'd0;
      status        <= 6'd0;
    end else begin
      commands_seen <= {store_done, slice_done};
      quad_count    <= quad_count + {29'd0, quads_now};
      command_count <= command_count + {29'd0, commands_now};
      status        <= {axi_busy, cmd_busy, slice_busy};
    end
  end

  // Error log. Events of one cycle add up, and the lowest code among them is
  // the first if the log was empty.
  assign error_events = {read_error, write_error, reserved_error};
  assign error_new = {1'b0, error_events[0]} + {1'b0, error_events[1]} + {1'b0, error_events[2]};
  assign error_sum = {1'b0, error_count} + {7'd0, error_new};

  always_comb begin
    first_code = 3'd3;
    if (error_events[1]) begin
      first_code = 3'd2;
    end
    if (error_events[0]) begin
      first_code = 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || error_clear) begin
      error_count <= 8'd0;
      error_code  <= 3'd0;
    end else if (|error_events) begin
      error_count <= error_sum[8] ? 8'd255 : error_sum[7:0];
      if (error_count == 8'd0) begin
        error_code <= first_code;
      end
    end
  end

endmodule

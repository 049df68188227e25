// Control ring node on the ring clock. It parses a header and the data bytes
// of a write, answers ID and SCRATCH itself, and reaches the core registers
// through a four-phase request and acknowledge handshake. A handshake always
// runs to its end, even when we have already answered with an error because
// the core domain went into reset, so that a late acknowledge is never taken
// for the next request's.
module tbm_ring_head (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,

  input  logic        core_running,
  output logic        ring_request,
  output logic [2:0]  ring_address,
  output logic        ring_write,
  input  logic        core_acknowledge,
  input  logic [31:0] core_read_data
);

  localparam logic [31:0] ID_VALUE = 32'h7B4D_0100;

  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_ERROR_LOG = 6'h04;
  localparam logic [5:0] ADDRESS_ERROR_CLEAR = 6'h05;
  localparam logic [5:0] ADDRESS_SCRATCH = 6'h06;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_DATA,
    EXECUTE,
    CORE_WAIT,
    ANSWER
  } state_t;

  state_t      state;
  logic [7:0]  ring_in_q;
  logic        request_write;
  logic [5:0]  request_address;
  logic [31:0] write_data;
  logic [2:0]  byte_count;
  logic [31:0] scratch;
  logic [39:0] answer;
  logic        acknowledge_sync;
  logic        core_running_sync;
  logic        handshake_idle;
  logic        core_register;
  logic        read_only;
  logic        unused_address;
  logic        start_core;

  tbm_sync_2ff u_acknowledge_sync (
    .clk      (clk),
    .async_in (core_acknowledge),
    .sync_out (acknowledge_sync)
  );

  tbm_sync_2ff u_core_running_sync (
    .clk      (clk),
    .async_in (core_running),
    .sync_out (core_running_sync)
  );

  // decode of the request in hand
  assign core_register = (request_address >= 6'h01) & (request_address <= ADDRESS_ERROR_CLEAR);
  assign read_only = (request_address <= ADDRESS_ERROR_LOG);
  assign unused_address = request_address > ADDRESS_SCRATCH;
  assign handshake_idle = ~ring_request & ~acknowledge_sync;
  assign start_core = (state == EXECUTE) & core_register & ~(request_write & read_only) & core_running_sync & handshake_idle;

  always_ff @(posedge clk) begin
    ring_in_q <= ring_in;
  end

  // request parser and answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      byte_count <= 3'd0;
      scratch    <= 32'd0;
      ring_out   <= 8'h00;
    end else begin
      unique case (state)
        IDLE: begin
          ring_out <= 8'h00;
          if (ring_in_q[7]) begin
            request_write   <= ring_in_q[6];
            request_address <= ring_in_q[5:0];
            byte_count      <= 3'd0;
            state           <= ring_in_q[6] ? WRITE_DATA : EXECUTE;
          end
        end

        WRITE_DATA: begin
          write_data <= {ring_in_q, write_data[31:8]};
          byte_count <= byte_count + 3'd1;
          if (byte_count == 3'd3) begin
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          byte_count <= 3'd0;
          if (unused_address || (request_write && read_only)) begin
            answer <= {32'd0, 1'b1, request_write, 1'b1, 5'd0};
            state  <= ANSWER;
          end else if (request_address == ADDRESS_ID) begin
            answer <= {ID_VALUE, 1'b1, 1'b0, 1'b0, 5'd0};
            state  <= ANSWER;
          end else if (request_address == ADDRESS_SCRATCH) begin
            if (request_write) begin
              scratch <= write_data;
            end
            answer <= {request_write ? 32'd0 : scratch, 1'b1, request_write, 1'b0, 5'd0};
            state  <= ANSWER;
          end else if (!core_running_sync) begin
            answer <= {32'd0, 1'b1, request_write, 1'b1, 5'd0};
            state  <= ANSWER;
          end else if (start_core) begin
            state <= CORE_WAIT;
          end
        end

        CORE_WAIT: begin
          if (acknowledge_sync) begin
            answer <= {request_write ? 32'd0 : core_read_data, 1'b1, request_write, 1'b0, 5'd0};
            state  <= ANSWER;
          end else if (!core_running_sync) begin
            answer <= {32'd0, 1'b1, request_write, 1'b1, 5'd0};
            state  <= ANSWER;
          end
        end

        // A header is taken again from the cycle of the last answer byte on,
        // which reaches us through the ring_in register one cycle later.
        ANSWER: begin
          ring_out   <= answer[7:0];
          answer     <= {8'h00, answer[39:8]};
          byte_count <= byte_count + 3'd1;
          if (byte_count == 3'd5) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Handshake: the request rises only from idle and falls at the acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_request <= 1'b0;
    end else if (start_core) begin
      ring_request <= 1'b1;
    end else if (acknowledge_sync) begin
      ring_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_core) begin
      ring_address <= request_address[2:0];
      ring_write   <= request_write;
    end
  end

endmodule

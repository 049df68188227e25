// AXI4 address and response side of loads and stores, which each slot runs
// one at a time in 16-beat bursts at rising addresses. Write addresses are
// picked round-robin among the storing slots, up to two bursts ahead of each
// slot's data, and the staging unit sends the data in the same order, so a
// queue of their slots names the owner of each in-order write response. Read
// addresses go out in command order, and a load only starts reading after the
// last write response of every earlier store. A store waits for the last
// write response of every earlier store whose range overlaps its own.
module tbm_axi_master (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  load_start,
  input  logic [3:0]  store_start,
  input  logic        store_raw,
  input  logic [29:0] start_address,
  output logic [3:0]  store_busy,
  output logic        store_done,
  output logic        load_reading,

  output logic        aw_valid,
  input  logic        aw_ready,
  output logic [39:0] aw_address,
  output logic        aw_push,
  output logic [3:0]  aw_slot,
  input  logic [3:0]  burst_sent,

  input  logic        b_valid,
  output logic        b_ready,
  input  logic        b_error,

  output logic        ar_valid,
  input  logic        ar_ready,
  output logic [1:0]  ar_id,
  output logic [39:0] ar_address,
  input  logic [3:0]  load_credit,
  output logic [3:0]  ar_issued,

  input  logic        r_beat,
  input  logic [3:0]  r_beat_slot,
  input  logic        r_beat_last,
  input  logic        r_beat_error,

  output logic        write_error,
  output logic        read_error,
  output logic        busy
);

  localparam int QUEUE_DEPTH = 16;

  // slot state
  logic [3:0]        start;
  logic              start_long;
  logic [3:0][29:0]  base;
  logic [3:0][4:0]   offset;
  logic [3:0]        long_range;
  logic [3:0]        loading;
  logic [3:0]        issuing;
  logic [3:0][5:0]   responses_left;
  logic [3:0]        responding;
  logic [3:0]        last_response;
  logic [3:0]        last_burst;
  logic [3:0][31:0]  burst_address;
  logic [3:0]        issued;
  logic [3:0][3:0]   wait_stores;
  logic [3:0][3:0]   wait_loads;
  logic [3:0][3:0]   wait_overlap;
  logic [29:0]       command_address;
  logic              command_raw;
  logic [3:0]        overlap;
  logic [3:0]        overlap_q;
  logic [3:0][1:0]   ahead;
  logic [3:0]        response_seen;

  // address channels
  logic [3:0]        aw_request;
  logic [3:0]        aw_pick;
  logic [3:0]        aw_last_pick;
  logic              aw_load;
  logic [31:0]       aw_next_address;
  logic [3:0]        ar_request;
  logic              ar_load;
  logic [31:0]       ar_next_address;

  // burst queue
  logic [1:0]        queue [QUEUE_DEPTH];
  logic [3:0]        queue_write;
  logic [3:0]        queue_response;
  logic [4:0]        queue_count;
  logic [3:0]        response_slot;

  logic              b_seen;
  logic              b_seen_error;
  logic [4:0]        reads_open;

  assign start = load_start | store_start;
  assign start_long = |load_start | command_raw;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      issued[s] = (aw_load & aw_pick[s]) | (ar_load & ar_request[s]);
      last_burst[s] = long_range[s] ? (offset[s] == 5'd31) : (offset[s] == 5'd3);
      responding[s] = responses_left[s] != 6'd0;
      last_response[s] = responses_left[s] == 6'd1;
      store_busy[s] = responding[s] & ~loading[s];
    end
  end

  assign load_reading = |(responding & loading);

  // The waiting command's address is registered here, and its overlap with
  // each open store a cycle later. The command register holds a command from
  // at least two cycles before its start to the end of the start cycle, so
  // both registers hold the starting command when the start arrives.
  always_ff @(posedge clk) begin
    command_address <= start_address;
    command_raw     <= store_raw;
  end

  always_comb begin
    logic [30:0] command_end;
    command_end = {1'b0, command_address} + (command_raw ? 31'd8 : 31'd1);
    for (int s = 0; s < 4; s++) begin
      logic [30:0] store_end;
      store_end = {1'b0, base[s]} + (long_range[s] ? 31'd8 : 31'd1);
      overlap[s] = ({1'b0, command_address} < store_end) & ({1'b0, base[s]} < command_end);
    end
  end

  always_ff @(posedge clk) begin
    overlap_q <= overlap;
  end

  // requests
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      aw_request[s] = issuing[s] & ~loading[s] & (ahead[s] != 2'd2) & (wait_overlap[s] == 4'd0) & (queue_count != 5'(QUEUE_DEPTH));
      ar_request[s] = issuing[s] & loading[s] & (wait_loads[s] == 4'd0) & (wait_stores[s] == 4'd0) & load_credit[s];
    end
  end

  // Round-robin pick of the write address. At most one load is without an
  // older load still issuing, so the read request needs no pick.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic blocked;
      blocked = 1'b0;
      for (int last = 0; last < 4; last++) begin
        for (int q = 0; q < 4; q++) begin
          if ((q - last + 3) % 4 < (p - last + 3) % 4) begin
            blocked = blocked | (aw_last_pick[last] & aw_request[q]);
          end
        end
      end
      aw_pick[p] = aw_request[p] & ~blocked;
    end
  end

  // An address register loads only when empty. A burst holds its data
  // channel for 16 cycles, so an address every second cycle is plenty, and
  // the ready inputs stay off the issue logic.
  assign aw_load = ~aw_valid & |aw_request;
  assign ar_load = ~ar_valid & |ar_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid     <= 1'b0;
      ar_valid     <= 1'b0;
      aw_last_pick <= 4'b0001;
      ar_issued    <= 4'b0000;
    end else begin
      if (aw_load) begin
        aw_valid     <= 1'b1;
        aw_last_pick <= aw_pick;
      end else if (aw_ready) begin
        aw_valid <= 1'b0;
      end
      if (ar_load) begin
        ar_valid <= 1'b1;
      end else if (ar_ready) begin
        ar_valid <= 1'b0;
      end
      ar_issued <= ar_load ? ar_request : 4'b0000;
    end
  end

  // address registers
  always_comb begin
    aw_next_address = '0;
    ar_next_address = '0;
    for (int s = 0; s < 4; s++) begin
      aw_next_address = aw_next_address | ({32{aw_pick[s]}} & burst_address[s]);
      ar_next_address = ar_next_address | ({32{ar_request[s]}} & burst_address[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      aw_address <= {aw_next_address, 8'h00};
    end
    if (ar_load) begin
      ar_address <= {ar_next_address, 8'h00};
      ar_id      <= {ar_request[3] | ar_request[2], ar_request[3] | ar_request[1]};
    end
  end

  // write responses, taken into flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_ready <= 1'b0;
      b_seen  <= 1'b0;
    end else begin
      b_ready <= 1'b1;
      b_seen  <= b_valid & b_ready;
    end
  end

  always_ff @(posedge clk) begin
    b_seen_error <= b_error;
  end

  // Response queue. Write addresses enter it in issue order, and its head
  // names the slot of the next write response.
  always_ff @(posedge clk) begin
    if (aw_load) begin
      queue[queue_write] <= {aw_pick[3] | aw_pick[2], aw_pick[3] | aw_pick[1]};
    end
  end

  always_comb begin
    response_slot = 4'b0000;
    response_slot[queue[queue_response]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write    <= 4'd0;
      queue_response <= 4'd0;
      queue_count    <= 5'd0;
    end else begin
      if (aw_load) begin
        queue_write <= queue_write + 4'd1;
      end
      if (b_seen) begin
        queue_response <= queue_response + 4'd1;
      end
      queue_count <= queue_count + {4'd0, aw_load} - {4'd0, b_seen};
    end
  end

  assign aw_push = aw_load;
  assign aw_slot = aw_pick;

  assign store_done = b_seen & |(response_slot & store_busy & last_response);
  assign write_error = b_seen & b_seen_error;
  assign read_error = r_beat & r_beat_error;

  // last beats and write responses of each slot
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      response_seen[s] = (b_seen & response_slot[s]) | (r_beat & r_beat_last & r_beat_slot[s]);
    end
  end

  // Command range of each slot in KiB, and its next burst address in
  // 256-byte units
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (start[s]) begin
        base[s]          <= command_address;
        long_range[s]    <= start_long;
        burst_address[s] <= {command_address, 2'b00};
      end else if (issued[s]) begin
        burst_address[s] <= burst_address[s] + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading        <= 4'b0000;
      issuing        <= 4'b0000;
      offset         <= '0;
      responses_left <= '0;
      ahead          <= '0;
      wait_stores    <= '0;
      wait_loads     <= '0;
      wait_overlap   <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (start[s]) begin
          loading[s]        <= load_start[s];
          issuing[s]        <= 1'b1;
          offset[s]         <= 5'd0;
          responses_left[s] <= start_long ? 6'd32 : 6'd4;
          wait_stores[s]    <= store_busy;
          wait_loads[s]     <= issuing & loading;
          wait_overlap[s]   <= overlap_q & store_busy;
        end else begin
          if (issued[s]) begin
            offset[s] <= offset[s] + 5'd1;
            if (last_burst[s]) begin
              issuing[s] <= 1'b0;
            end
          end
          if (response_seen[s]) begin
            responses_left[s] <= responses_left[s] - 6'd1;
          end
          wait_stores[s]  <= wait_stores[s] & store_busy;
          wait_loads[s]   <= wait_loads[s] & issuing & loading;
          wait_overlap[s] <= wait_overlap[s] & store_busy;
        end
        if ((aw_load & aw_pick[s]) && !burst_sent[s]) begin
          ahead[s] <= ahead[s] + 2'd1;
        end else if (!(aw_load & aw_pick[s]) && burst_sent[s]) begin
          ahead[s] <= ahead[s] - 2'd1;
        end
      end
    end
  end

  // bursts open on the link, for the status register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_open <= 5'd0;
    end else begin
      reads_open <= reads_open + {4'd0, ar_load} - {4'd0, r_beat & r_beat_last};
    end
  end

  assign busy = (queue_count != 5'd0) | (reads_open != 5'd0);

endmodule

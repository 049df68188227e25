// AXI4 address and response side of loads and stores. Each slot runs at most
// one load or store, split into 16-beat bursts at rising addresses; the write
// and read address channels pick a slot round-robin. Stores issue their write
// addresses up to two bursts ahead of their data, and the order of the write
// addresses is kept in a queue that tells the staging unit whose data goes
// next. A load's reads wait for the last write response of every store that
// was in flight when the load started.
module tbm_axi_master (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  load_start,
  input  logic [3:0]  store_start,
  input  logic        store_raw,
  input  logic [29:0] start_address,
  output logic [3:0]  store_busy,
  output logic        store_done,

  output logic        aw_valid,
  input  logic        aw_ready,
  output logic [1:0]  aw_id,
  output logic [39:0] aw_address,

  output logic        w_owner_valid,
  output logic [1:0]  w_owner,
  input  logic        w_burst_committed,

  input  logic        b_valid,
  output logic        b_ready,
  input  logic [1:0]  b_id,
  input  logic        b_error,

  output logic        ar_valid,
  input  logic        ar_ready,
  output logic [1:0]  ar_id,
  output logic [39:0] ar_address,
  input  logic [3:0]  load_credit,
  output logic [3:0]  ar_issued,

  input  logic        r_beat,
  input  logic        r_beat_last,
  input  logic        r_beat_error,

  output logic        write_error,
  output logic        read_error,
  output logic        busy
);

  logic [3:0][31:0]  burst_address;
  logic [3:0]        start;
  logic [5:0]        start_bursts;
  logic [3:0]        storing;
  logic [3:0]        loading;
  logic [3:0][5:0]   bursts_left;
  logic [3:0][5:0]   responses_left;
  logic [3:0][1:0]   ahead;
  logic [3:0][3:0]   wait_stores;
  logic [3:0]        issue_done;
  logic [3:0]        last_response;

  logic [3:0]        aw_request;
  logic [3:0]        ar_request;
  logic              aw_load;
  logic              ar_load;
  logic [1:0]        aw_pick;
  logic [1:0]        ar_pick;
  logic [1:0]        aw_last_pick;
  logic [1:0]        ar_last_pick;
  logic [3:0]        aw_issued;
  logic [3:0]        issued;

  logic              b_seen;
  logic [1:0]        b_seen_id;
  logic              b_seen_error;

  logic [1:0]        order [8];
  logic [2:0]        order_write;
  logic [2:0]        order_read;
  logic [3:0]        order_count;

  logic              aw_taken;
  logic              ar_taken;
  logic [7:0]        writes_open;
  logic [4:0]        reads_open;

  assign start = load_start | store_start;

  // Address of each slot's next burst, in 256-byte units. It steps in the
  // cycle after an issue, which is early enough because an address register
  // stays full for at least that cycle.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (start[s]) begin
        burst_address[s] <= {start_address, 2'b00};
      end else if (issued[s]) begin
        burst_address[s] <= burst_address[s] + 32'd1;
      end
    end
  end

  // burst counts: 32 for a load or a raw store, 4 for a store with resolve
  assign start_bursts = (|load_start | store_raw) ? 6'd32 : 6'd4;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      issue_done[s] = bursts_left[s] == 6'd0;
      last_response[s] = responses_left[s] == 6'd1;
      aw_request[s] = storing[s] & ~issue_done[s] & (ahead[s] != 2'd2);
      ar_request[s] = loading[s] & ~issue_done[s] & (wait_stores[s] == 4'b0000) & load_credit[s];
    end
  end

  // round-robin picks
  always_comb begin
    aw_pick = aw_last_pick;
    ar_pick = ar_last_pick;
    for (int k = 4; k >= 1; k--) begin
      if (aw_request[aw_last_pick + k[1:0]]) begin
        aw_pick = aw_last_pick + k[1:0];
      end
      if (ar_request[ar_last_pick + k[1:0]]) begin
        ar_pick = ar_last_pick + k[1:0];
      end
    end
  end

  // An address register loads only when empty. A burst holds its data
  // channel for 16 cycles, so an address every second cycle is plenty, and
  // the ready inputs stay off the issue logic.
  assign aw_load = ~aw_valid & |aw_request;
  assign ar_load = ~ar_valid & |ar_request;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      aw_issued[s] = aw_load & (aw_pick == s[1:0]);
    end
  end

  // address registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued       <= 4'b0000;
      ar_issued    <= 4'b0000;
      aw_valid     <= 1'b0;
      ar_valid     <= 1'b0;
      aw_last_pick <= 2'd0;
      ar_last_pick <= 2'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        issued[s]    <= (aw_load & (aw_pick == s[1:0])) | (ar_load & (ar_pick == s[1:0]));
        ar_issued[s] <= ar_load & (ar_pick == s[1:0]);
      end
      if (aw_load) begin
        aw_valid     <= 1'b1;
        aw_last_pick <= aw_pick;
      end else if (aw_ready) begin
        aw_valid <= 1'b0;
      end
      if (ar_load) begin
        ar_valid     <= 1'b1;
        ar_last_pick <= ar_pick;
      end else if (ar_ready) begin
        ar_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      aw_id      <= aw_pick;
      aw_address <= {burst_address[aw_pick], 8'h00};
    end
    if (ar_load) begin
      ar_id      <= ar_pick;
      ar_address <= {burst_address[ar_pick], 8'h00};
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
    b_seen_id    <= b_id;
    b_seen_error <= b_error;
  end

  assign store_done = b_seen & last_response[b_seen_id];
  assign write_error = b_seen & b_seen_error;
  assign read_error = r_beat & r_beat_error;

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      storing     <= 4'b0000;
      loading     <= 4'b0000;
      store_busy     <= 4'b0000;
      bursts_left    <= '0;
      responses_left <= '0;
      ahead          <= '0;
      wait_stores <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (start[s]) begin
          storing[s]        <= store_start[s];
          loading[s]        <= load_start[s];
          store_busy[s]     <= store_start[s];
          bursts_left[s]    <= start_bursts;
          responses_left[s] <= start_bursts;
          wait_stores[s]    <= store_busy;
        end else begin
          if (issued[s]) begin
            bursts_left[s] <= bursts_left[s] - 6'd1;
          end
          if (b_seen && b_seen_id == s[1:0]) begin
            responses_left[s] <= responses_left[s] - 6'd1;
            if (last_response[s]) begin
              store_busy[s] <= 1'b0;
            end
          end
          if (issue_done[s]) begin
            storing[s] <= 1'b0;
            loading[s] <= 1'b0;
          end
          wait_stores[s] <= wait_stores[s] & store_busy;
        end
        if (aw_issued[s] && !(w_burst_committed && w_owner == s[1:0])) begin
          ahead[s] <= ahead[s] + 2'd1;
        end else if (!aw_issued[s] && w_burst_committed && w_owner == s[1:0]) begin
          ahead[s] <= ahead[s] - 2'd1;
        end
      end
    end
  end

  // order of the write bursts, for the data channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= 3'd0;
      order_read  <= 3'd0;
      order_count <= 4'd0;
    end else begin
      if (aw_load) begin
        order_write <= order_write + 3'd1;
      end
      if (w_burst_committed) begin
        order_read <= order_read + 3'd1;
      end
      if (aw_load && !w_burst_committed) begin
        order_count <= order_count + 4'd1;
      end else if (!aw_load && w_burst_committed) begin
        order_count <= order_count - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      order[order_write] <= aw_pick;
    end
  end

  assign w_owner_valid = order_count != 4'd0;
  assign w_owner = order[order_read];

  // bursts open on the link, for the status register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_taken    <= 1'b0;
      ar_taken    <= 1'b0;
      writes_open <= 8'd0;
      reads_open  <= 5'd0;
    end else begin
      aw_taken    <= aw_valid & aw_ready;
      ar_taken    <= ar_valid & ar_ready;
      writes_open <= writes_open + {7'd0, aw_taken} - {7'd0, b_seen};
      reads_open  <= reads_open + {4'd0, ar_taken} - {4'd0, r_beat & r_beat_last};
    end
  end

  assign busy = aw_valid | ar_valid | aw_taken | ar_taken | (writes_open != 8'd0) | (reads_open != 5'd0);

endmodule

// Load and store staging between the AXI data channels and the slices. Each
// direction has a 256x128 buffer of four single-port SRAMs, split into one
// 64-word region per slot. Data passes straight through while the far side
// is ready and only goes into its slot's region under back-pressure. Once a
// region holds data, that slot's later data queues behind it, and we give the
// region's reads priority so that it drains at a word a cycle.
module tbm_stage (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic [3:0]        res_valid,
  output logic [3:0]        res_ready,
  input  logic [3:0][63:0]  res_data,

  output logic [3:0]        ld_valid,
  input  logic [3:0]        ld_ready,
  output logic [3:0][127:0] ld_data,

  output logic              w_valid,
  input  logic              w_ready,
  output logic [127:0]      w_data,
  output logic              w_last,

  input  logic              r_valid,
  output logic              r_ready,
  input  logic [1:0]        r_id,
  input  logic [127:0]      r_data,
  input  logic              r_error,
  input  logic              r_last,

  input  logic              w_owner_valid,
  input  logic [1:0]        w_owner,
  output logic              w_burst_committed,

  input  logic [3:0]        ar_issued,
  output logic [3:0]        load_credit,

  output logic              r_beat,
  output logic              r_beat_last,
  output logic              r_beat_error
);

  // store side

  logic [3:0][1:0]   res_entry_valid;
  logic [3:0][1:0]   res_entry_valid_next;
  logic [3:0][1:0]   res_entry_write;
  logic [3:0][1:0]   res_entry_clk;
  logic [3:0][63:0]  res_entry [2];
  logic [3:0]        res_write_ptr;
  logic [3:0]        res_read_ptr;
  logic [3:0]        res_accept;
  logic [3:0]        res_pop;
  logic [3:0]        res_head_valid;
  logic [3:0][63:0]  res_head;
  logic [3:0]        high_half;
  logic [3:0]        low_clk;
  logic [3:0]        low_load;
  logic [3:0][63:0]  low_half;
  logic [3:0]        word_ready;
  logic [3:0][127:0] word;

  logic [3:0][6:0]   store_count;
  logic [3:0][5:0]   store_write_ptr;
  logic [3:0][5:0]   store_read_ptr;
  logic [3:0]        store_candidate;
  logic [1:0]        store_pick;
  logic [1:0]        store_last_pick;
  logic              w_free;
  logic              pass;
  logic              store_read;
  logic              store_read_wanted;
  logic              store_write;
  logic              write_scheduled;
  logic [1:0]        write_slot;
  logic [7:0]        write_address;
  logic              store_pending_next;
  logic              store_pending;
  logic              store_pending_last;
  logic              store_consume;
  logic              commit;
  logic [3:0]        beat_index;
  logic              w_in;
  logic              w_in_last;
  logic [127:0]      w_in_data;
  logic              w_out_load;
  logic              w_out_clk;
  logic              w_skid_valid;
  logic              w_skid_load;
  logic              w_skid_clk;
  logic              w_skid_last;
  logic [127:0]      w_skid_data;
  logic [127:0]      store_read_data;
  logic [7:0]        store_address;
  logic [127:0]      store_write_data;

  // slice store beats: a two-entry skid buffer per slot
  for (genvar s = 0; s < 4; s++) begin : g_res
    for (genvar e = 0; e < 2; e++) begin : g_entry
      assign res_entry_write[s][e] = res_accept[s] & (res_write_ptr[s] == e[0]);
      assign res_entry_valid_next[s][e] = res_entry_write[s][e] | (res_entry_valid[s][e] & ~(res_pop[s] & (res_read_ptr[s] == e[0])));

      tbm_clock_gate u_gate (
        .clk         (clk),
        .enable      (res_entry_write[s][e]),
        .test_enable (test_mode),
        .gated_clk   (res_entry_clk[s][e])
      );

      logic [63:0] stored;

      always_ff @(posedge res_entry_clk[s][e]) begin
        stored <= res_data[s];
      end

      assign res_entry[e][s] = stored;
    end

    // low half of the next write word
    tbm_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (low_load[s]),
      .test_enable (test_mode),
      .gated_clk   (low_clk[s])
    );

    logic [63:0] low_stored;

    always_ff @(posedge low_clk[s]) begin
      low_stored <= res_head[s];
    end

    assign low_half[s] = low_stored;

    assign res_accept[s] = res_valid[s] & res_ready[s];
    assign res_head_valid[s] = res_entry_valid[s][res_read_ptr[s]];
    assign res_head[s] = res_entry[res_read_ptr[s]][s];
    assign low_load[s] = res_head_valid[s] & ~high_half[s];
    assign word_ready[s] = res_head_valid[s] & high_half[s];
    assign word[s] = {res_head[s], low_half[s]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_entry_valid <= '0;
      res_write_ptr   <= 4'b0000;
      res_read_ptr    <= 4'b0000;
      res_ready       <= 4'b0000;
      high_half       <= 4'b0000;
    end else begin
      res_entry_valid <= res_entry_valid_next;
      res_write_ptr   <= res_write_ptr ^ res_accept;
      res_read_ptr    <= res_read_ptr ^ res_pop;
      high_half       <= high_half ^ res_pop;
      for (int s = 0; s < 4; s++) begin
        res_ready[s] <= ~&res_entry_valid_next[s];
      end
    end
  end

  // The owner of the current write burst sends its words straight to W while
  // its region is empty. Any other slot parks its words in its region.
  assign w_free = ~w_skid_valid;
  assign store_consume = store_pending & w_free;
  assign pass = w_owner_valid & word_ready[w_owner] & (store_count[w_owner] == 7'd0) & ~store_pending & w_free;
  assign store_read_wanted = w_owner_valid & (store_count[w_owner] != 7'd0);
  assign store_read = store_read_wanted & (~store_pending | store_consume) & ~write_scheduled;
  assign store_pending_next = store_read | (store_pending & ~store_consume);
  assign commit = pass | store_read;
  assign w_burst_committed = commit & (beat_index == 4'd15);

  // A write into the buffer is chosen one cycle ahead and its word stays at
  // the head of its skid buffer until the write is done, so that the data
  // select in front of the SRAMs comes from a flop. A write is only planned
  // when no read can want the port in the next cycle.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      store_candidate[s] = word_ready[s] & ~(w_owner_valid & (w_owner == s[1:0])) & (store_count[s] != 7'd64) & ~(write_scheduled & (write_slot == s[1:0]));
    end
    store_pick = store_last_pick;
    for (int k = 4; k >= 1; k--) begin
      if (store_candidate[store_last_pick + k[1:0]]) begin
        store_pick = store_last_pick + k[1:0];
      end
    end
  end

  assign store_write = |store_candidate & ~store_read_wanted & ~store_pending_next;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      res_pop[s] = low_load[s] | (word_ready[s] & ((pass & (w_owner == s[1:0])) | (write_scheduled & (write_slot == s[1:0]))));
    end
  end

  // store buffer
  assign store_address = write_scheduled ? write_address : {w_owner, store_read_ptr[w_owner]};
  assign store_write_data = word[write_slot];

  for (genvar m = 0; m < 4; m++) begin : g_store_sram
    tbm_sram_1p256x32 u_sram (
      .clk          (clk),
      .enable       (store_read | write_scheduled),
      .write_enable (write_scheduled),
      .addr         (store_address),
      .write_data   (store_write_data[32*m +: 32]),
      .read_data    (store_read_data[32*m +: 32])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_count        <= '0;
      store_write_ptr    <= '0;
      store_read_ptr     <= '0;
      store_last_pick    <= 2'd0;
      write_scheduled    <= 1'b0;
      store_pending      <= 1'b0;
      store_pending_last <= 1'b0;
      beat_index         <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (store_write && store_pick == s[1:0] && !(store_read && w_owner == s[1:0])) begin
          store_count[s] <= store_count[s] + 7'd1;
        end else if (store_read && w_owner == s[1:0] && !(store_write && store_pick == s[1:0])) begin
          store_count[s] <= store_count[s] - 7'd1;
        end
        if (store_write && store_pick == s[1:0]) begin
          store_write_ptr[s] <= store_write_ptr[s] + 6'd1;
        end
        if (store_read && w_owner == s[1:0]) begin
          store_read_ptr[s] <= store_read_ptr[s] + 6'd1;
        end
      end
      if (store_write) begin
        store_last_pick <= store_pick;
      end
      write_scheduled <= store_write;
      if (commit) begin
        beat_index <= beat_index + 4'd1;
      end
      store_pending <= store_pending_next;
      if (store_read) begin
        store_pending_last <= w_burst_committed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_write) begin
      write_slot    <= store_pick;
      write_address <= {store_pick, store_write_ptr[store_pick]};
    end
  end

  // W output register with a skid register behind it. Only this pair sees
  // axi_wready, so the buffer control above stays off the port's input path.
  // A pending read makes every other source impossible, so the data select
  // comes from a flop.
  assign w_in = pass | store_consume;
  assign w_in_data = store_pending ? store_read_data : word[w_owner];
  assign w_in_last = store_pending ? store_pending_last : w_burst_committed;
  assign w_out_load = (~w_valid | w_ready) & (w_skid_valid | w_in);
  assign w_skid_load = w_in & w_valid & ~w_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid      <= 1'b0;
      w_last       <= 1'b0;
      w_skid_valid <= 1'b0;
      w_skid_last  <= 1'b0;
    end else begin
      if (w_out_load) begin
        w_valid <= 1'b1;
        w_last  <= w_skid_valid ? w_skid_last : w_in_last;
      end else if (w_ready) begin
        w_valid <= 1'b0;
      end
      if (w_skid_load) begin
        w_skid_valid <= 1'b1;
        w_skid_last  <= w_in_last;
      end else if (w_out_load) begin
        w_skid_valid <= 1'b0;
      end
    end
  end

  tbm_clock_gate u_w_out_gate (
    .clk         (clk),
    .enable      (w_out_load),
    .test_enable (test_mode),
    .gated_clk   (w_out_clk)
  );

  tbm_clock_gate u_w_skid_gate (
    .clk         (clk),
    .enable      (w_skid_load),
    .test_enable (test_mode),
    .gated_clk   (w_skid_clk)
  );

  always_ff @(posedge w_out_clk) begin
    w_data <= w_skid_valid ? w_skid_data : w_in_data;
  end

  always_ff @(posedge w_skid_clk) begin
    w_skid_data <= w_in_data;
  end

  // load side

  logic              r_seen;
  logic [1:0]        r_seen_id;
  logic [127:0]      r_seen_data;
  logic              r_seen_last;
  logic              r_seen_error;
  logic [3:0]        ld_free;
  logic [3:0]        ld_load;
  logic [3:0]        ld_clk;
  logic [3:0][6:0]   load_count;
  logic [3:0][6:0]   load_count_next;
  logic [3:0][5:0]   load_write_ptr;
  logic [3:0][5:0]   load_read_ptr;
  logic [3:0][6:0]   load_open;
  logic [3:0][6:0]   load_open_next;
  logic [3:0]        load_wanted;
  logic [3:0]        load_backlog;
  logic [1:0]        load_pick;
  logic [1:0]        load_last_pick;
  logic              load_pending;
  logic              load_pending_next;
  logic [1:0]        load_pending_slot;
  logic              load_consume;
  logic              r_pass;
  logic              load_write;
  logic              load_read;
  logic [7:0]        load_address;
  logic [127:0]      load_read_data;

  // The R channel is taken into flops every cycle, and r_ready is only high
  // when the load buffer is sure to be free for a write in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_seen <= 1'b0;
    end else begin
      r_seen <= r_valid & r_ready;
    end
  end

  always_ff @(posedge clk) begin
    r_seen_id    <= r_id;
    r_seen_data  <= r_data;
    r_seen_last  <= r_last;
    r_seen_error <= r_error;
  end

  assign r_beat = r_seen;
  assign r_beat_last = r_seen_last;
  assign r_beat_error = r_seen_error;

  assign ld_free = ~ld_valid | ld_ready;
  assign load_consume = load_pending & ld_free[load_pending_slot];
  assign r_pass = r_seen & (load_count[r_seen_id] == 7'd0) & ~(load_pending & (load_pending_slot == r_seen_id)) & ld_free[r_seen_id];
  assign load_write = r_seen & ~r_pass;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      load_wanted[s] = (load_count[s] != 7'd0) & ld_free[s];
    end
    load_pick = load_last_pick;
    for (int k = 4; k >= 1; k--) begin
      if (load_wanted[load_last_pick + k[1:0]]) begin
        load_pick = load_last_pick + k[1:0];
      end
    end
  end

  assign load_read = |load_wanted & ~r_ready & ~load_write & (~load_pending | load_consume);
  assign load_pending_next = load_read | (load_pending & ~load_consume);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      ld_load[s] = (r_pass & (r_seen_id == s[1:0])) | (load_consume & (load_pending_slot == s[1:0]));
      load_count_next[s] = load_count[s];
      if (load_write && r_seen_id == s[1:0]) begin
        load_count_next[s] = load_count_next[s] + 7'd1;
      end
      if (load_read && load_pick == s[1:0]) begin
        load_count_next[s] = load_count_next[s] - 7'd1;
      end
      load_backlog[s] = (load_count_next[s] != 7'd0) & ld_free[s];
      load_open_next[s] = load_open[s] + (ar_issued[s] ? 7'd16 : 7'd0) - {6'd0, ld_load[s]};
    end
  end

  // load buffer
  assign load_address = load_write ? {r_seen_id, load_write_ptr[r_seen_id]} : {load_pick, load_read_ptr[load_pick]};

  for (genvar m = 0; m < 4; m++) begin : g_load_sram
    tbm_sram_1p256x32 u_sram (
      .clk          (clk),
      .enable       (load_write | load_read),
      .write_enable (load_write),
      .addr         (load_address),
      .write_data   (r_seen_data[32*m +: 32]),
      .read_data    (load_read_data[32*m +: 32])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_count        <= '0;
      load_write_ptr    <= '0;
      load_read_ptr     <= '0;
      load_open         <= '0;
      load_credit       <= 4'b0000;
      load_last_pick    <= 2'd0;
      load_pending      <= 1'b0;
      load_pending_slot <= 2'd0;
      r_ready           <= 1'b0;
      ld_valid          <= 4'b0000;
    end else begin
      load_count <= load_count_next;
      for (int s = 0; s < 4; s++) begin
        if (load_write && r_seen_id == s[1:0]) begin
          load_write_ptr[s] <= load_write_ptr[s] + 6'd1;
        end
        if (load_read && load_pick == s[1:0]) begin
          load_read_ptr[s] <= load_read_ptr[s] + 6'd1;
        end
        load_open[s] <= load_open_next[s];
        load_credit[s] <= load_open_next[s] <= 7'd48;
        if (ld_load[s]) begin
          ld_valid[s] <= 1'b1;
        end else if (ld_ready[s]) begin
          ld_valid[s] <= 1'b0;
        end
      end
      if (load_read) begin
        load_last_pick    <= load_pick;
        load_pending_slot <= load_pick;
      end
      load_pending <= load_pending_next;
      r_ready      <= ~load_pending_next & ~|load_backlog;
    end
  end

  // slice load registers
  for (genvar s = 0; s < 4; s++) begin : g_ld
    tbm_clock_gate u_gate (
      .clk         (clk),
      .enable      (ld_load[s]),
      .test_enable (test_mode),
      .gated_clk   (ld_clk[s])
    );

    logic [127:0] stored;

    always_ff @(posedge ld_clk[s]) begin
      stored <= (load_pending & (load_pending_slot == s)) ? load_read_data : r_seen_data;
    end

    assign ld_data[s] = stored;
  end

endmodule

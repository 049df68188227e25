// Load and store staging between the AXI data channels and the slices. Each
// direction has a 256x128 buffer of four single-port SRAMs with a 64-word
// region per slot, and data passes straight through while the far side is
// ready, going into its slot's region only under back-pressure. On the store
// side the write bursts are sent in the order of their addresses, the owner
// of the current burst reads its region first, and a write into the buffer is
// planned one cycle ahead. On the load side the R channel closes while a
// region can drain.
module tbm_stage (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic [3:0]        res_valid,
  output logic [3:0]        res_ready,
  input  logic [3:0][63:0]  res_data,

  output logic [3:0]        ld_valid,
  input  logic [3:0]        ld_ready,
  output logic [127:0]      ld_data,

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

  input  logic              aw_push,
  input  logic [3:0]        aw_slot,
  output logic [3:0]        burst_sent,

  input  logic [3:0]        ar_issued,
  output logic [3:0]        load_credit,

  output logic              r_beat,
  output logic [3:0]        r_beat_slot,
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

  logic [3:0]        burst_order [8];
  logic [2:0]        order_write;
  logic [2:0]        order_read;
  logic [3:0]        order_count;
  logic [3:0]        owner_first;
  logic [3:0]        owner_second;
  logic [3:0]        owner_third;
  logic [3:0]        owner_next;
  logic [3:0]        w_owner;
  logic              w_burst_done;

  logic [3:0][6:0]   store_count;
  logic [3:0][6:0]   store_count_next;
  logic [3:0]        store_empty;
  logic [3:0]        store_full;
  logic [3:0][5:0]   store_write_ptr;
  logic [3:0][5:0]   store_read_ptr;
  logic [3:0]        store_candidate;
  logic [3:0]        store_pick;
  logic [3:0]        store_last_pick;
  logic [3:0]        write_slot;
  logic              write_scheduled;
  logic [7:0]        write_address;
  logic              owner_word;
  logic              owner_empty;
  logic              owner_write;
  logic [127:0]      owner_data;
  logic [127:0]      write_word;
  logic [7:0]        read_address;
  logic [7:0]        pick_address;
  logic              w_free;
  logic              pass;
  logic              store_read;
  logic              store_read_wanted;
  logic              store_write;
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
  logic              w_skid_valid;
  logic              w_skid_load;
  logic              w_skid_last;
  logic [127:0]      w_skid_data;
  logic [127:0]      store_read_data;
  logic [7:0]        store_address;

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

  // Order of the write bursts, from the write addresses. At most two bursts a
  // slot are ahead of their data. The owner of the current burst and the one
  // after it are kept in registers, so that the end of a burst only selects
  // between two flops.
  always_ff @(posedge clk) begin
    if (aw_push) begin
      burst_order[order_write] <= aw_slot;
    end
  end

  always_comb begin
    owner_first = (order_count != 4'd0) ? burst_order[order_read] : 4'b0000;
    owner_second = (order_count > 4'd1) ? burst_order[order_read + 3'd1] : 4'b0000;
    owner_third = (order_count > 4'd2) ? burst_order[order_read + 3'd2] : 4'b0000;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= 3'd0;
      order_read  <= 3'd0;
      order_count <= 4'd0;
      w_owner     <= 4'b0000;
      owner_next  <= 4'b0000;
      burst_sent  <= 4'b0000;
    end else begin
      if (aw_push) begin
        order_write <= order_write + 3'd1;
      end
      if (w_burst_done) begin
        order_read <= order_read + 3'd1;
      end
      order_count <= order_count + {3'd0, aw_push} - {3'd0, w_burst_done};
      w_owner     <= w_burst_done ? owner_next : owner_first;
      owner_next  <= w_burst_done ? owner_third : owner_second;
      burst_sent  <= w_burst_done ? w_owner : 4'b0000;
    end
  end

  // The owner of the current write burst sends its words straight to W while
  // its region is empty. Any other slot parks its words in its region.
  always_comb begin
    owner_data = '0;
    write_word = '0;
    read_address = '0;
    pick_address = '0;
    for (int s = 0; s < 4; s++) begin
      owner_data = owner_data | ({128{w_owner[s]}} & word[s]);
      write_word = write_word | ({128{write_slot[s]}} & word[s]);
      read_address = read_address | ({8{w_owner[s]}} & {s[1:0], store_read_ptr[s]});
      pick_address = pick_address | ({8{store_pick[s]}} & {s[1:0], store_write_ptr[s]});
    end
  end

  assign owner_word = |(w_owner & word_ready);
  assign owner_empty = |(w_owner & store_empty);
  assign owner_write = write_scheduled & |(w_owner & write_slot);
  assign w_free = ~w_skid_valid;
  assign store_consume = store_pending & w_free;
  assign pass = owner_word & owner_empty & ~owner_write & ~store_pending & w_free;
  assign store_read_wanted = |(w_owner & ~store_empty);
  assign store_read = store_read_wanted & (~store_pending | store_consume) & ~write_scheduled;
  assign store_pending_next = store_read | (store_pending & ~store_consume);
  assign commit = pass | store_read;
  assign w_burst_done = commit & (beat_index == 4'd15);

  // A write into the buffer is chosen one cycle ahead, and its word stays at
  // the head of its skid buffer until the write is made. A write is only
  // planned when no read can want the port in the next cycle, because a
  // write cycle changes the read data that a pending read still holds.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      store_candidate[s] = word_ready[s] & ~w_owner[s] & ~store_full[s] & ~(write_scheduled & write_slot[s]);
    end
    for (int p = 0; p < 4; p++) begin
      logic blocked;
      blocked = 1'b0;
      for (int last = 0; last < 4; last++) begin
        for (int q = 0; q < 4; q++) begin
          if ((q - last + 3) % 4 < (p - last + 3) % 4) begin
            blocked = blocked | (store_last_pick[last] & store_candidate[q]);
          end
        end
      end
      store_pick[p] = store_candidate[p] & ~blocked;
    end
  end

  assign store_write = |store_candidate & ~store_read_wanted & ~store_pending_next;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      res_pop[s] = low_load[s] | (word_ready[s] & ((pass & w_owner[s]) | (write_scheduled & write_slot[s])));
      store_count_next[s] = store_count[s] + {6'd0, write_scheduled & write_slot[s]} - {6'd0, store_read & w_owner[s]};
    end
  end

  // store buffer
  assign store_address = write_scheduled ? write_address : read_address;

  for (genvar m = 0; m < 4; m++) begin : g_store_sram
    tbm_sram_1p256x32 u_sram (
      .clk          (clk),
      .enable       (store_read | write_scheduled),
      .write_enable (write_scheduled),
      .addr         (store_address),
      .write_data   (write_word[32*m +: 32]),
      .read_data    (store_read_data[32*m +: 32])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_count        <= '0;
      store_empty        <= 4'b1111;
      store_full         <= 4'b0000;
      store_write_ptr    <= '0;
      store_read_ptr     <= '0;
      store_last_pick    <= 4'b0001;
      write_scheduled    <= 1'b0;
      write_slot         <= 4'b0000;
      store_pending      <= 1'b0;
      store_pending_last <= 1'b0;
      beat_index         <= 4'd0;
    end else begin
      store_count <= store_count_next;
      for (int s = 0; s < 4; s++) begin
        store_empty[s] <= store_count_next[s] == 7'd0;
        store_full[s]  <= store_count_next[s] == 7'd64;
        if (write_scheduled && write_slot[s]) begin
          store_write_ptr[s] <= store_write_ptr[s] + 6'd1;
        end
        if (store_read && w_owner[s]) begin
          store_read_ptr[s] <= store_read_ptr[s] + 6'd1;
        end
      end
      if (store_write) begin
        store_last_pick <= store_pick;
      end
      write_scheduled <= store_write;
      write_slot      <= store_write ? store_pick : 4'b0000;
      if (commit) begin
        beat_index <= beat_index + 4'd1;
      end
      store_pending <= store_pending_next;
      if (store_read) begin
        store_pending_last <= w_burst_done;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_write) begin
      write_address <= pick_address;
    end
  end

  // W output register with a skid register behind it. Only this pair sees
  // axi_wready, so the buffer control above stays off the port's input path.
  // A pending read makes every other source impossible, so the data select
  // comes from a flop.
  assign w_in = pass | store_consume;
  assign w_in_data = store_pending ? store_read_data : owner_data;
  assign w_in_last = store_pending ? store_pending_last : w_burst_done;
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

  // The W data registers load through enables, not clock gates. Their loads
  // depend on axi_wready, and a gate's enable must settle before the gate's
  // own clock pin, which sits well ahead of the registers in the tree.
  always_ff @(posedge clk) begin
    if (w_out_load) begin
      w_data <= w_skid_valid ? w_skid_data : w_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (w_skid_load) begin
      w_skid_data <= w_in_data;
    end
  end

  // load side

  logic              r_seen;
  logic [3:0]        r_seen_slot;
  logic [127:0]      r_seen_data;
  logic              r_seen_last;
  logic              r_seen_error;
  logic              ld_free;
  logic [3:0]        ld_load;
  logic [3:0]        ld_delivered;
  logic              ld_clk;
  logic [3:0][6:0]   load_count;
  logic [3:0][6:0]   load_count_next;
  logic [3:0]        load_empty;
  logic [3:0][5:0]   load_write_ptr;
  logic [3:0][5:0]   load_read_ptr;
  logic [3:0][6:0]   load_open;
  logic [3:0][6:0]   load_open_next;
  logic [3:0]        load_backlog;
  logic [3:0]        load_pick;
  logic [3:0]        load_pending_slot;
  logic [3:0]        load_consume;
  logic              load_pending;
  logic              r_pass;
  logic              load_write;
  logic              load_read;
  logic [7:0]        load_write_address;
  logic [7:0]        load_read_address;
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
    r_seen_slot  <= 4'b0001 << r_id;
    r_seen_data  <= r_data;
    r_seen_last  <= r_last;
    r_seen_error <= r_error;
  end

  assign r_beat = r_seen;
  assign r_beat_slot = r_seen_slot;
  assign r_beat_last = r_seen_last;
  assign r_beat_error = r_seen_error;

  // A beat passes to its slice when the slot's region is empty, no read of
  // the slot is pending and the load register is free. Regions drain in slot
  // order while the R channel is closed. The four slices share one load
  // register, because a slice holds ld_ready high for the whole load and at
  // most one beat a cycle enters the register.
  assign ld_free = ~|(ld_valid & ~ld_ready);
  assign load_pending = |load_pending_slot;
  assign load_consume = load_pending_slot & {4{ld_free}};
  assign r_pass = r_seen & ld_free & |(r_seen_slot & load_empty & ~load_pending_slot);
  assign load_write = r_seen & ~r_pass;
  assign load_backlog = ~load_empty & {4{ld_free}};
  assign load_read = |load_backlog & ~r_ready & ~load_write & (~load_pending | |load_consume);

  always_comb begin
    load_pick = 4'b0000;
    for (int s = 3; s >= 0; s--) begin
      if (load_backlog[s]) begin
        load_pick = 4'b0000;
        load_pick[s] = 1'b1;
      end
    end
  end

  always_comb begin
    load_write_address = '0;
    load_read_address = '0;
    for (int s = 0; s < 4; s++) begin
      load_write_address = load_write_address | ({8{r_seen_slot[s]}} & {s[1:0], load_write_ptr[s]});
      load_read_address = load_read_address | ({8{load_pick[s]}} & {s[1:0], load_read_ptr[s]});
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      ld_load[s] = (r_pass & r_seen_slot[s]) | load_consume[s];
      load_count_next[s] = load_count[s] + {6'd0, load_write & r_seen_slot[s]} - {6'd0, load_read & load_pick[s]};
      load_open_next[s] = load_open[s] + (ar_issued[s] ? 7'd16 : 7'd0) - {6'd0, ld_delivered[s]};
    end
  end

  // load buffer
  assign load_address = load_write ? load_write_address : load_read_address;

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

  // A slot may have at most 64 beats between its read requests and its slice,
  // the size of its region. Deliveries count one cycle late, which only
  // delays a credit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_count        <= '0;
      load_empty        <= 4'b1111;
      load_write_ptr    <= '0;
      load_read_ptr     <= '0;
      load_open         <= '0;
      load_credit       <= 4'b0000;
      load_pending_slot <= 4'b0000;
      ld_delivered      <= 4'b0000;
      r_ready           <= 1'b0;
      ld_valid          <= 4'b0000;
    end else begin
      load_count <= load_count_next;
      for (int s = 0; s < 4; s++) begin
        load_empty[s] <= load_count_next[s] == 7'd0;
        if (load_write && r_seen_slot[s]) begin
          load_write_ptr[s] <= load_write_ptr[s] + 6'd1;
        end
        if (load_read && load_pick[s]) begin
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
      ld_delivered <= ld_load;
      if (load_read) begin
        load_pending_slot <= load_pick;
      end else if (|load_consume) begin
        load_pending_slot <= 4'b0000;
      end
      r_ready <= ~|load_backlog & ~(load_pending & ~|load_consume);
    end
  end

  // shared load register
  tbm_clock_gate u_ld_gate (
    .clk         (clk),
    .enable      (|ld_load),
    .test_enable (test_mode),
    .gated_clk   (ld_clk)
  );

  always_ff @(posedge ld_clk) begin
    ld_data <= load_pending ? load_read_data : r_seen_data;
  end

endmodule

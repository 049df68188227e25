// AXI4 slave memory of the testbench, with its scoreboard of expected bursts
module tbm_axi_memory
  import tbm_ref_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,

  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic         wlast,

  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp,

  input  logic         arvalid,
  output logic         arready,
  input  logic [1:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,

  output logic         rvalid,
  input  logic         rready,
  output logic [1:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  // Settings, changed by the tests. Reads of first_read_id go ahead of every
  // other outstanding read, and wready stays low for w_hold_after_beat
  // cycles after the next write beat.
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int ar_ready_percent = 100;
  int r_valid_percent = 100;
  int b_delay_min = 2;
  int b_delay_max = 2;
  int r_delay_min = 4;
  int r_delay_max = 4;
  bit interleave_r = 1'b0;
  bit commit_at_b = 1'b0;
  int first_read_id = -1;
  int aw_hold = 0;
  int w_hold = 0;
  int w_hold_after_beat = 0;
  bit flood_in_reset = 1'b0;
  bit armed = 1'b0;

  // Statistics
  int errors = 0;
  longint unsigned cycle = 0;
  longint unsigned first_w_cycle = 0;
  longint unsigned last_w_cycle = 0;
  int w_beats = 0;
  int aw_count = 0;
  int ar_count = 0;
  int b_count = 0;
  int r_beats = 0;
  longint unsigned known_bits = 0;

  bit [127:0] memory [longint unsigned];

  typedef struct {
    axi_burst burst;
    int beats;
    longint unsigned due;
  } pending_t;

  // Writes share one ID, so stores are matched by address and answered in
  // order; reads are kept per ID
  axi_burst write_expected [int][$];
  axi_burst read_expected [4][$];
  pending_t write_open [$];
  bit [127:0] write_early [$];
  pending_t b_queue [$];
  pending_t r_queue [4][$];
  int store_remaining [int];
  longint unsigned store_first [int];
  longint unsigned store_end [int];
  bit store_issued [int];
  int load_requests [int];
  int load_beats [int];
  int w_beat_index = 0;

  // Handshake state of the previous edge
  bit aw_stalled = 1'b0;
  bit w_stalled = 1'b0;
  bit ar_stalled = 1'b0;
  logic [39:0] aw_held = '0;
  logic [128:0] w_held = '0;
  logic [41:0] ar_held = '0;

  bit b_active = 1'b0;
  bit r_active = 1'b0;
  int r_slot = 0;

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    arready = 1'b0;
    bvalid = 1'b0;
    bresp = 2'd0;
    rvalid = 1'b0;
    rid = 2'd0;
    rdata = '0;
    rresp = 2'd0;
    rlast = 1'b0;
  end

  function automatic void fail(string message);
    errors++;
    $display("[%0t] AXI ERROR: %s", $realtime, message);
  endfunction

  function automatic bit [127:0] read_beat(longint unsigned beat_address);
    if (memory.exists(beat_address))
      return memory[beat_address];
    return {initial_word(2 * beat_address + 1), initial_word(2 * beat_address)};
  endfunction

  function automatic void fill(bit [39:0] address, int bytes, bit [7:0] value);
    for (int n = 0; n < bytes / 16; n++)
      memory[(longint'(address) >> 4) + n] = {16{value}};
  endfunction

  function automatic int random_between(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  // Scoreboard entry points
  function automatic void expect_store(axi_burst bursts[$]);
    foreach (bursts[i])
      write_expected[bursts[i].order].push_back(bursts[i]);
    store_remaining[bursts[0].order] = bursts.size();
    store_first[bursts[0].order] = longint'(bursts[0].address);
    store_end[bursts[0].order] = longint'(bursts[0].address) + 256 * bursts.size();
  endfunction

  function automatic void expect_load(axi_burst bursts[$]);
    foreach (bursts[i])
      read_expected[bursts[i].id].push_back(bursts[i]);
    load_requests[bursts[0].order] = bursts.size();
    load_beats[bursts[0].order] = BURST_BEATS * bursts.size();
  endfunction

  function automatic int outstanding();
    int count;
    count = write_open.size() + write_early.size() + b_queue.size() + write_expected.num();
    for (int s = 0; s < 4; s++)
      count += read_expected[s].size() + r_queue[s].size();
    return count;
  endfunction

  function automatic bit store_open(int order);
    return store_remaining.exists(order);
  endfunction

  // Everything in flight is abandoned at a core reset, on both sides of the link
  function automatic void abandon();
    for (int s = 0; s < 4; s++) begin
      read_expected[s].delete();
      r_queue[s].delete();
    end
    write_expected.delete();
    b_queue.delete();
    write_open.delete();
    write_early.delete();
    store_remaining.delete();
    store_first.delete();
    store_end.delete();
    store_issued.delete();
    load_requests.delete();
    load_beats.delete();
    w_beat_index = 0;
    aw_stalled = 1'b0;
    w_stalled = 1'b0;
    ar_stalled = 1'b0;
    b_active = 1'b0;
    r_active = 1'b0;
  endfunction

  function automatic void commit(axi_burst burst, longint unsigned beat_address, bit [127:0] data [16]);
    if (burst.response[0] != RESP_OKAY)
      return;
    for (int n = 0; n < BURST_BEATS; n++)
      memory[beat_address + n] = data[n];
  endfunction

  // Pairs the oldest accepted address with completed write data
  function automatic void match_write_data();
    pending_t entry;
    bit [127:0] beat;
    while (write_open.size() > 0 && write_early.size() > 0) begin
      beat = write_early.pop_front();
      entry = write_open[0];
      if ((beat & entry.burst.known[entry.beats]) != (entry.burst.data[entry.beats] & entry.burst.known[entry.beats]))
        fail($sformatf("write data of slot %0d at 0x%010h beat %0d: expected %032h (known %032h), seen %032h",
                       entry.burst.id, entry.burst.address, entry.beats,
                       entry.burst.data[entry.beats], entry.burst.known[entry.beats], beat));
      known_bits += longint'($countones(entry.burst.known[entry.beats]));
      entry.burst.data[entry.beats] = beat;
      entry.beats++;
      write_open[0] = entry;
      if (entry.beats == BURST_BEATS) begin
        void'(write_open.pop_front());
        if (!commit_at_b)
          commit(entry.burst, longint'(entry.burst.address) >> 4, entry.burst.data);
        entry.due = cycle + longint'(random_between(b_delay_min, b_delay_max));
        if (b_queue.size() > 0 && entry.due < b_queue[$].due)
          entry.due = b_queue[$].due;
        b_queue.push_back(entry);
      end
    end
  endfunction

  // Edge: sample handshakes
  always @(posedge clk) begin
    pending_t entry;
    axi_burst burst;
    int found;
    cycle++;
    if (aw_hold > 0)
      aw_hold--;
    if (w_hold > 0)
      w_hold--;

    if (!rst_n) begin
      if (armed && (bvalid && bready))
        fail("write response accepted while core_rst_n is low");
      if (armed && (rvalid && rready))
        fail("read data accepted while core_rst_n is low");
    end else if (armed) begin

      // stability while stalled
      if (aw_stalled && (!awvalid || awaddr != aw_held))
        fail("AW dropped or changed while stalled");
      if (w_stalled && (!wvalid || {wlast, wdata} != w_held))
        fail("W dropped or changed while stalled");
      if (ar_stalled && (!arvalid || {arid, araddr} != ar_held))
        fail("AR dropped or changed while stalled");
      if (!bready && (bvalid || write_open.size() > 0 || b_queue.size() > 0))
        fail("axi_bready low while a write burst is open");

      // write address: the next burst of one of the open stores
      if (awvalid && awready) begin
        aw_count++;
        if (awlen != 8'd15)
          fail($sformatf("awlen %0d", awlen));
        burst = null;
        found = -1;
        foreach (write_expected[key])
          if (found < 0 && write_expected[key][0].address == awaddr)
            found = key;
        if (found >= 0) begin
          burst = write_expected[found].pop_front();
          if (write_expected[found].size() == 0)
            write_expected.delete(found);
        end
        if (burst == null)
          fail($sformatf("write burst at 0x%010h is not the next burst of any store", awaddr));
        else begin
          // a store's first write waits for the last response of every
          // earlier store whose range overlaps its own
          if (!store_issued.exists(burst.order)) begin
            store_issued[burst.order] = 1'b1;
            foreach (store_remaining[key])
              if (key < burst.order && store_first[key] < store_end[burst.order] && store_first[burst.order] < store_end[key])
                fail($sformatf("first write at 0x%010h before the last write response of an earlier store over the same range", awaddr));
          end
          foreach (load_beats[key])
            if (key < burst.order)
              fail($sformatf("write burst at 0x%010h issued before the read data of an earlier load", awaddr));
          entry.burst = burst;
          entry.beats = 0;
          entry.due = 0;
          write_open.push_back(entry);
        end
      end
      aw_stalled = awvalid && !awready;
      aw_held = awaddr;

      // write data
      if (wvalid && wready) begin
        if (w_beats == 0)
          first_w_cycle = cycle;
        last_w_cycle = cycle;
        w_beats++;
        if (wlast != (w_beat_index == 15))
          fail($sformatf("wlast %0d on beat %0d of a burst", wlast, w_beat_index));
        w_beat_index = (w_beat_index + 1) % 16;
        write_early.push_back(wdata);
        if (w_hold_after_beat > 0) begin
          w_hold = w_hold_after_beat;
          w_hold_after_beat = 0;
        end
      end
      match_write_data();
      w_stalled = wvalid && !wready;
      w_held = {wlast, wdata};

      // write response
      if (bvalid && bready) begin
        b_count++;
        entry = b_queue.pop_front();
        if (commit_at_b)
          commit(entry.burst, longint'(entry.burst.address) >> 4, entry.burst.data);
        if (store_remaining.exists(entry.burst.order)) begin
          store_remaining[entry.burst.order]--;
          if (store_remaining[entry.burst.order] == 0) begin
            store_remaining.delete(entry.burst.order);
            store_first.delete(entry.burst.order);
            store_end.delete(entry.burst.order);
            store_issued.delete(entry.burst.order);
          end
        end
        b_active = 1'b0;
      end

      // read address
      if (arvalid && arready) begin
        ar_count++;
        if (arlen != 8'd15)
          fail($sformatf("arlen %0d", arlen));
        if (read_expected[arid].size() == 0)
          fail($sformatf("unexpected read burst, id %0d address 0x%010h", arid, araddr));
        else begin
          burst = read_expected[arid].pop_front();
          if (araddr != burst.address)
            fail($sformatf("read burst of id %0d at 0x%010h, expected 0x%010h", arid, araddr, burst.address));
          foreach (store_remaining[key])
            if (key < burst.order)
              fail($sformatf("read at 0x%010h issued before the write responses of an earlier store", araddr));
          foreach (load_requests[key])
            if (key < burst.order)
              fail($sformatf("read at 0x%010h issued before the read requests of an earlier load", araddr));
          load_requests[burst.order]--;
          if (load_requests[burst.order] == 0)
            load_requests.delete(burst.order);
          for (int n = 0; n < BURST_BEATS; n++)
            burst.data[n] = read_beat((longint'(araddr) >> 4) + n);
          entry.burst = burst;
          entry.beats = 0;
          entry.due = cycle + longint'(random_between(r_delay_min, r_delay_max));
          r_queue[arid].push_back(entry);
        end
      end
      ar_stalled = arvalid && !arready;
      ar_held = {arid, araddr};

      // read data
      if (rvalid && rready) begin
        r_beats++;
        entry = r_queue[r_slot][0];
        entry.beats++;
        r_queue[r_slot][0] = entry;
        load_beats[entry.burst.order]--;
        if (load_beats[entry.burst.order] == 0)
          load_beats.delete(entry.burst.order);
        if (entry.beats == BURST_BEATS) begin
          void'(r_queue[r_slot].pop_front());
          r_active = 1'b0;
        end else if (interleave_r)
          r_active = 1'b0;
      end
    end
  end

  // The L2's port is reset with the link, so its valids drop with the pin
  always @(negedge rst_n) begin
    awready = flood_in_reset && armed;
    wready = flood_in_reset && armed;
    arready = flood_in_reset && armed;
    bvalid = flood_in_reset && armed;
    rvalid = flood_in_reset && armed;
  end

  // Flooded responses end with the reset
  always @(posedge rst_n) begin
    awready = 1'b0;
    wready = 1'b0;
    arready = 1'b0;
    bvalid = 1'b0;
    rvalid = 1'b0;
  end

  // Half cycle: drive the slave outputs
  always @(negedge clk) begin
    int candidates [$];
    if (!rst_n || !armed) begin
      awready = flood_in_reset && armed;
      wready = flood_in_reset && armed;
      arready = flood_in_reset && armed;
      bvalid = flood_in_reset && armed;
      bresp = 2'd0;
      rvalid = flood_in_reset && armed;
      rid = 2'(cycle);
      rdata = {4{$urandom()}};
      rresp = 2'd0;
      rlast = 1'b1;
      b_active = 1'b0;
      r_active = 1'b0;
    end else begin
      awready = aw_hold == 0 && chance(aw_ready_percent);
      wready = w_hold == 0 && chance(w_ready_percent);
      arready = chance(ar_ready_percent);

      // write response, in the order of the bursts
      if (!b_active && b_queue.size() > 0 && b_queue[0].due <= cycle)
        b_active = 1'b1;
      bvalid = b_active;
      bresp = b_active ? b_queue[0].burst.response[0] : 2'(cycle);

      // read data, optionally interleaved between ids
      if (!r_active) begin
        candidates.delete();
        for (int s = 0; s < 4; s++)
          if (r_queue[s].size() > 0 && r_queue[s][0].due <= cycle)
            if (first_read_id < 0 || s == first_read_id || r_queue[first_read_id].size() == 0)
              candidates.push_back(s);
        if (candidates.size() > 0 && chance(r_valid_percent)) begin
          if (interleave_r)
            r_slot = candidates[$urandom_range(candidates.size() - 1)];
          else begin
            r_slot = candidates[0];
            foreach (candidates[i])
              if (r_queue[candidates[i]][0].due < r_queue[r_slot][0].due)
                r_slot = candidates[i];
          end
          r_active = 1'b1;
        end
      end
      rvalid = r_active;
      if (r_active) begin
        rid = 2'(r_slot);
        rdata = r_queue[r_slot][0].burst.data[r_queue[r_slot][0].beats];
        rresp = r_queue[r_slot][0].burst.response[r_queue[r_slot][0].beats];
        rlast = (r_queue[r_slot][0].beats == BURST_BEATS - 1);
      end else begin
        rid = 2'(cycle);
        rdata = {4{$urandom()}};
        rresp = 2'd0;
        rlast = 1'b0;
      end
    end
  end

endmodule

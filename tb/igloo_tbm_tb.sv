// Self-checking top-level testbench of igloo_tbm
`timescale 1ns/1ps

module igloo_tbm_tb;
  import tbm_ref_pkg::*;
  import tbm_bench_pkg::*;

  // Clocks and resets
  real core_period = 0.909;
  real core_high = 0.454;
  real core_low = 0.455;
  realtime core_edge_time = 0.0;
  bit test_clock_on = 1'b0;
  bit shifting = 1'b0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic test_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  // Ports
  logic [3:0] quad_valid = '0;
  logic [3:0] quad_ready;
  logic [279:0] quad_data [4];
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [63:0] cmd_data = '0;
  logic [7:0] ring_in;
  logic [7:0] ring_out;

  logic axi_awvalid;
  logic axi_awready;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic axi_wvalid;
  logic axi_wready;
  logic [127:0] axi_wdata;
  logic axi_wlast;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [1:0] axi_arid;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic axi_rvalid;
  logic axi_rready;
  logic [1:0] axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;

  initial
    for (int p = 0; p < 4; p++)
      quad_data[p] = '0;

  igloo_tbm dut (
    .core_clk     (core_clk),
    .ring_clk     (ring_clk),
    .test_clk     (test_clk),
    .core_rst_n   (core_rst_n),
    .ring_rst_n   (ring_rst_n),
    .quad0_valid  (quad_valid[0]),
    .quad0_ready  (quad_ready[0]),
    .quad0_data   (quad_data[0]),
    .quad1_valid  (quad_valid[1]),
    .quad1_ready  (quad_ready[1]),
    .quad1_data   (quad_data[1]),
    .quad2_valid  (quad_valid[2]),
    .quad2_ready  (quad_ready[2]),
    .quad2_data   (quad_data[2]),
    .quad3_valid  (quad_valid[3]),
    .quad3_ready  (quad_ready[3]),
    .quad3_data   (quad_data[3]),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_data     (cmd_data),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  tbm_axi_memory u_memory (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  tbm_ring_master u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out)
  );

  // Bench state
  string test_name = "fill";
  int seed = 1;
  int errors = 0;
  int error_limit = 20;
  int watchdog_cycles = 30000;
  tbm_model model = new();

  longint unsigned cycle = 0;
  bit armed = 1'b0;
  bit ready_checks = 1'b0;
  bit reset_seen = 1'b0;
  int edges_after_fall = 0;
  int edges_after_rise = 100;
  int edges_since_fall = 100;
  bit link_quiet = 1'b1;

  quad_t quad_queue [4][$];
  quad_t quad_current [4];
  bit [3:0] quad_taken = '0;
  int quad_gap_percent = 0;
  bit [63:0] cmd_queue [$];
  bit cmd_taken = 1'b0;
  int cmd_gap_percent = 0;
  longint unsigned quads_accepted = 0;
  longint unsigned commands_accepted = 0;
  int same_cycle_commands = 0;
  bit [3:0] port_played = '0;
  bit command_played = 1'b0;
  bit [3:0] slots_in_flight = '0;
  int shared_slot = -1;
  int others_while_waiting [4] = '{0, 0, 0, 0};
  int most_others_while_waiting = 0;

  // Injected AXI error responses for the next store or load: the response
  // and the number of bursts or beats that carry it
  bit [1:0] next_store_error = 2'd0;
  bit [1:0] next_load_error = 2'd0;
  int error_count = 1;

  typedef struct {
    int order;
    bit [39:0] address;
    int bytes;
  } store_record_t;
  store_record_t stores [$];

  int region = 1;

  // Quads of other ports that a shared slot may take while one port waits
  localparam int FAIR_SHARE_LIMIT = 12;

  function automatic bit chance(int percent);
    return tbm_stimulus::chance(percent);
  endfunction

  function automatic bit [279:0] noise();
    return tbm_stimulus::noise();
  endfunction

  function automatic bit [7:0] interesting_byte();
    return tbm_stimulus::interesting_byte();
  endfunction

  function automatic stencil_state_t random_stencil();
    return tbm_stimulus::random_stencil();
  endfunction

  // Depths and stencil references close to what the model holds for the
  // sample, so compares meet equal and one-bit-off operands
  function automatic quad_t random_quad(bit [1:0] slot, int owner);
    quad_t q;
    int index;
    q = tbm_stimulus::random_quad(slot, owner);
    for (int i = 0; i < 4; i++) begin
      index = sample_index(quad_pixel_x(q, i), quad_pixel_y(q, i), int'(q.sample));
      if (chance(35))
        q.depth[i] = tbm_stimulus::near_depth(model.tile[slot][index][31:8]);
      if (i == 0 && chance(35))
        q.stencil_ref = tbm_stimulus::near_stencil(model.tile[slot][index][7:0]);
    end
    return q;
  endfunction

  function automatic quad_t same_position(quad_t q, quad_t position);
    return tbm_stimulus::same_position(q, position);
  endfunction

  function automatic quad_t overwrite_quad(bit [1:0] slot, int owner);
    return tbm_stimulus::overwrite_quad(slot, owner);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("[%0t] ERROR: %s", $realtime, message);
  endfunction

  // Clocks
  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) begin
      core_high = real'($rtoi(core_period * 500.0)) / 1000.0;
      core_low = core_period - core_high;
    end
    forever begin
      #(core_low);
      core_edge_time = $realtime;
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
    end
  end

  initial begin
    #0.137;
    forever begin
      #2.0;
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    forever begin
      #2.5;
      if (test_clock_on)
        test_clk = ~test_clk;
      else
        test_clk = 1'b0;
    end
  end

  // Core edge: handshakes, reset rules and the model
  always @(posedge core_clk) begin
    bit ready_low;
    bit discard;
    quad_t accepted [$];
    bit command_accepted;
    bit [63:0] command_word;

    cycle++;
    edges_since_fall++;
    if (core_rst_n)
      edges_after_rise++;
    else
      edges_after_fall++;

    // Readies fall by the third edge after the pin, however short the pulse,
    // and rise no earlier than the fourth edge after its release
    ready_low = reset_seen && edges_since_fall >= 4 && (!core_rst_n || edges_after_rise <= 4);
    discard = !core_rst_n || !reset_seen;
    if (ready_checks && !shifting && ready_low) begin
      if (quad_ready != 4'd0)
        fail($sformatf("quad ready 0x%0h in reset (edge %0d after fall, %0d after release)",
                       quad_ready, edges_after_fall, edges_after_rise));
      if (cmd_ready !== 1'b0)
        fail("cmd_ready high in reset");
    end

    accepted.delete();
    for (int p = 0; p < 4; p++)
      if (quad_valid[p] && quad_ready[p] === 1'b1 && !shifting) begin
        quad_taken[p] = 1'b1;
        if (!discard) begin
          accepted.push_back(quad_current[p]);
          quads_accepted++;
          slots_in_flight[quad_current[p].slot] = 1'b1;
        end
      end

    // Round-robin at a shared slot. While a port waits, the slot takes at
    // most three quads of other ports before one of this port's, and each of
    // the three other ports may fill its two ingress entries and one more
    // while its ready flop catches up, so the limit is 3 + 3 * 3.
    if (shared_slot >= 0)
      for (int p = 0; p < 4; p++) begin
        if (!(quad_valid[p] && quad_ready[p] !== 1'b1 && quad_current[p].slot == 2'(shared_slot)))
          others_while_waiting[p] = 0;
        else
          foreach (accepted[i])
            if (accepted[i].slot == 2'(shared_slot))
              others_while_waiting[p]++;
        if (others_while_waiting[p] > most_others_while_waiting)
          most_others_while_waiting = others_while_waiting[p];
      end
    command_accepted = 1'b0;
    command_word = cmd_data;
    if (cmd_valid && cmd_ready === 1'b1 && !shifting) begin
      cmd_taken = 1'b1;
      if (!discard) begin
        command_accepted = 1'b1;
        commands_accepted++;
        if (command_word[2:0] == OP_CLEAR || command_word[2:0] == OP_LOAD)
          slots_in_flight[command_word[4:3]] = 1'b1;
      end
    end

    foreach (accepted[i])
      model.process_quad(accepted[i]);
    if (command_accepted) begin
      foreach (accepted[i])
        if (accepted[i].slot == command_word[4:3])
          same_cycle_commands++;
      execute_command(command_word);
    end
  end

  function automatic void execute_command(bit [63:0] word);
    axi_burst bursts [$];
    store_record_t record;
    int pick;
    model.command(word, bursts);
    case (word[2:0])
      OP_STORE_RAW, OP_STORE_RESOLVE: begin
        if (next_store_error != 2'd0) begin
          for (int i = 0; i < error_count; i++) begin
            pick = (bursts.size() - 1) * i / error_count;
            bursts[pick].response[0] = next_store_error;
            model.forget_memory(bursts[pick].address, 256);
            model.log_error(ERROR_WRITE_RESPONSE);
          end
          next_store_error = 2'd0;
        end
        record.order = bursts[0].order;
        record.address = bursts[0].address;
        record.bytes = 256 * bursts.size();
        stores.push_back(record);
        u_memory.expect_store(bursts);
        link_quiet = 1'b0;
      end
      OP_LOAD: begin
        if (next_load_error != 2'd0) begin
          pick = $urandom_range(bursts.size() - 1);
          for (int i = 0; i < error_count; i++) begin
            bursts[pick].response[1 + 5 * i] = next_load_error;
            model.log_error(ERROR_READ_RESPONSE);
          end
          next_load_error = 2'd0;
        end
        u_memory.expect_load(bursts);
        link_quiet = 1'b0;
      end
      default: ;
    endcase
  endfunction

  // Half cycle: drive the quad and command ports
  always @(negedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!port_played[p] && (!quad_valid[p] || quad_taken[p])) begin
        quad_taken[p] = 1'b0;
        if (quad_queue[p].size() > 0 && !chance(quad_gap_percent)) begin
          quad_current[p] = quad_queue[p].pop_front();
          quad_valid[p] = 1'b1;
        end else begin
          quad_valid[p] = 1'b0;
          quad_current[p] = noise();
        end
        quad_data[p] = quad_current[p];
      end
    end
    if (!command_played && (!cmd_valid || cmd_taken)) begin
      cmd_taken = 1'b0;
      if (cmd_queue.size() > 0 && !chance(cmd_gap_percent)) begin
        cmd_data = cmd_queue.pop_front();
        cmd_valid = 1'b1;
      end else begin
        cmd_valid = 1'b0;
        cmd_data = {$urandom(), $urandom()};
      end
    end
  end

  // Readies come from flops and change only at core_clk edges
  always @(quad_ready or cmd_ready) begin
    if (ready_checks && !shifting && $realtime != core_edge_time)
      fail($sformatf("quad or command ready changed between core_clk edges (quad 0x%0h, cmd %0d)", quad_ready, cmd_ready));
  end

  // Scan outputs change only while test_clk is low: every chain ends in a
  // lockup latch that opens after the shift clock falls
  realtime test_rise_time = -1.0;

  always @(posedge test_clk)
    test_rise_time = $realtime;

  always @(scan_out) begin
    if (shifting && (test_clk === 1'b1 || $realtime == test_rise_time))
      fail($sformatf("scan_out changed to 0x%03h while test_clk is high (%0.3f ns after its rise)",
                     scan_out, $realtime - test_rise_time));
  end

  // Readies change only at test_clk rises in test mode. The clock mux switch
  // as test_mode rises can make an edge of its own, so the check starts at
  // the first test_clk rise after it.
  bit test_clocked = 1'b0;

  always @(quad_ready or cmd_ready) begin
    if (test_clocked && $realtime != test_rise_time)
      fail($sformatf("ready changed in test mode away from a rising test_clk edge (quad 0x%0h, cmd %0d)", quad_ready, cmd_ready));
  end

  // AXI valid and ready outputs are low while core_rst_n is low
  function automatic void check_axi_quiet(string when);
    if (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_arvalid !== 1'b0 || axi_bready !== 1'b0 || axi_rready !== 1'b0)
      fail($sformatf("AXI valid or ready high %s (aw %b w %b ar %b bready %b rready %b)", when,
                     axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready));
  endfunction

  always @(axi_awvalid or axi_wvalid or axi_arvalid or axi_bready or axi_rready) begin
    if (armed && !core_rst_n && !shifting)
      check_axi_quiet("while core_rst_n is low");
  end

  // After the release the outputs stay low up to the fifth core_clk edge, and
  // no valid rises before a new store or load has been taken, because every
  // burst in flight was abandoned with the pin
  always @(axi_awvalid or axi_wvalid or axi_arvalid or axi_bready or axi_rready) begin
    if (armed && core_rst_n && !shifting) begin
      if (link_quiet && (axi_awvalid || axi_wvalid || axi_arvalid))
        fail($sformatf("AXI valid high at edge %0d after core_rst_n rose, with no store or load taken since (aw %b w %b ar %b)",
                       edges_after_rise, axi_awvalid, axi_wvalid, axi_arvalid));
      else if (edges_after_rise < 5)
        check_axi_quiet($sformatf("at edge %0d after core_rst_n rose", edges_after_rise));
    end
  end

`ifdef TBM_CROSSING_PROBE
  // Crossing probe of the ring handshake. The sign-off bench must not look
  // inside the design, so this part is built only with TBM_CROSSING_PROBE
  // defined. From the core side's acknowledge until the ring head drops its
  // request, core_read_data must hold, because the ring head may be sampling
  // it, and a request must clear ERROR_LOG at most once.
  bit probe_holding = 1'b0;
  logic [31:0] probe_value;
  int probe_clears = 0;
  int probe_windows = 0;
  int probe_resets_in_window = 0;

  always @(posedge core_clk) begin
    if (probe_holding && dut.u_core_regs.core_read_data !== probe_value)
      fail($sformatf("core_read_data changed from 0x%08h to 0x%08h after its acknowledge while the ring request was high",
                     probe_value, dut.u_core_regs.core_read_data));
    if (dut.u_core_regs.error_clear === 1'b1) begin
      probe_clears++;
      if (probe_clears == 2)
        fail("one ring write cleared ERROR_LOG twice");
    end
    if (dut.u_core_regs.request_sync !== 1'b1)
      probe_clears = 0;
    if (dut.u_ring_head.ring_request !== 1'b1)
      probe_holding = 1'b0;
    else if (!probe_holding && dut.u_core_regs.core_acknowledge === 1'b1) begin
      probe_holding = 1'b1;
      probe_value = dut.u_core_regs.core_read_data;
      probe_windows++;
    end
  end

  // Resets that fall while the ring head has not yet taken the acknowledge
  always @(negedge core_rst_n)
    if (probe_holding && dut.u_ring_head.acknowledge_sync !== 1'b1)
      probe_resets_in_window++;
`endif

  // Core reset pin: the model and the memory drop everything in flight
  always @(negedge core_rst_n) begin
    edges_after_fall = 0;
    edges_since_fall = 0;
    link_quiet = 1'b1;
    foreach (stores[i])
      if (u_memory.store_open(stores[i].order))
        model.forget_memory(stores[i].address, stores[i].bytes);
    u_memory.abandon();
    stores.delete();
    model.core_reset(slots_in_flight);
    slots_in_flight = '0;
    #0.001;
    if (armed && !shifting)
      check_axi_quiet("just after core_rst_n fell");
  end

  always @(posedge core_rst_n)
    edges_after_rise = 0;

  // Watchdog
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (test_name == "ordering" || test_name == "backpressure" || test_name == "core_reset" || test_name == "ring_reset")
      watchdog_cycles = 80000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("error_limit=%d", error_limit));
    wait (cycle >= longint'(watchdog_cycles));
    fail($sformatf("watchdog: %0d core cycles", watchdog_cycles));
    finish();
  end

  // Common steps
  task automatic finish();
    errors += u_memory.errors + u_ring.errors;
    $display("%0d quads, %0d commands, %0d write beats with %0d known bits compared, %0d read beats, %0d ring answers",
             quads_accepted, commands_accepted, u_memory.w_beats, u_memory.known_bits, u_memory.r_beats, u_ring.answers);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic int all_errors();
    return errors + u_memory.errors + u_ring.errors;
  endfunction

  always @(posedge core_clk) begin
    if (all_errors() >= error_limit) begin
      $display("too many errors, stopping");
      finish();
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Both resets fall between edges and rise between edges
  task automatic reset_block(int cycles);
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    armed = 1'b1;
    reset_seen = 1'b1;
    u_memory.armed = 1'b1;
    u_ring.armed = 1'b1;
    wait_cycles(cycles);
    #0.2;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ready_checks = 1'b1;
    wait_ready();
  endtask

  task automatic wait_ready();
    int count;
    count = 0;
    while (!(cmd_ready === 1'b1 && quad_ready === 4'hF)) begin
      @(posedge core_clk);
      count++;
      if (count > 200) begin
        fail("readies do not rise after reset");
        finish();
      end
    end
  endtask

  task automatic wait_sent();
    int count;
    count = 0;
    while (quad_queue[0].size() + quad_queue[1].size() + quad_queue[2].size() + quad_queue[3].size() > 0
           || cmd_queue.size() > 0 || quad_valid != 4'd0 || cmd_valid) begin
      @(posedge core_clk);
      count++;
      if (count > 20000) begin
        fail("quads or commands not taken");
        finish();
      end
    end
  endtask

  task automatic wait_axi();
    int count;
    count = 0;
    while (u_memory.outstanding() > 0) begin
      @(posedge core_clk);
      count++;
      if (count > 20000) begin
        fail($sformatf("AXI traffic not finished, %0d bursts open", u_memory.outstanding()));
        finish();
      end
    end
  endtask

  task automatic ring_access(bit write, bit [5:0] address, bit [31:0] write_data, bit expect_error,
                             output bit [31:0] read_data);
    bit error;
    bit dropped;
    u_ring.access(write, address, write_data, error, read_data, dropped);
    if (dropped)
      fail($sformatf("ring request to 0x%02h dropped", address));
    else if (error != expect_error)
      fail($sformatf("ring %s of 0x%02h answered with error %0d", write ? "write" : "read", address, error));
  endtask

  task automatic ring_expect(bit [5:0] address, bit [31:0] expected);
    bit [31:0] value;
    ring_access(1'b0, address, 32'd0, 1'b0, value);
    if (value != expected)
      fail($sformatf("ring register 0x%02h reads 0x%08h, expected 0x%08h", address, value, expected));
  endtask

  task automatic ring_pair_expect(bit [5:0] first_address, bit [31:0] first_value,
                                  bit [5:0] second_address, bit [31:0] second_value);
    bit [39:0] first;
    bit [39:0] second;
    u_ring.read_pair(first_address, second_address, first, second);
    if (first[5] || first[39:8] != first_value)
      fail($sformatf("first of two reads: 0x%02h gave status 0x%02h data 0x%08h", first_address, first[7:0], first[39:8]));
    if (second[5] || second[39:8] != second_value)
      fail($sformatf("read sent with the last answer byte: 0x%02h gave status 0x%02h data 0x%08h",
                     second_address, second[7:0], second[39:8]));
  endtask

  task automatic expect_status(bit [31:0] mask, bit [31:0] expected, string when);
    bit [31:0] value;
    ring_access(1'b0, REG_STATUS, 32'd0, 1'b0, value);
    if ((value & mask) != expected)
      fail($sformatf("STATUS 0x%08h %s, expected 0x%08h under mask 0x%08h", value, when, expected, mask));
  endtask

  // Quiet block: every port idle, every burst answered and STATUS zero
  task automatic wait_idle();
    bit [31:0] status;
    wait_sent();
    wait_axi();
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_access(1'b0, REG_STATUS, 32'd0, 1'b0, status);
      if (status == 32'd0) begin
        slots_in_flight = '0;
        return;
      end
    end
    fail($sformatf("STATUS stays 0x%08h when idle", status));
  endtask

  task automatic check_error_log();
    wait_sent();
    wait_axi();
    wait_cycles(4);
    ring_expect(REG_ERROR_LOG, model.error_log());
  endtask

  task automatic check_registers();
    bit [31:0] value;
    bit [31:0] scratch;
    wait_idle();
    ring_expect(REG_ID, ID_VALUE);
    ring_expect(REG_QUAD_COUNT, model.quad_count);
    ring_expect(REG_COMMAND_COUNT, model.command_count);
    ring_expect(REG_ERROR_LOG, model.error_log());
    scratch = $urandom();
    ring_access(1'b1, REG_SCRATCH, scratch, 1'b0, value);
    ring_expect(REG_SCRATCH, scratch);
  endtask

  // Exact timing on one quad port and on the command port. A quad goes out
  // for its planned edge, counted from the first edge of the play, and must
  // be taken there. The one exception is the cycle after a blended quad,
  // which a slice with two blend lanes does not take. A command goes out no
  // earlier than its edge and waits while cmd_ready is low.
  task automatic play(int port, quad_t quads[$], int quad_edges[$], bit [63:0] words[$], int word_edges[$]);
    int next_quad;
    int next_word;
    int slip;
    int blend_step;
    wait_sent();
    while (!(cmd_ready === 1'b1 && quad_ready[port] === 1'b1))
      @(posedge core_clk);
    #0.1;
    port_played[port] = 1'b1;
    command_played = 1'b1;
    quad_taken[port] = 1'b0;
    cmd_taken = 1'b0;
    next_quad = 0;
    next_word = 0;
    slip = 0;
    blend_step = -10;
    for (int step = 0; next_quad < quads.size() || next_word < words.size() || quad_valid[port] || cmd_valid; step++) begin
      if (quad_valid[port] && quad_taken[port]) begin
        quad_valid[port] = 1'b0;
        if (quad_current[port].blend)
          blend_step = step - 1;
      end else if (quad_valid[port]) begin
        if (step - 1 != blend_step + 1)
          fail($sformatf("quad on port %0d not taken at edge %0d of its play", port, step - 1));
        slip++;
      end
      quad_taken[port] = 1'b0;
      if (!quad_valid[port]) begin
        if (next_quad < quads.size() && quad_edges[next_quad] + slip == step) begin
          quad_current[port] = quads[next_quad];
          quad_valid[port] = 1'b1;
          next_quad++;
        end else
          quad_current[port] = noise();
        quad_data[port] = quad_current[port];
      end

      if (cmd_valid && cmd_taken)
        cmd_valid = 1'b0;
      cmd_taken = 1'b0;
      if (!cmd_valid) begin
        if (next_word < words.size() && word_edges[next_word] + slip <= step) begin
          cmd_data = words[next_word];
          cmd_valid = 1'b1;
          next_word++;
        end else
          cmd_data = {$urandom(), $urandom()};
      end

      @(posedge core_clk);
      #0.1;
    end
    port_played[port] = 1'b0;
    command_played = 1'b0;
  endtask

  // Memory contents set for a case, in the L2 and in the model
  function automatic void fill_memory(bit [39:0] address, int bytes, bit [7:0] value);
    u_memory.fill(address, bytes, value);
    for (int i = 0; i < bytes / 8; i++)
      model.write_memory(longint'(address / 8) + i, {8{value}}, '1);
  endfunction

  // L2 contents against the model, wherever the model knows them
  function automatic void check_memory(bit [39:0] address, int bytes);
    bit [127:0] beat;
    bit [63:0] seen;
    bit [63:0] expected;
    bit [63:0] known;
    int wrong;
    wrong = 0;
    for (int i = 0; i < bytes / 8; i++) begin
      beat = u_memory.read_beat((longint'(address) >> 4) + i / 2);
      seen = beat[64 * (i % 2) +: 64];
      expected = model.memory_word(longint'(address / 8) + i);
      known = model.memory_word_known(longint'(address / 8) + i);
      if ((seen & known) != (expected & known)) begin
        if (wrong == 0)
          fail($sformatf("memory word at 0x%010h holds %016h, expected %016h", address + 40'(8 * i), seen, expected));
        wrong++;
      end
    end
    if (wrong > 1)
      fail($sformatf("%0d memory words wrong from 0x%010h", wrong, address));
  endfunction

  // Documented outcomes of the cases, checked on the reference model. The
  // block's own tiles and memory are compared with the model separately.
  function automatic void expect_outcome(string name, quad_t position, bit [31:0] color, bit [23:0] depth, bit [7:0] stencil);
    int index;
    for (int i = 0; i < 4; i++) begin
      index = sample_index(quad_pixel_x(position, i), quad_pixel_y(position, i), int'(position.sample));
      if (model.tile[position.slot][index] != sample_word(color, depth, stencil) || model.tile_known[position.slot][index] != '1)
        fail($sformatf("%s: the model holds %016h in pixel %0d, the case gives %016h", name,
                       model.tile[position.slot][index], i, sample_word(color, depth, stencil)));
    end
  endfunction

  function automatic void expect_tile(string name, bit [1:0] slot, bit [63:0] mask, bit [63:0] value);
    for (int i = 0; i < SAMPLES; i++)
      if ((model.tile[slot][i] & mask) != (value & mask) || (model.tile_known[slot][i] & mask) != mask) begin
        fail($sformatf("%s: the model holds %016h in sample %0d of slot %0d, the case gives %016h under %016h",
                       name, model.tile[slot][i], i, slot, value, mask));
        return;
      end
  endfunction

  function automatic void expect_memory(string name, bit [39:0] address, int bytes, bit [63:0] mask, bit [63:0] value);
    for (int i = 0; i < bytes / 8; i++)
      if ((model.memory_word(longint'(address / 8) + i) & mask) != (value & mask)) begin
        fail($sformatf("%s: the model holds %016h at 0x%010h, the case gives %016h under %016h", name,
                       model.memory_word(longint'(address / 8) + i), address + 40'(8 * i), value, mask));
        return;
      end
  endfunction

  // Addresses: every store gets a fresh 16 KiB region with random upper bits
  function automatic bit [39:0] fresh_address();
    bit [39:0] address;
    region++;
    address = {16'($urandom_range(65535, 1)), 10'(region), 14'd0};
    address[12:10] = 3'($urandom());
    return address;
  endfunction

  function automatic bit [39:0] store_raw(bit [1:0] slot);
    bit [39:0] address;
    address = fresh_address();
    cmd_queue.push_back(cmd_memory(OP_STORE_RAW, slot, address));
    return address;
  endfunction

  function automatic void store_resolve(bit [1:0] slot);
    cmd_queue.push_back(cmd_memory(OP_STORE_RESOLVE, slot, fresh_address()));
  endfunction

  function automatic void load(bit [1:0] slot, bit [39:0] address);
    cmd_queue.push_back(cmd_memory(OP_LOAD, slot, address));
  endfunction

  function automatic void clear(bit [1:0] slot);
    cmd_queue.push_back(cmd_set_clear_color(slot, $urandom()));
    cmd_queue.push_back(cmd_clear(slot, 24'($urandom()), 8'($urandom())));
  endfunction

  function automatic void clear_all();
    for (int s = 0; s < 4; s++)
      clear(2'(s));
  endfunction

  // Final check: raw store of some slots and resolve of the others
  task automatic check_tiles(bit [3:0] raw_slots);
    for (int s = 0; s < 4; s++)
      if (raw_slots[s])
        void'(store_raw(2'(s)));
      else
        store_resolve(2'(s));
    wait_sent();
    wait_axi();
  endtask

  // Runs
  task automatic run_stream(bit blended);
    int owner_slot [4];
    longint unsigned window_start;
    longint unsigned count_start;
    longint unsigned rate;
    int per_port;
    quad_t q;

    per_port = 1300;
    for (int p = 0; p < 4; p++)
      owner_slot[p] = (p + 1) % 4;
    clear_all();
    wait_sent();
    wait_cycles(200);

    for (int i = 0; i < per_port; i++)
      for (int p = 0; p < 4; p++) begin
        q = random_quad(2'(owner_slot[p]), p);
        q.blend = blended;
        q.coverage = chance(90) ? 4'hF : 4'($urandom());
        q.color_mask = chance(90) ? 4'hF : 4'($urandom());
        if (!blended)
          q.depth_func = chance(80) ? FUNC_LESS : 3'($urandom());
        else
          q.depth_func = chance(70) ? FUNC_ALWAYS : 3'($urandom());
        quad_queue[p].push_back(q);
      end

    wait_cycles(100);
    window_start = cycle;
    count_start = quads_accepted;
    if (blended)
      $display("FIGURE workload_start_ns %0d", longint'($realtime));
    wait_cycles(1000);
    rate = (quads_accepted - count_start) * 4 * 1000 / (cycle - window_start);
    if (blended)
      $display("FIGURE workload_end_ns %0d", longint'($realtime));
    if (blended) begin
      $display("FIGURE blended_samples_per_kcycle %0d", rate);
      $display("FIGURE blend_lanes %0d", rate > 12000 ? 4 : 2);
    end else
      $display("FIGURE samples_per_kcycle %0d", rate);
    wait_sent();
    check_tiles(4'b0101);
    check_registers();
  endtask

  task automatic run_resolve();
    longint unsigned rate;
    int beats;
    clear_all();
    wait_sent();
    wait_cycles(140);

    // four ports into one slot
    for (int s = 3; s >= 0; s--) begin
      shared_slot = s;
      most_others_while_waiting = 0;
      for (int i = 0; i < (s == 0 ? 120 : 40); i++)
        for (int p = 0; p < 4; p++)
          quad_queue[p].push_back(random_quad(2'(s), p));
      wait_sent();
      shared_slot = -1;
      $display("slot %0d shared: at most %0d quads of other ports taken while one waited", s, most_others_while_waiting);
      if (most_others_while_waiting > FAIR_SHARE_LIMIT)
        fail($sformatf("a port waited while %0d quads of other ports went into slot %0d", most_others_while_waiting, s));
    end
    wait_cycles(20);

    // one slice alone with every beat taken
    u_memory.w_beats = 0;
    store_resolve(2'd0);
    wait_sent();
    wait_axi();
    beats = u_memory.w_beats;
    if (beats != 64)
      fail($sformatf("store with resolve took %0d write beats", beats));
    rate = longint'(4 * (beats - 1)) * 1000 / (u_memory.last_w_cycle - u_memory.first_w_cycle);
    $display("FIGURE resolve_pixels_per_kcycle %0d", rate);

    // every slice storing at once
    for (int i = 0; i < 60; i++)
      for (int p = 0; p < 4; p++)
        quad_queue[p].push_back(random_quad(2'(p), p));
    store_resolve(2'd1);
    store_resolve(2'd2);
    store_resolve(2'd3);
    store_resolve(2'd0);
    void'(store_raw(2'd0));
    store_resolve(2'd1);
    wait_sent();
    tbm_stimulus::blend_sweep(2'd2, quad_queue[2]);
    tbm_stimulus::blend_sweep(2'd3, quad_queue[3]);
    wait_sent();
    wait_axi();
    store_handover();
    check_tiles(4'b1100);
    check_registers();
  endtask

  // Stores that follow each other from slot to slot. The next store is sent
  // when the previous one has n write beats left, plus a cycle in every
  // second round, so that its first word reaches the staging buffer at every
  // offset from the previous store's last beat.
  task automatic store_handover();
    int beats;
    store_resolve(2'd0);
    beats = u_memory.w_beats;
    for (int round = 0; round < 16; round++) begin
      beats += 64;
      while (u_memory.w_beats < beats - (3 + round / 2))
        @(posedge core_clk);
      wait_cycles(round % 2);
      store_resolve(2'(round + 1));
    end
    wait_sent();
    wait_axi();
  endtask

  // Quads on one sample at every distance, with other samples between them
  function automatic quad_t chained_quad(bit [1:0] slot);
    quad_t q;
    q = random_quad(slot, 0);
    if (chance(30))
      q.depth_func = FUNC_ALWAYS;
    q.depth_write = chance(50);
    q.blend = chance(65);
    q.color_mask = chance(50) ? 4'hF : 4'($urandom());
    if (chance(30))
      q.coverage = 4'hF;
    return q;
  endfunction

  function automatic stencil_state_t passing_stencil();
    stencil_state_t state;
    state = random_stencil();
    if (chance(70))
      state.func = FUNC_ALWAYS;
    return state;
  endfunction

  // Pipeline cases P1 to P4 of the model checking page, section Testbench
  // cases. Each case has a position of its own in slot 0, with its quads on
  // sample 0 and fillers on sample 1.
  function automatic quad_t case_quad(int position, bit [2:0] func, bit [23:0] depth, bit [31:0] color, bit blend);
    quad_t q;
    q = noise();
    q.slot = 2'd0;
    q.qx = 3'(position);
    q.qy = 3'(position / 8);
    q.sample = 2'd0;
    q.coverage = 4'hF;
    q.color_mask = 4'hF;
    q.depth_write = 1'b1;
    q.stencil_ref = 8'd0;
    q.depth_func = func;
    q.blend = blend;
    for (int i = 0; i < 4; i++) begin
      q.depth[i] = depth;
      q.color[i] = color;
    end
    return q;
  endfunction

  function automatic quad_t filler_quad(quad_t position);
    quad_t q;
    q = random_quad(2'd0, 0);
    q = same_position(q, position);
    q.sample = position.sample + 2'd1;
    q.depth_func = FUNC_ALWAYS;
    q.blend = 1'b0;
    return q;
  endfunction

  task automatic pipeline_cases();
    quad_t quads [$];
    int edges [$];
    bit [63:0] words [$];
    int word_edges [$];
    quad_t first;
    quad_t second;
    int position;

    wait_idle();
    cmd_queue.push_back(cmd_set_clear_color(2'd0, 32'd0));
    cmd_queue.push_back(64'hFFFFFF00);
    cmd_queue.push_back(cmd_set_stencil(2'd0, STENCIL_DEFAULT));
    wait_sent();
    wait_cycles(140);
    position = 0;

    // P1 and P3: B fails the depth test against A at every distance
    for (int k = 1; k <= 11; k++) begin
      first = case_quad(position, FUNC_ALWAYS, 24'h400000, 32'h80402010, 1'b0);
      second = case_quad(position, FUNC_LESS, 24'h600000, 32'h000000FF, 1'b0);
      quads = '{first, second};
      edges = '{0, k <= 9 ? k : k - 4};
      if (k > 9)
        for (int d = 1; d <= 3; d++) begin
          quads.push_back(second);
          edges.push_back(edges[1] + d);
        end
      play(0, quads, edges, words, word_edges);
      wait_cycles(16);
      expect_outcome($sformatf("%s k = %0d", k <= 9 ? "P1" : "P3", edges[1]), first, 32'h80402010, 24'h400000, 8'd0);
      position++;
    end

    // P2: blended B over A, with fillers on the next sample between them
    for (int k = 1; k <= 9; k++) begin
      first = case_quad(position, FUNC_ALWAYS, 24'h400000, 32'h80402010, 1'b0);
      second = case_quad(position, FUNC_ALWAYS, 24'h200000, 32'h40202020, 1'b1);
      quads = '{first};
      edges = '{0};
      for (int gap = 1; gap < k; gap++) begin
        quads.push_back(filler_quad(first));
        edges.push_back(gap);
      end
      quads.push_back(second);
      edges.push_back(k);
      play(0, quads, edges, words, word_edges);
      wait_cycles(16);
      expect_outcome($sformatf("P2 k = %0d", k), first, 32'hA050382C, 24'h200000, 8'd0);
      position++;
    end

    // P4: B after a blended A, then the B of P1, whose depth test needs A's
    // depth, and last B failing the depth test with a third quad right
    // behind it
    for (int round = 0; round < 3; round++) begin
      if (round == 2) begin
        cmd_queue.push_back(64'hF_FFF0_C704);
        wait_sent();
        wait_cycles(8);
      end
      for (int k = 2; k <= 9; k++) begin
        first = case_quad(position, FUNC_ALWAYS, 24'h400000, 32'h80402010, 1'b1);
        if (round == 1)
          second = case_quad(position, FUNC_LESS, 24'h600000, 32'h000000FF, 1'b0);
        else
          second = case_quad(position, round == 0 ? FUNC_ALWAYS : FUNC_NEVER, 24'h200000, 32'h40202020, 1'b1);
        quads = '{first, second};
        edges = '{0, k};
        if (round == 2) begin
          quads.push_back(case_quad(position, FUNC_ALWAYS, 24'h300000, 32'h20101010, 1'b1));
          edges.push_back(k + 1);
        end
        play(0, quads, edges, words, word_edges);
        wait_cycles(16);
        if (round == 0)
          expect_outcome($sformatf("P4 k = %0d", k), first, 32'hA050382C, 24'h200000, 8'd0);
        else if (round == 1)
          expect_outcome($sformatf("P4 depth k = %0d", k), first, 32'h80402010, 24'h400000, 8'd0);
        else
          expect_outcome($sformatf("P4 repeat k = %0d", k), first, 32'h90482C1E, 24'h300000, 8'd1);
        position++;
      end
    end
    cmd_queue.push_back(cmd_set_stencil(2'd0, STENCIL_DEFAULT));
  endtask

  task automatic run_same_sample();
    quad_t hot [4][3];
    quad_t q;
    int pick;
    for (int s = 0; s < 4; s++) begin
      clear(2'(s));
      cmd_queue.push_back(cmd_set_stencil(2'(s), passing_stencil()));
      for (int h = 0; h < 3; h++)
        hot[s][h] = random_quad(2'(s), 0);
    end
    wait_sent();

    for (int round = 0; round < 3; round++) begin
      for (int k = 1; k <= 8; k++)
        for (int repeat_count = 0; repeat_count < 3; repeat_count++)
          for (int p = 0; p < 4; p++) begin
            pick = $urandom_range(2);
            quad_queue[p].push_back(same_position(chained_quad(2'(p)), hot[p][pick]));
            for (int gap = 1; gap < k; gap++) begin
              q = chained_quad(2'(p));
              if (chance(30))
                q = same_position(q, hot[p][(pick + 1 + $urandom_range(1)) % 3]);
              quad_queue[p].push_back(q);
            end
          end
      for (int p = 0; p < 4; p++) begin
        if (chance(50))
          quad_queue[p].push_back(same_position(chained_quad(2'(p)), hot[p][0]));
        cmd_queue.push_back(cmd_set_stencil(2'(p), passing_stencil()));
      end
    end
    wait_sent();
    pipeline_cases();
    check_tiles(4'b0101);
    check_tiles(4'b1010);
    check_registers();
  endtask

  // Stencil state changed by command between quads of one slot
  task automatic run_stencil();
    quad_t q;
    bit [7:0] base;
    bit [7:0] references [6];
    for (int round = 0; round < 16; round++) begin
      if (round % 4 == 0) begin
        base = interesting_byte();
        for (int s = 0; s < 2; s++) begin
          cmd_queue.push_back(cmd_set_clear_color(2'(s), $urandom()));
          cmd_queue.push_back(cmd_clear(2'(s), 24'($urandom()), base));
        end
      end
      if (round == 12) begin
        for (int s = 0; s < 2; s++)
          cmd_queue.push_back(cmd_set_stencil(2'(s), STENCIL_DEFAULT));
        wait_sent();
        for (int s = 0; s < 2; s++)
          tbm_stimulus::blend_sweep(2'(s), quad_queue[s]);
        wait_sent();
      end
      references = '{base, base + 8'd1, base - 8'd1, base + 8'd2, 8'h00, 8'hFF};
      for (int s = 0; s < 2; s++)
        cmd_queue.push_back(cmd_set_stencil(2'(s), random_stencil()));
      for (int i = 0; i < 24; i++)
        for (int p = 0; p < 2; p++) begin
          q = random_quad(2'(p), 0);
          q.qx[2:1] = 2'd0;
          q.qy[2:1] = 2'd0;
          q.stencil_ref = references[$urandom_range(5)];
          if (chance(50))
            q.depth_func = FUNC_ALWAYS;
          quad_queue[p].push_back(q);
        end
      if (round == 7)
        check_tiles(4'b0011);
    end
    wait_sent();
    check_tiles(4'b0011);
    check_registers();
  endtask

  // Core reset in mid-traffic with every valid high
  task automatic core_reset_pulse(int cycles);
    @(posedge core_clk);
    #(core_period * 0.37);
    core_rst_n = 1'b0;
    wait_cycles(cycles);
    #(core_period * 0.61);
    core_rst_n = 1'b1;
  endtask

  task automatic run_core_reset();
    bit [39:0] address;
    bit [31:0] value;
    bit [31:0] count_before;
    bit error;
    bit dropped;
    longint unsigned accepted_before;

    // traffic on every port and a store in flight, then the reset with every
    // valid held high through it; the quads and clears held at the release
    // are taken in the first cycle after the reset
    clear_all();
    for (int i = 0; i < 400; i++)
      for (int p = 0; p < 4; p++)
        quad_queue[p].push_back(overwrite_quad(2'(p), p));
    address = store_raw(2'd1);
    for (int i = 0; i < 6; i++)
      cmd_queue.push_back(cmd_clear(2'd3, 24'($urandom()), 8'($urandom())));
    wait_cycles(150);
    u_memory.flood_in_reset = 1'b1;
    accepted_before = quads_accepted;
    core_reset_pulse(12);
    u_memory.flood_in_reset = 1'b0;
    wait_cycles(8);
    if (quads_accepted - accepted_before < 4)
      fail("quads not taken right after the core reset");
    wait_sent();
    check_tiles(4'b1001);
    check_registers();

    // ring access to core and ring registers while the core is in reset
    @(posedge core_clk);
    #(core_period * 0.5);
    core_rst_n = 1'b0;
    wait_cycles(5);
    ring_access(1'b0, REG_QUAD_COUNT, 32'd0, 1'b1, value);
    ring_access(1'b0, REG_STATUS, 32'd0, 1'b1, value);
    ring_access(1'b1, REG_ERROR_CLEAR, 32'd1, 1'b1, value);
    ring_expect(REG_ID, ID_VALUE);
    ring_access(1'b1, REG_SCRATCH, 32'hC0DE_0042, 1'b0, value);
    ring_expect(REG_SCRATCH, 32'hC0DE_0042);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    wait_ready();

    // reset in the middle of a store burst, the memory reset alongside
    clear_all();
    for (int i = 0; i < 80; i++)
      quad_queue[0].push_back(random_quad(2'd0, 0));
    u_memory.w_beats = 0;
    address = store_raw(2'd0);
    wait_sent();
    while (u_memory.w_beats < 16 * 3 + 5)
      @(posedge core_clk);
    core_reset_pulse(6);
    wait_ready();

    // stores and loads again, one of them over the broken region
    clear_all();
    for (int i = 0; i < 100; i++)
      for (int p = 0; p < 4; p++)
        quad_queue[p].push_back(random_quad(2'(p), p));
    cmd_queue.push_back(cmd_memory(OP_STORE_RAW, 2'd0, address));
    load(2'd2, address);
    load(2'd3, fresh_address());
    wait_sent();
    check_tiles(4'b0100);

    // The last command of each slot sets its clear color or stencil state,
    // which the reset must still bring back to the reset values
    for (int s = 0; s < 4; s++)
      if (s < 2)
        cmd_queue.push_back(cmd_set_clear_color(2'(s), $urandom() | 32'h1));
      else
        cmd_queue.push_back(cmd_set_stencil(2'(s), random_stencil()));
    wait_idle();

    // a ring request in flight as the core reset asserts, with the block
    // idle, so every tile is kept
    count_before = model.quad_count;
    fork
      u_ring.access(1'b0, REG_QUAD_COUNT, 32'd0, error, value, dropped);
      begin
        #6.0;
        core_rst_n = 1'b0;
      end
    join
    if (dropped)
      fail("ring request dropped by a core reset");
    if (!error && value != count_before)
      fail($sformatf("QUAD_COUNT 0x%08h answered across a core reset, expected %0d or an error", value, count_before));
    wait_cycles(4);
    #(core_period * 0.4);
    core_rst_n = 1'b1;
    wait_ready();
    check_tiles(4'b1010);
    for (int s = 0; s < 4; s++)
      cmd_queue.push_back(cmd_clear(2'(s), 24'($urandom()), 8'($urandom())));
    for (int i = 0; i < 40; i++)
      for (int p = 0; p < 4; p++)
        quad_queue[p].push_back(random_quad(2'(p), p));
    check_tiles(4'b1100);
    check_registers();

    short_core_resets();
    ring_access_across_core_resets();
  endtask

  // Waits for a ring edge, as the ring master counts them, and then for a
  // delay after it
  task automatic ring_edge_delay(int edge_number, real delay);
    while (u_ring.edge_count < edge_number) begin
      @(posedge ring_clk);
      #0.001;
    end
    if (u_ring.edge_count != edge_number)
      fail($sformatf("ring edge %0d passed before the bench could wait for it", edge_number));
    #(delay - 0.001);
  endtask

  // A core reset pulse whose edges keep 25 ps or more from a rising core_clk
  // edge. At the edge itself the order of events in the simulator, not the
  // design, would decide which edge counts as the first after the pin.
  task automatic clear_of_core_edge();
    real phase;
    phase = $realtime - core_edge_time;
    if (phase < 0.025 || phase > core_period - 0.025)
      #0.05;
  endtask

  task automatic short_core_pulse(real width);
    clear_of_core_edge();
    core_rst_n = 1'b0;
    #(core_period * width);
    clear_of_core_edge();
    core_rst_n = 1'b1;
  endtask

  // Short core resets against the AXI link. A raw store of slot 0 writes
  // with axi_wready high about half the time, or a load of slot 1 has read
  // bursts open, when core_rst_n pulses low for 0.3 to 20 core cycles at one
  // of several offsets after a core_clk edge. Nothing is offered after the
  // pulse, so the AXI outputs must stay idle until the next case's command.
  task automatic short_core_resets();
    real widths [12] = '{0.3, 0.5, 0.7, 1.0, 1.3, 1.7, 2.0, 2.5, 3.5, 6.0, 11.0, 20.0};
    real offsets [4] = '{0.05, 0.22, 0.45, 0.8};
    int errors_before;
    int missed;
    int target;
    int count;
    bit [39:0] address;

    wait_idle();
    u_memory.w_ready_percent = 50;
    u_memory.ar_ready_percent = 40;
    u_memory.r_valid_percent = 50;
    u_memory.r_delay_max = 12;
    missed = 0;
    for (int load_case = 0; load_case < 2; load_case++)
      foreach (widths[w])
        foreach (offsets[o]) begin
          errors_before = all_errors();

          // traffic in flight
          count = 0;
          if (load_case == 0) begin
            target = u_memory.w_beats + 3 + (w + o) % 6;
            void'(store_raw(2'd0));
            while (u_memory.w_beats < target && count < 400) begin
              @(posedge core_clk);
              count++;
            end
          end else begin
            target = u_memory.ar_count + 1 + (w + o) % 4;
            load(2'd1, fresh_address());
            while (u_memory.ar_count < target && count < 400) begin
              @(posedge core_clk);
              count++;
            end
          end
          if (count >= 400)
            fail($sformatf("%s did not start before the core reset", load_case ? "load" : "store"));

          // the pulse, then quiet
          @(posedge core_clk);
          #(core_period * offsets[o]);
          short_core_pulse(widths[w]);
          wait_ready();
          wait_cycles(16);
          if (all_errors() != errors_before) begin
            missed++;
            $display("short core reset of %0.1f cycles, %0.2f of a cycle after an edge, with a %s in flight: %0d errors",
                     widths[w], offsets[o], load_case ? "load" : "store", all_errors() - errors_before);
          end
        end
    $display("short core resets: %0d of %0d cases with errors", missed, 2 * $size(widths) * $size(offsets));

    // the link works again
    u_memory.w_ready_percent = 100;
    u_memory.ar_ready_percent = 100;
    u_memory.r_valid_percent = 100;
    u_memory.r_delay_max = 4;
    clear_all();
    for (int i = 0; i < 40; i++)
      for (int p = 0; p < 4; p++)
        quad_queue[p].push_back(random_quad(2'(p), p));
    address = store_raw(2'd0);
    load(2'd1, address);
    check_tiles(4'b0010);
    check_registers();
  endtask

  // Ring accesses to core registers that wait on the core domain while a
  // short core reset comes. The pulse falls 1.5 to 9 ns after the edge at
  // which the ring head raises its request, which steps through the window
  // from the core side's acknowledge to the ring head's sample of it.
  // QUAD_COUNT is nonzero before each pulse and zero after it, and each
  // ERROR_CLEAR write meets a logged error.
  task automatic ring_access_across_core_resets();
    real widths [5] = '{0.3, 0.8, 1.6, 3.2, 6.5};
    bit [31:0] count_before;
    bit [31:0] value;
    bit error;
    bit dropped;
    bit write;
    int headers;
    int errors_before;
    int missed;
    int answered;

    wait_idle();
    clear_all();
    missed = 0;
    answered = 0;
    for (int write_case = 0; write_case < 2; write_case++)
      foreach (widths[w])
        for (int step = 0; step < 16; step++) begin
          errors_before = all_errors();
          write = write_case == 1;
          for (int i = 0; i < 2; i++)
            for (int p = 0; p < 4; p++)
              quad_queue[p].push_back(random_quad(2'(p), p));
          if (write)
            cmd_queue.push_back(cmd_reserved(3'd6 + 3'(step % 2), 2'(step)));
          wait_sent();
          wait_cycles(4);
          count_before = model.quad_count;
          headers = u_ring.headers;

          fork
            u_ring.access(write, write ? REG_ERROR_CLEAR : REG_QUAD_COUNT, $urandom(), error, value, dropped);
            begin
              wait (u_ring.headers > headers && u_ring.request_bytes == 0);
              ring_edge_delay(u_ring.last_byte_edge + 2, 1.5 + 0.5 * step);
              short_core_pulse(widths[w]);
            end
          join
          if (dropped)
            fail("ring request dropped by a core reset");
          else if (!error) begin
            answered++;
            if (!write && value != count_before && value != 32'd0)
              fail($sformatf("QUAD_COUNT 0x%08h answered across a core reset, expected %0d, 0 or an error", value, count_before));
          end
          wait_ready();

          // the next access is answered as usual
          if (write)
            ring_expect(REG_ERROR_LOG, model.error_log());
          else
            ring_expect(REG_QUAD_COUNT, model.quad_count);
          if (all_errors() != errors_before) begin
            missed++;
            $display("%s with a core reset of %0.1f cycles %0.1f ns after the request: %0d errors",
                     write ? "ERROR_CLEAR write" : "QUAD_COUNT read", widths[w], 1.5 + 0.5 * step, all_errors() - errors_before);
          end
        end
    $display("ring accesses across core resets: %0d of %0d answered with data, %0d cases with errors", answered, 2 * 16 * $size(widths), missed);
`ifdef TBM_CROSSING_PROBE
    $display("crossing probe: %0d acknowledged requests, %0d core resets between an acknowledge and its sample",
             probe_windows, probe_resets_in_window);
    if (probe_resets_in_window == 0)
      fail("crossing probe: no core reset fell between an acknowledge and its sample");
`endif
    check_tiles(4'b0000);
    check_registers();
  endtask

  // Short ring resets while a read is answered or waits. The pulse falls 2
  // to 6 ring cycles and 0.5 or 2.5 ns after the edge that takes the header
  // and lasts 0.05 to 4 ring cycles. ring_out must stay 0x00 from the fall
  // until the answer to the next request, which must be right.
  task automatic short_ring_resets();
    real widths [8] = '{0.05, 0.2, 0.45, 0.9, 1.3, 1.7, 2.5, 4.0};
    real offsets [2] = '{0.5, 2.5};
    bit [31:0] value;
    bit [31:0] expected;
    bit error;
    bit dropped;
    bit [5:0] address;
    int headers;
    int errors_before;
    int missed;

    wait_idle();
    missed = 0;
    for (int scratch_case = 0; scratch_case < 2; scratch_case++)
      for (int start = 2; start <= 6; start++)
        foreach (offsets[o])
          foreach (widths[w]) begin
            errors_before = all_errors();
            if (scratch_case == 1) begin
              address = REG_SCRATCH;
              expected = 32'hCAFE_BABE;
              ring_access(1'b1, REG_SCRATCH, expected, 1'b0, value);
            end else begin
              address = REG_QUAD_COUNT;
              expected = model.quad_count;
            end

            headers = u_ring.headers;
            fork
              u_ring.access(1'b0, address, 32'd0, error, value, dropped);
              begin
                wait (u_ring.headers > headers);
                ring_edge_delay(u_ring.header_edge + start, offsets[o]);
                ring_rst_n = 1'b0;
                #(4.0 * widths[w]);
                ring_rst_n = 1'b1;
              end
            join
            if (!dropped && (error || value != expected))
              fail($sformatf("ring read of 0x%02h before a ring reset answered with error %0d, data 0x%08h", address, error, value));

            // quiet, then the next request
            repeat (8) @(posedge ring_clk);
            ring_expect(REG_SCRATCH, 32'd0);
            if (all_errors() != errors_before) begin
              missed++;
              $display("ring reset of %0.2f cycles %0.1f ns after edge %0d from the header of a %s read: %0d errors",
                       widths[w], offsets[o], start, scratch_case ? "SCRATCH" : "QUAD_COUNT", all_errors() - errors_before);
            end
          end
    $display("short ring resets: %0d of %0d cases with errors", missed, 2 * 5 * $size(offsets) * $size(widths));
  endtask

  task automatic run_ring_reset();
    bit [31:0] value;
    bit [31:0] scratch;
    bit error;
    bit dropped;

    scratch = $urandom() | 32'h1;
    ring_access(1'b1, REG_SCRATCH, scratch, 1'b0, value);
    ring_expect(REG_SCRATCH, scratch);
    clear_all();
    for (int i = 0; i < 500; i++)
      for (int p = 0; p < 4; p++)
        quad_queue[p].push_back(random_quad(2'(p), p));
    void'(store_raw(2'd0));
    wait_cycles(40);

    // reset while a write request is being sent
    fork
      u_ring.access(1'b1, REG_SCRATCH, 32'h1234_5678, error, value, dropped);
      begin
        @(posedge ring_clk);
        @(posedge ring_clk);
        #1.3;
        ring_rst_n = 1'b0;
      end
    join
    if (!dropped)
      fail("ring request not dropped by the ring reset");
    repeat (5) @(posedge ring_clk);
    #0.9;
    ring_rst_n = 1'b1;
    ring_expect(REG_SCRATCH, 32'd0);

    // reset while the answer of a core register is pending
    fork
      u_ring.access(1'b0, REG_QUAD_COUNT, 32'd0, error, value, dropped);
      begin
        repeat (3) @(posedge ring_clk);
        #0.7;
        ring_rst_n = 1'b0;
      end
    join
    repeat (3) @(posedge ring_clk);
    #2.2;
    ring_rst_n = 1'b1;
    ring_expect(REG_ID, ID_VALUE);
    ring_access(1'b1, REG_SCRATCH, scratch, 1'b0, value);

    // a stray header during an answer is ignored
    fork
      ring_expect(REG_SCRATCH, scratch);
      begin
        repeat (3) @(posedge ring_clk);
        u_ring.send_stray_header(REG_ID);
      end
    join
    repeat (30) @(posedge ring_clk);
    ring_pair_expect(REG_SCRATCH, scratch, REG_ID, ID_VALUE);

    wait_sent();
    check_tiles(4'b0001);
    check_registers();

    short_ring_resets();
  endtask

  // Loads whose data arrives while the slice still drains quads, so staging
  // must hold it, then stores of several slices at once and a load of what
  // one of them wrote
  task automatic staged_traffic(bit [1:0] first, bit [1:0] second, bit raw_check);
    bit [39:0] address;
    bit [1:0] other;
    other = first + 2'd2;
    clear(first);
    clear(second);
    clear(other);
    for (int i = 0; i < 40; i++)
      for (int p = 0; p < 4; p++)
        quad_queue[p].push_back(random_quad(2'(p), p));
    wait_cycles(30);
    load(first, fresh_address());
    load(second, fresh_address());
    for (int i = 0; i < 20; i++)
      for (int p = 0; p < 4; p++)
        quad_queue[p].push_back(random_quad(2'(p), p));
    address = store_raw(first);
    store_resolve(second);
    store_resolve(other);
    store_resolve(other + 2'd1);
    load(other, address);
    for (int i = 0; i < 20; i++)
      for (int p = 0; p < 4; p++)
        quad_queue[p].push_back(random_quad(2'(p), p));
    check_tiles(raw_check ? (4'b0001 << first) | (4'b0001 << other) : 4'b0001 << other);
  endtask

  task automatic run_backpressure();
    u_memory.r_delay_min = 0;
    u_memory.r_delay_max = 0;
    u_memory.interleave_r = 1'b1;
    staged_traffic(2'd0, 2'd1, 1'b1);

    u_memory.aw_ready_percent = 40;
    u_memory.w_ready_percent = 55;
    u_memory.ar_ready_percent = 35;
    u_memory.r_valid_percent = 50;
    u_memory.b_delay_min = 0;
    u_memory.b_delay_max = 40;
    u_memory.r_delay_max = 30;
    staged_traffic(2'd3, 2'd2, 1'b0);
    wait_idle();
    u_memory.aw_ready_percent = 100;
    u_memory.ar_ready_percent = 100;
    u_memory.r_valid_percent = 100;
    u_memory.b_delay_max = 8;
    u_memory.r_delay_max = 4;
    address_pileup();
    check_registers();
  endtask

  // A first store takes the write address register while axi_awready is
  // held low, and stores of other slots start behind it, so that they all
  // request the next address at once. Every slot has the last pick in turn,
  // against every set of others, and W stalls in every second round.
  task automatic address_pileup();
    int round;
    round = 0;
    for (int first = 0; first < 4; first++)
      for (int others = 1; others < 8; others++) begin
        u_memory.w_ready_percent = round % 2 == 0 ? 100 : 45;
        u_memory.aw_hold = 60;
        store_resolve(2'(first));
        for (int k = 1; k < 4; k++)
          if (others[k - 1])
            store_resolve(2'(first + k));
        wait_sent();
        wait_axi();
        round++;
      end
    u_memory.w_ready_percent = 100;
  endtask

  // Memory cases O1 to O6 of the model checking page, section Testbench
  // cases. Each starts with 0x5A bytes at A and B and slots 0 and 1 cleared
  // to different depths, and the memory applies every write at its response.
  localparam bit [39:0] CASE_A = 40'h00_0010_0000;
  localparam bit [39:0] CASE_B = 40'h00_0020_0000;
  localparam bit [63:0] DEPTH_MASK = 64'h0000_0000_FFFF_FF00;

  task automatic case_start(bit [1:0] slots);
    wait_idle();
    u_memory.b_delay_min = 2;
    u_memory.b_delay_max = 8;
    u_memory.r_delay_min = 0;
    u_memory.r_delay_max = 0;
    u_memory.first_read_id = -1;
    fill_memory(CASE_A, 8192, 8'h5A);
    fill_memory(CASE_B, 8192, 8'h5A);
    if (slots[0])
      cmd_queue.push_back(64'hFFFFFF00);
    if (slots[1])
      cmd_queue.push_back(64'h12345608);
    wait_sent();
  endtask

  task automatic read_back(bit [1:0] slots);
    for (int s = 0; s < 2; s++)
      if (slots[s])
        void'(store_raw(2'(s)));
    wait_sent();
    wait_axi();
  endtask

  task automatic memory_cases();
    quad_t quads [$];
    int edges [$];
    bit [63:0] words [$];
    int word_edges [$];
    bit [29:0] pattern;
    bit [39:0] address;

    // O1: a load after a raw store of the same range, into the other slot
    // and into the same one, while W stalls after the first beat
    case_start(2'b11);
    u_memory.w_hold_after_beat = 200;
    cmd_queue.push_back(64'h10000003);
    cmd_queue.push_back(64'h10000009);
    wait_sent();
    wait_axi();
    expect_tile("O1 (a)", 2'd1, DEPTH_MASK, 64'hFFFFFF00);
    case_start(2'b01);
    u_memory.w_hold_after_beat = 200;
    cmd_queue.push_back(64'h10000003);
    cmd_queue.push_back(64'h10000001);
    wait_sent();
    wait_axi();
    expect_tile("O1 (b)", 2'd0, DEPTH_MASK, 64'hFFFFFF00);
    read_back(2'b11);

    // O2: the load of slot 1 waits behind a slot 1 quad that waits behind a
    // slot 0 quad on port 0, while the memory favours ID 1 and holds data
    case_start(2'b11);
    u_memory.first_read_id = 1;
    u_memory.r_delay_min = 60;
    u_memory.r_delay_max = 60;
    quads = '{random_quad(2'd0, 0), random_quad(2'd1, 0)};
    edges = '{1, 2};
    words = '{64'h10000001, 64'h20000009};
    word_edges = '{0, 3};
    play(0, quads, edges, words, word_edges);
    wait_sent();
    wait_axi();
    expect_tile("O2", 2'd1, '1, {8{8'h5A}});
    read_back(2'b11);

    // O3: a store after a load of the same slot
    case_start(2'b11);
    cmd_queue.push_back(64'h10000001);
    cmd_queue.push_back(64'h20000003);
    wait_sent();
    wait_axi();
    expect_memory("O3", CASE_B, 8192, '1, {8{8'h5A}});
    check_memory(CASE_B, 8192);

    // O4: a store of slot 1 over the range that slot 0 still loads, with
    // read data held and writes answered at once
    case_start(2'b11);
    u_memory.b_delay_min = 0;
    u_memory.b_delay_max = 0;
    u_memory.r_delay_min = 200;
    u_memory.r_delay_max = 200;
    cmd_queue.push_back(64'h10000001);
    cmd_queue.push_back(64'h1000000B);
    wait_sent();
    wait_axi();
    expect_tile("O4", 2'd0, '1, {8{8'h5A}});
    expect_memory("O4", CASE_A, 8192, DEPTH_MASK, 64'h12345600);
    check_memory(CASE_A, 8192);
    read_back(2'b01);

    // O5 and O6: raw stores of both slots to one range, the second time with
    // W stalled after the first beat. One write ID orders their responses,
    // so the memory holds the responses back instead of reordering them.
    for (int round = 0; round < 2; round++) begin
      case_start(2'b11);
      u_memory.b_delay_min = 20;
      u_memory.b_delay_max = 90;
      if (round == 1)
        u_memory.w_hold_after_beat = 300;
      for (int i = 0; i < 4; i++)
        cmd_queue.push_back(64'hFFFFFF00);
      cmd_queue.push_back(64'h10000003);
      cmd_queue.push_back(64'h1000000B);
      wait_sent();
      wait_axi();
      expect_memory("O5", CASE_A, 8192, DEPTH_MASK, 64'h12345600);
      check_memory(CASE_A, 8192);
    end

    // A resolve store into the last KiB of an earlier raw store's range,
    // which the raw store reaches only with its last bursts. The raw store
    // of each slot takes a random range and then its complement, so that
    // every address bit of the range is 1 in one round and 0 in the other.
    wait_idle();
    for (int s = 0; s < 4; s++) begin
      pattern = 30'($urandom());
      for (int round = 0; round < 2; round++) begin
        address = {round == 0 ? pattern : ~pattern, 10'd0};
        cmd_queue.push_back(cmd_memory(OP_STORE_RAW, 2'(s), address));
        cmd_queue.push_back(cmd_memory(OP_STORE_RESOLVE, 2'(s + 1), address + 40'h1C00));
        wait_sent();
        wait_axi();
        check_memory(address, 8192);
      end
    end
    u_memory.b_delay_min = 2;
    u_memory.b_delay_max = 8;
    u_memory.r_delay_min = 4;
    u_memory.r_delay_max = 4;
  endtask

  // Stores and loads ordered through a memory that applies writes at B
  task automatic run_ordering();
    int requests;
    bit [39:0] address;
    bit [39:0] second;
    bit [31:0] value;
    quad_t q;

    u_memory.commit_at_b = 1'b1;
    u_memory.b_delay_min = 60;
    u_memory.b_delay_max = 160;
    clear_all();
    for (int i = 0; i < 60; i++)
      quad_queue[0].push_back(random_quad(2'd0, 0));
    address = store_raw(2'd0);
    load(2'd0, address);
    load(2'd1, address);
    for (int i = 0; i < 30; i++)
      quad_queue[1].push_back(random_quad(2'd1, 1));
    second = store_raw(2'd1);
    load(2'd2, second);
    wait_sent();
    check_tiles(4'b0100);
    u_memory.b_delay_min = 2;
    u_memory.b_delay_max = 8;

    // commands and quads of one slot accepted in one cycle
    for (int round = 0; round < 12; round++) begin
      wait_sent();
      wait_axi();
      wait_cycles(2);
      while (!(cmd_ready === 1'b1 && quad_ready[0] === 1'b1))
        @(posedge core_clk);
      q = random_quad(2'd0, 0);
      quad_queue[0].push_back(q);
      case (round % 4)
        0: cmd_queue.push_back(cmd_set_stencil(2'd0, random_stencil()));
        1: cmd_queue.push_back(cmd_clear(2'd0, 24'($urandom()), 8'($urandom())));
        2: store_resolve(2'd0);
        default: cmd_queue.push_back(cmd_set_clear_color(2'd0, $urandom()));
      endcase
      for (int i = 0; i < 6; i++)
        quad_queue[0].push_back(random_quad(2'd0, 0));
    end
    wait_sent();
    if (same_cycle_commands == 0)
      fail($sformatf("only %0d commands met a quad of their slot in one cycle", same_cycle_commands));
    check_tiles(4'b0001);

    // STATUS while a store waits for its write responses and while a load
    // waits for its data
    wait_idle();
    u_memory.b_delay_min = 200;
    u_memory.b_delay_max = 200;
    u_memory.w_beats = 0;
    store_resolve(2'd1);
    while (u_memory.w_beats < 64)
      @(posedge core_clk);
    wait_cycles(4);
    expect_status(32'hFFFF_FFFF, 32'h0000_0030, "while a store waits for write responses");
    wait_axi();
    u_memory.b_delay_min = 2;
    u_memory.b_delay_max = 8;
    u_memory.r_delay_min = 200;
    u_memory.r_delay_max = 200;
    requests = u_memory.ar_count;
    load(2'd2, fresh_address());
    while (u_memory.ar_count == requests)
      @(posedge core_clk);
    wait_cycles(4);
    expect_status(32'hFFFF_FFFF, 32'h0000_0034, "while a load of slot 2 waits for data");
    wait_axi();
    u_memory.r_delay_min = 4;
    u_memory.r_delay_max = 4;
    memory_cases();

    // reserved opcodes and error responses in ERROR_LOG
    wait_idle();
    cmd_queue.push_back(cmd_reserved(3'd6, 2'd0));
    cmd_queue.push_back(cmd_reserved(3'd7, 2'd2));
    cmd_queue.push_back(cmd_reserved(3'd6, 2'd3));
    check_error_log();
    ring_access(1'b1, REG_ERROR_CLEAR, $urandom(), 1'b0, value);
    model.clear_errors();
    ring_expect(REG_ERROR_LOG, 32'd0);
    ring_expect(REG_ERROR_CLEAR, 32'd0);

    next_store_error = RESP_SLVERR;
    error_count = 2;
    store_resolve(2'd1);
    wait_sent();
    wait_axi();
    next_load_error = RESP_DECERR;
    error_count = 3;
    load(2'd2, fresh_address());
    check_tiles(4'b0000);
    check_error_log();
    ring_access(1'b1, REG_ERROR_CLEAR, 32'd0, 1'b0, value);
    model.clear_errors();
    next_load_error = RESP_SLVERR;
    error_count = 1;
    load(2'd3, fresh_address());
    next_store_error = RESP_DECERR;
    store_resolve(2'd3);
    check_tiles(4'b1000);
    check_error_log();
    ring_access(1'b1, REG_ERROR_CLEAR, 32'd0, 1'b0, value);
    model.clear_errors();
    for (int i = 0; i < 260; i++)
      cmd_queue.push_back(cmd_reserved(3'd6 + 3'(i % 2), 2'(i)));
    check_error_log();

    // register map
    ring_access(1'b1, REG_ID, 32'd0, 1'b1, value);
    ring_access(1'b1, REG_STATUS, 32'd0, 1'b1, value);
    ring_access(1'b1, REG_QUAD_COUNT, 32'd0, 1'b1, value);
    ring_access(1'b1, REG_COMMAND_COUNT, 32'd0, 1'b1, value);
    ring_access(1'b1, REG_ERROR_LOG, 32'd0, 1'b1, value);
    ring_access(1'b0, 6'h07, 32'd0, 1'b1, value);
    ring_access(1'b1, 6'h3F, 32'd0, 1'b1, value);
    ring_access(1'b0, 6'h20 + 6'($urandom_range(31)), 32'd0, 1'b1, value);
    ring_pair_expect(REG_ID, ID_VALUE, REG_ERROR_LOG, model.error_log());
    check_registers();
  endtask

  task automatic run_shift();
    // shift with random scan data while the functional inputs idle
    test_clock_on = 1'b1;
    @(posedge core_clk);
    u_memory.armed = 1'b0;
    u_ring.armed = 1'b0;
    armed = 1'b0;
    ready_checks = 1'b0;
    shifting = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    // ready check from the first test_clk rise
    fork
      begin
        @(posedge test_clk);
        test_clocked = 1'b1;
      end
    join_none
    $display("FIGURE shift_start_ns %0.1f", $realtime);
    repeat (300) begin
      @(negedge test_clk);
      scan_in = 12'($urandom());
    end
    scan_en = 1'b0;
    @(negedge test_clk);
    #0.3;
    core_rst_n = 1'b0;
    repeat (6) @(negedge test_clk);
    #0.3;
    core_rst_n = 1'b1;
    repeat (8) @(negedge test_clk);
    $display("FIGURE shift_end_ns %0.1f", $realtime);

    // back to function
    shifting = 1'b1;
    test_clocked = 1'b0;
    test_mode = 1'b0;
    test_clock_on = 1'b0;
    ready_checks = 1'b0;
    wait_cycles(4);
    shifting = 1'b0;
    reset_block(10);
    clear_all();
    for (int i = 0; i < 60; i++)
      for (int p = 0; p < 4; p++)
        quad_queue[p].push_back(random_quad(2'(p), p));
    void'(store_raw(2'd0));
    load(2'd3, fresh_address());
    check_tiles(4'b1000);
    check_registers();
  endtask

  // Random mix of commands and quads on every slot
  task automatic run_random();
    bit [39:0] written [$];
    bit [39:0] address;
    bit [31:0] value;
    longint unsigned count_start;
    bit error;
    bit dropped;
    int steps;

    if (seed % 2 == 0) begin
      u_memory.aw_ready_percent = 70;
      u_memory.w_ready_percent = 70;
      u_memory.ar_ready_percent = 60;
      u_memory.r_valid_percent = 75;
      u_memory.b_delay_max = 20;
      u_memory.r_delay_max = 20;
      u_memory.interleave_r = 1'b1;
      quad_gap_percent = 20;
      cmd_gap_percent = 30;
    end
    clear_all();
    steps = 50;
    for (int step = 0; step < steps; step++) begin
      case ($urandom_range(15))
        0, 1: clear(2'($urandom()));
        2: cmd_queue.push_back(cmd_set_stencil(2'($urandom()), random_stencil()));
        3: cmd_queue.push_back(cmd_set_clear_color(2'($urandom()), $urandom()));
        4: written.push_back(store_raw(2'($urandom())));
        5: store_resolve(2'($urandom()));
        6: begin
          if (written.size() > 0 && chance(70))
            address = written[$urandom_range(written.size() - 1)];
          else
            address = fresh_address();
          load(2'($urandom()), address);
        end
        7: begin
          count_start = model.quad_count;
          u_ring.access(1'b0, REG_QUAD_COUNT, 32'd0, error, value, dropped);
          if (error || dropped || longint'(value) < count_start || longint'(value) > model.quad_count)
            fail($sformatf("QUAD_COUNT 0x%08h outside %0d to %0d", value, count_start, model.quad_count));
        end
        default: begin
          for (int i = 0; i < 20; i++)
            for (int p = 0; p < 4; p++)
              if (chance(70))
                quad_queue[p].push_back(random_quad(2'($urandom()), p));
        end
      endcase
      if (chance(30))
        wait_cycles($urandom_range(60));
    end
    wait_sent();
    check_tiles(4'b0001 << (seed % 4));
    check_tiles(4'b0000);
    check_registers();
  endtask

  // Main sequence
  initial begin
    #0.01;
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_period);
    #1.2;
    reset_block(8);
    case (test_name)
      "fill": run_stream(1'b0);
      "workload": run_stream(1'b1);
      "resolve": run_resolve();
      "same_sample": run_same_sample();
      "stencil": run_stencil();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "backpressure": run_backpressure();
      "ordering": run_ordering();
      "shift": run_shift();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("FIGURE cycles %0d", cycle);
    finish();
  end

endmodule

// Shift simulation of the twelve scan chains on the igloo_tbm netlist
`timescale 1ns/1ps

`define LOCKUP_CLOCK(group, chain) group.scan_lockup_``chain.CLK

module igloo_tbm_shift_tb;

  localparam int CHAINS = 12;
  localparam int MAX_CYCLES = 8192;
  localparam int HEADER_BITS = 8;
  localparam int WALK_GAPS = 8;
  localparam int WALK_BITS = (WALK_GAPS * (WALK_GAPS + 3)) / 2;

  // Tester timing in ns; the strobe comes from the shift constraints as +strobe_ns
  localparam real PERIOD = 5.0;
  localparam real DRIVE_DELAY = 2.5;
  localparam real FIRST_EDGE = 10.0;

  real strobe_delay;

  logic        test_clk = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [11:0] scan_in = 12'd0;
  logic [11:0] scan_out;

  // Functional pins are held as a tester holds them in shift, with both
  // resets inactive.
  logic [7:0]  ring_out;
  logic [39:0] axi_awaddr;
  logic [39:0] axi_araddr;
  logic [127:0] axi_wdata;
  logic [7:0]  axi_awlen;
  logic [7:0]  axi_arlen;
  logic [1:0]  axi_arid;
  logic [3:0]  quad_ready;
  logic        cmd_ready;
  logic        axi_awvalid;
  logic        axi_wvalid;
  logic        axi_wlast;
  logic        axi_bready;
  logic        axi_arvalid;
  logic        axi_rready;

  igloo_tbm dut (
    .core_clk    (1'b0),
    .ring_clk    (1'b0),
    .test_clk    (test_clk),
    .core_rst_n  (1'b1),
    .ring_rst_n  (1'b1),
    .quad0_valid (1'b0),
    .quad0_ready (quad_ready[0]),
    .quad0_data  (280'd0),
    .quad1_valid (1'b0),
    .quad1_ready (quad_ready[1]),
    .quad1_data  (280'd0),
    .quad2_valid (1'b0),
    .quad2_ready (quad_ready[2]),
    .quad2_data  (280'd0),
    .quad3_valid (1'b0),
    .quad3_ready (quad_ready[3]),
    .quad3_data  (280'd0),
    .cmd_valid   (1'b0),
    .cmd_ready   (cmd_ready),
    .cmd_data    (64'd0),
    .ring_in     (8'd0),
    .ring_out    (ring_out),
    .axi_awvalid (axi_awvalid),
    .axi_awready (1'b0),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (1'b0),
    .axi_wdata   (axi_wdata),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (1'b0),
    .axi_bready  (axi_bready),
    .axi_bresp   (2'd0),
    .axi_arvalid (axi_arvalid),
    .axi_arready (1'b0),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_rvalid  (1'b0),
    .axi_rready  (axi_rready),
    .axi_rid     (2'd0),
    .axi_rdata   (128'd0),
    .axi_rresp   (2'd0),
    .axi_rlast   (1'b0),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // chain lengths in flops, from the chain order files
  int chain_flops [CHAINS];
  int longest = 0;
  int pattern_bits;
  int cycles;

  task automatic read_settings();
    for (int k = 0; k < CHAINS; k++) begin
      int flops;
      if (!$value$plusargs($sformatf("chain%0d=%%d", k), flops) || flops < 1) begin
        $display("ERROR no length for chain %0d", k);
        $finish;
      end
      chain_flops[k] = flops;
      longest = flops > longest ? flops : longest;
    end
    if (!$value$plusargs("pattern_bits=%d", pattern_bits))
      pattern_bits = 256;
    if (!$value$plusargs("strobe_ns=%f", strobe_delay) || strobe_delay <= 0.0) begin
      $display("ERROR no strobe given (+strobe_ns)");
      $finish;
    end
    cycles = HEADER_BITS + WALK_BITS + pattern_bits + longest;
    if (cycles > MAX_CYCLES) begin
      $display("ERROR %0d cycles exceed the testbench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
  endtask

  // Pattern of chain k: a header that carries k, a walking one with gaps of
  // 1 to WALK_GAPS zeros, then 0011 repeated, started at phase k. The header
  // and the phase tell a chain from its neighbours if two are crossed.
  function automatic bit pattern(input int k, input int m);
    int walk_start;
    int position;
    walk_start = HEADER_BITS;
    if (m < HEADER_BITS) begin
      case (m)
        0, 1:       return 1'b1;
        2, 7:       return 1'b0;
        default:    return k[6 - m];
      endcase
    end
    if (m < walk_start + WALK_BITS) begin
      position = m - walk_start;
      for (int gap = 1; gap <= WALK_GAPS; gap++) begin
        if (position == 0)
          return 1'b1;
        if (position <= gap)
          return 1'b0;
        position -= gap + 1;
      end
      return 1'b0;
    end
    return ((m - walk_start - WALK_BITS + k) % 4) >= 2;
  endfunction

  // test clock, scan_in driven DRIVE_DELAY after each edge for the next one
  logic [MAX_CYCLES-1:0] sent [CHAINS];
  logic [MAX_CYCLES-1:0] seen [CHAINS];
  bit   done = 1'b0;

  task automatic shift();
    #(FIRST_EDGE - DRIVE_DELAY);
    for (int m = 0; m < cycles; m++) begin
      for (int k = 0; k < CHAINS; k++) begin
        sent[k][m] = pattern(k, m);
        scan_in[k] = sent[k][m];
      end
      if (m % 500 == 0) begin
        $display("PROGRESS edge %0d of %0d", m, cycles);
        $fflush();
      end
      #(DRIVE_DELAY);
      test_clk = 1'b1;
      #(PERIOD / 2);
      test_clk = 1'b0;
    end
  endtask

  // strobe of edge e, strobe_delay after it
  task automatic strobe();
    #(FIRST_EDGE + strobe_delay);
    for (int e = 0; e < cycles; e++) begin
      for (int k = 0; k < CHAINS; k++)
        seen[k][e] = scan_out[k];
      #(PERIOD);
    end
  endtask

  // Arrival of each group's shift clock at the lockup latch of chain 0. The
  // clocks start low, so rise j of a group comes from test_clk edge j.
  localparam int TIMED_EDGE = 20;

  int      group_rises [5];
  realtime group_arrival [5];
  string   group_name [5];

  initial begin
    group_name = '{"u_slice0", "u_slice1", "u_slice2", "u_slice3", "top"};
    for (int group = 0; group < 5; group++) begin
      group_rises[group] = 0;
      group_arrival[group] = -1.0;
    end
  end

  task automatic count_rise(input int group);
    if (group_rises[group] == TIMED_EDGE)
      group_arrival[group] = $realtime - (FIRST_EDGE + TIMED_EDGE * PERIOD);
    group_rises[group]++;
  endtask

  always @(posedge `LOCKUP_CLOCK(dut.u_slice0, 0)) count_rise(0);
  always @(posedge `LOCKUP_CLOCK(dut.u_slice1, 0)) count_rise(1);
  always @(posedge `LOCKUP_CLOCK(dut.u_slice2, 0)) count_rise(2);
  always @(posedge `LOCKUP_CLOCK(dut.u_slice3, 0)) count_rise(3);
  always @(posedge `LOCKUP_CLOCK(dut, 0)) count_rise(4);

  // Time of every scan_out change to a known value after the test_clk edge
  // that launched it. The top's lockup latches open when the top's clock
  // falls, so a change belongs to the edge of that clock's latest rise.
  realtime change_earliest = 1.0e9;
  realtime change_latest = -1.0;
  realtime chain_earliest [CHAINS];
  realtime chain_latest [CHAINS];
  logic [11:0] last_out = 'x;

  initial
    for (int k = 0; k < CHAINS; k++) begin
      chain_earliest[k] = 1.0e9;
      chain_latest[k] = -1.0;
    end

  always @(scan_out) begin
    realtime delay;
    if (group_rises[4] > TIMED_EDGE && !done) begin
      delay = $realtime - (FIRST_EDGE + (group_rises[4] - 1) * PERIOD);
      for (int k = 0; k < CHAINS; k++)
        if (scan_out[k] !== last_out[k] && (scan_out[k] === 1'b0 || scan_out[k] === 1'b1)) begin
          chain_earliest[k] = delay < chain_earliest[k] ? delay : chain_earliest[k];
          chain_latest[k] = delay > chain_latest[k] ? delay : chain_latest[k];
          change_earliest = delay < change_earliest ? delay : change_earliest;
          change_latest = delay > change_latest ? delay : change_latest;
        end
    end
    last_out = scan_out;
  end

  // The bit strobed after edge e must be the bit captured at edge
  // e - N + 1, inverted once per flop. The measured latency is the
  // smallest shift at which the whole stream matches, with either parity.
  function automatic bit stream_matches(input int k, input int latency, input bit parity);
    for (int e = latency - 1; e < cycles; e++)
      if (seen[k][e] !== (sent[k][e - latency + 1] ^ parity))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string latency_text(input int latency);
    if (latency < 0)
      return "no match";
    return $sformatf("%0d", latency);
  endfunction

  function automatic string parity_text(input int parity);
    if (parity < 0)
      return "-";
    return parity == 1 ? "inverted" : "true";
  endfunction

  function automatic string change_text(input int k);
    if (chain_latest[k] < 0.0)
      return "none";
    return $sformatf("%.4f to %.4f", chain_earliest[k], chain_latest[k]);
  endfunction

  int chain_misses = 0;
  int timing_misses = 0;

  initial begin
`ifdef SHIFT_SIM_SDF
    $sdf_annotate(`SHIFT_SIM_SDF, dut);
`endif
    read_settings();
    for (int k = 0; k < CHAINS; k++) begin
      sent[k] = '0;
      seen[k] = 'x;
    end
    fork
      shift();
      strobe();
    join
    done = 1'b1;

    $display("CHAIN chain | flops from chain order | measured latency | inversion | unknown strobes | wrong bits | scan_out change (ns) | result");
    for (int k = 0; k < CHAINS; k++) begin
      int measured;
      int parity;
      int unknown;
      int wrong;
      bit expected_parity;
      measured = -1;
      parity = -1;
      for (int latency = 1; latency <= cycles - HEADER_BITS - WALK_BITS && measured < 0; latency++)
        for (int p = 0; p < 2 && measured < 0; p++)
          if (stream_matches(k, latency, p[0])) begin
            measured = latency;
            parity = p;
          end
      expected_parity = chain_flops[k] % 2;
      unknown = 0;
      wrong = 0;
      for (int e = chain_flops[k] - 1; e < cycles; e++) begin
        if (seen[k][e] !== 1'b0 && seen[k][e] !== 1'b1)
          unknown++;
        else if (seen[k][e] !== (sent[k][e - chain_flops[k] + 1] ^ expected_parity))
          wrong++;
      end
      if (measured != chain_flops[k] || parity != expected_parity || unknown != 0 || wrong != 0) begin
        chain_misses++;
        $display("CHAIN %0d | %0d | %s | %s | %0d | %0d | %s | FAIL", k, chain_flops[k],
                 latency_text(measured), parity_text(parity), unknown, wrong, change_text(k));
      end else begin
        $display("CHAIN %0d | %0d | %0d | %s | 0 | 0 | %s | pass", k, chain_flops[k], measured,
                 parity_text(parity), change_text(k));
      end
    end

    for (int group = 0; group < 5; group++)
      if (group_arrival[group] >= 0.0)
        $display("TIMING %s shift clock at the chain 0 lockup latch | %.4f ns after test_clk, %0d rises",
                 group_name[group], group_arrival[group], group_rises[group]);
      else
        $display("TIMING %s shift clock at the chain 0 lockup latch | not timed, %0d rises",
                 group_name[group], group_rises[group]);

    // The strobe must fall after the latest change that its edge launches
    // and before the earliest change of the next edge.
    if (change_latest < 0.0) begin
      timing_misses++;
      $display("TIMING scan_out changes | none seen | FAIL");
    end else if (strobe_delay <= change_latest || strobe_delay >= change_earliest + PERIOD) begin
      timing_misses++;
      $display("TIMING scan_out changes | %.4f to %.4f ns after the launching test_clk edge, strobe at %.3f ns outside | FAIL",
               change_earliest, change_latest, strobe_delay);
    end else begin
      $display("TIMING scan_out changes | %.4f to %.4f ns after the launching test_clk edge, strobe at %.3f ns inside | pass",
               change_earliest, change_latest, strobe_delay);
    end
    $display("RESULT cycles %0d chain_misses %0d timing_misses %0d", cycles, chain_misses, timing_misses);
    $finish;
  end

endmodule

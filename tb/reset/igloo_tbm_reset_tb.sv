// Four-state reset simulation of igloo_tbm
`timescale 1ns/1ps

module igloo_tbm_reset_tb;

  localparam int CONTROLS = 13;
  localparam int DATA = 6;
  localparam int REPORTED_MISSES = 20;

  // clocks; test_clk is never driven in func
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic test_clk;

  always #0.4545 core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #2.0 ring_clk = ~ring_clk;
  end

  // Every input starts unknown, test_mode and scan_en aside
  logic         core_rst_n;
  logic         ring_rst_n;
  logic         quad0_valid;
  logic         quad1_valid;
  logic         quad2_valid;
  logic         quad3_valid;
  logic [279:0] quad0_data;
  logic [279:0] quad1_data;
  logic [279:0] quad2_data;
  logic [279:0] quad3_data;
  logic         cmd_valid;
  logic [63:0]  cmd_data;
  logic [7:0]   ring_in;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [1:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in;

  logic         quad0_ready;
  logic         quad1_ready;
  logic         quad2_ready;
  logic         quad3_ready;
  logic         cmd_ready;
  logic [7:0]   ring_out;
  logic         axi_awvalid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid;
  logic [127:0] axi_wdata;
  logic         axi_wlast;
  logic         axi_bready;
  logic         axi_arvalid;
  logic [1:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rready;
  logic [11:0]  scan_out;

  igloo_tbm dut (
    .core_clk    (core_clk),
    .ring_clk    (ring_clk),
    .test_clk    (test_clk),
    .core_rst_n  (core_rst_n),
    .ring_rst_n  (ring_rst_n),
    .quad0_valid (quad0_valid),
    .quad0_ready (quad0_ready),
    .quad0_data  (quad0_data),
    .quad1_valid (quad1_valid),
    .quad1_ready (quad1_ready),
    .quad1_data  (quad1_data),
    .quad2_valid (quad2_valid),
    .quad2_ready (quad2_ready),
    .quad2_data  (quad2_data),
    .quad3_valid (quad3_valid),
    .quad3_ready (quad3_ready),
    .quad3_data  (quad3_data),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // control outputs, one entry each
  string       control_name [CONTROLS];
  int          control_width [CONTROLS];
  int          control_misses [CONTROLS];
  realtime     control_known_since [CONTROLS];
  logic [7:0]  control_after_reset [CONTROLS];

  initial begin
    control_name = '{"quad0_ready", "quad1_ready", "quad2_ready", "quad3_ready", "cmd_ready",
                     "ring_out", "axi_awvalid", "axi_wvalid", "axi_bready", "axi_arvalid",
                     "axi_rready", "axi_awlen", "axi_arlen"};
    control_width = '{1, 1, 1, 1, 1, 8, 1, 1, 1, 1, 1, 8, 8};
  end

  function automatic logic [7:0] control_value(input int index);
    case (index)
      0:  return {7'd0, quad0_ready};
      1:  return {7'd0, quad1_ready};
      2:  return {7'd0, quad2_ready};
      3:  return {7'd0, quad3_ready};
      4:  return {7'd0, cmd_ready};
      5:  return ring_out;
      6:  return {7'd0, axi_awvalid};
      7:  return {7'd0, axi_wvalid};
      8:  return {7'd0, axi_bready};
      9:  return {7'd0, axi_arvalid};
      10: return {7'd0, axi_rready};
      11: return axi_awlen;
      12: return axi_arlen;
      default: return 8'hxx;
    endcase
  endfunction

  // AXI payload, which a valid qualifies, and the scan outputs are reported only
  string data_name [DATA];
  int    data_width [DATA];

  initial begin
    data_name = '{"axi_awaddr", "axi_wdata", "axi_wlast", "axi_araddr", "axi_arid", "scan_out"};
    data_width = '{40, 128, 1, 40, 2, 12};
  end

  function automatic logic [127:0] data_value(input int index);
    case (index)
      0: return {88'd0, axi_awaddr};
      1: return axi_wdata;
      2: return {127'd0, axi_wlast};
      3: return {88'd0, axi_araddr};
      4: return {126'd0, axi_arid};
      default: return {116'd0, scan_out};
    endcase
  endfunction

  function automatic string data_class(input int index);
    return index == DATA - 1 ? "test, not checked" : "payload, not checked";
  endfunction

  function automatic int unknown_bits(input logic [127:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 128; i++)
      if (value[i] !== 1'b0 && value[i] !== 1'b1)
        count++;
    return count;
  endfunction

  int misses = 0;
  int reported = 0;
  bit watching = 1'b0;
  bit checking = 1'b0;
  string phase = "power-up";

  task automatic miss(input string text);
    misses++;
    if (reported < REPORTED_MISSES)
      $display("MISS %.3f ns, %s: %s", $realtime, phase, text);
    reported++;
  endtask

  // Outputs are watched from the first reset pin on, and an unknown value
  // counts once checking has started.
  task automatic sample_controls();
    logic [7:0] value;
    for (int index = 0; index < CONTROLS; index++) begin
      value = control_value(index);
      if (unknown_bits({120'd0, value}) != 0) begin
        control_known_since[index] = -1.0;
        if (checking) begin
          control_misses[index]++;
          miss($sformatf("%s is %s", control_name[index], bits(value, control_width[index])));
        end
      end else if (control_known_since[index] < 0.0) begin
        control_known_since[index] = $realtime;
      end
    end
  endtask

  // both clocks sample, between their edges
  always @(negedge core_clk)
    if (watching)
      sample_controls();

  always @(negedge ring_clk)
    if (watching)
      sample_controls();

  // The AXI valids and readies and ring_out follow the pins at once.
  task automatic expect_link_idle(input bit core, input bit ring);
    #0.001;
    if (core && {axi_awvalid, axi_wvalid, axi_bready, axi_arvalid, axi_rready} !== 5'b0)
      miss($sformatf("AXI valid and ready outputs %b at the core reset pin, not 0",
                     {axi_awvalid, axi_wvalid, axi_bready, axi_arvalid, axi_rready}));
    if (ring && ring_out !== 8'h00)
      miss($sformatf("ring_out %b at the ring reset pin, not 0", ring_out));
  endtask

  // The readies must be low from the third core_clk edge after the pin falls.
  task automatic expect_readies_low();
    repeat (3) @(posedge core_clk);
    #0.1;
    if ({quad3_ready, quad2_ready, quad1_ready, quad0_ready, cmd_ready} !== 5'b0)
      miss($sformatf("quad and command readies %b at the third edge of the core reset, not 0",
                     {quad3_ready, quad2_ready, quad1_ready, quad0_ready, cmd_ready}));
  endtask

  // Senders and the L2 go idle with the reset; data stays unknown.
  task automatic senders_idle();
    {quad3_valid, quad2_valid, quad1_valid, quad0_valid} = 4'b0;
    cmd_valid = 1'b0;
    axi_bvalid = 1'b0;
    axi_rvalid = 1'b0;
  endtask

  initial begin
    for (int index = 0; index < CONTROLS; index++)
      control_known_since[index] = -1.0;

    // power-up, both resets together
    #10.1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in = 8'h00;
    senders_idle();
    watching = 1'b1;
    fork
      expect_link_idle(1'b1, 1'b1);
      expect_readies_low();
    join

    // Checking starts once the logic behind the ports has had its reset
    // edges, because the readies come from flops with a synchronous reset.
    repeat (8) @(posedge core_clk);
    repeat (2) @(posedge ring_clk);
    checking = 1'b1;

    #40.0;
    @(negedge core_clk);
    #0.2;
    phase = "after release";
    core_rst_n = 1'b1;
    {axi_awready, axi_wready, axi_arready} = 3'b111;
    #2.3;
    ring_rst_n = 1'b1;
    repeat (64) @(posedge core_clk);
    #0.2;
    for (int index = 0; index < CONTROLS; index++)
      control_after_reset[index] = control_value(index);

    // core reset alone, ring running
    phase = "core reset alone";
    #0.3;
    core_rst_n = 1'b0;
    fork
      expect_link_idle(1'b1, 1'b0);
      expect_readies_low();
    join
    repeat (20) @(posedge core_clk);
    #0.4;
    core_rst_n = 1'b1;
    repeat (32) @(posedge core_clk);

    // ring reset alone, core running
    phase = "ring reset alone";
    #1.7;
    ring_rst_n = 1'b0;
    expect_link_idle(1'b0, 1'b1);
    repeat (6) @(posedge ring_clk);
    #0.9;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    checking = 1'b0;
    watching = 1'b0;

    // report
    $display("OUTPUT port | class | value 64 cycles after release | known since (ns) | unknown samples");
    for (int index = 0; index < CONTROLS; index++)
      $display("OUTPUT %s | control | %0d'b%s | %.3f | %0d", control_name[index], control_width[index],
               bits(control_after_reset[index], control_width[index]),
               control_known_since[index], control_misses[index]);
    for (int index = 0; index < DATA; index++)
      $display("OUTPUT %s | %s | %0d of %0d bits unknown | - | -", data_name[index],
               data_class(index), unknown_bits(data_value(index)), data_width[index]);
    if (reported > REPORTED_MISSES)
      $display("MISS and %0d more", reported - REPORTED_MISSES);
    $display("RESULT misses %0d", misses);
    $finish;
  end

  function automatic string bits(input logic [7:0] value, input int width);
    string text;
    text = "";
    for (int i = width - 1; i >= 0; i--)
      text = {text, (value[i] === 1'b1) ? "1" : (value[i] === 1'b0) ? "0" : (value[i] === 1'bz) ? "z" : "x"};
    return text;
  endfunction

endmodule

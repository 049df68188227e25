// Igloo-TBM top level: four slices with the quad ports, the tile command
// port, load and store staging, the AXI4 master and the control ring head.
module igloo_tbm (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         test_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  input  logic         quad0_valid,
  output logic         quad0_ready,
  input  logic [279:0] quad0_data,
  input  logic         quad1_valid,
  output logic         quad1_ready,
  input  logic [279:0] quad1_data,
  input  logic         quad2_valid,
  output logic         quad2_ready,
  input  logic [279:0] quad2_data,
  input  logic         quad3_valid,
  output logic         quad3_ready,
  input  logic [279:0] quad3_data,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,

  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [127:0] axi_wdata,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [1:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [1:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  logic                top_clk;
  logic                top_ring_clk;
  logic [3:0]          slice_clk;

  logic                core_rst_async_n;
  logic                core_rst_sync_n;
  logic                core_logic_rst_n;
  logic [3:0]          slice_rst_n;
  logic                ring_rst_async_n;
  logic                ring_rst_sync_n;
  logic                ring_logic_rst_n;
  logic                core_port_open;
  logic                ring_port_open;

  logic [3:0]          quad_valid;
  logic [3:0]          quad_ready;
  logic [3:0][254:0]   quad_data;
  logic [3:0]          quad_seen;
  logic [3:0][3:0]     before_cmd;
  logic [3:0]          before_cmd_any;
  logic [3:0]          head_valid;
  logic [3:0][3:0]     head_slot;
  logic [3:0]          head_pop;
  logic [3:0][252:0]   head_data;
  logic [3:0]          quad_pending;

  logic                cmd_waiting;
  logic [1:0]          cmd_slot;
  logic [3:0]          load_start;
  logic [3:0]          store_start;
  logic                store_raw;
  logic [29:0]         start_address;
  logic [3:0]          store_busy;
  logic                store_done;
  logic                load_reading;
  logic [3:0]          slice_done;
  logic                reserved_error;
  logic                cmd_busy;

  logic [3:0]          slice_quad_valid;
  logic [3:0]          slice_quad_ready;
  logic [3:0][252:0]   slice_quad_data;
  logic [3:0]          ctl_valid;
  logic [3:0]          ctl_ready;
  logic [3:0][2:0]     ctl_op;
  logic [3:0][31:0]    ctl_data;
  logic [3:0]          sts_busy;
  logic [3:0]          res_valid;
  logic [3:0]          res_ready;
  logic [3:0][63:0]    res_data;
  logic [3:0]          ld_valid;
  logic [3:0]          ld_ready;
  logic [127:0]        ld_data;
  logic [4:0][11:0]    scan_chain;

  logic                aw_valid;
  logic                w_valid;
  logic                b_ready;
  logic                ar_valid;
  logic                r_ready;
  logic                aw_push;
  logic [3:0]          aw_slot;
  logic [3:0]          burst_sent;
  logic [3:0]          load_credit;
  logic [3:0]          ar_issued;
  logic                r_beat;
  logic [3:0]          r_beat_slot;
  logic                r_beat_last;
  logic                r_beat_error;
  logic                write_error;
  logic                read_error;
  logic                axi_busy;

  logic                ring_request;
  logic [2:0]          ring_address;
  logic                ring_write;
  logic                core_acknowledge;
  logic [31:0]         core_read_data;
  logic [7:0]          ring_out_q;

  // clocks
  tbm_clock_ctrl u_clock_ctrl (
    .core_clk     (core_clk),
    .ring_clk     (ring_clk),
    .test_clk     (test_clk),
    .test_mode    (test_mode),
    .top_core_clk (top_clk),
    .top_ring_clk (top_ring_clk),
    .slice_clk    (slice_clk)
  );

  // Resets. The synchronized reset clears the port readies, and the logic and
  // every slice take a registered copy of it, so the readies fall no later
  // than the logic behind them starts its reset.
  tbm_reset_sync u_core_reset (
    .clk         (top_clk),
    .rst_pin_n   (core_rst_n),
    .rst_async_n (core_rst_async_n),
    .rst_sync_n  (core_rst_sync_n)
  );

  tbm_reset_sync u_ring_reset (
    .clk         (top_ring_clk),
    .rst_pin_n   (ring_rst_n),
    .rst_async_n (ring_rst_async_n),
    .rst_sync_n  (ring_rst_sync_n)
  );

  always_ff @(posedge top_clk) begin
    core_logic_rst_n <= core_rst_sync_n;
    slice_rst_n      <= {4{core_rst_sync_n}};
  end

  always_ff @(posedge top_ring_clk) begin
    ring_logic_rst_n <= ring_rst_sync_n;
  end

  // quad ports
  assign quad_valid = {quad3_valid, quad2_valid, quad1_valid, quad0_valid};
  assign quad_data = {quad3_data[254:0], quad2_data[254:0], quad1_data[254:0], quad0_data[254:0]};
  assign quad0_ready = quad_ready[0];
  assign quad1_ready = quad_ready[1];
  assign quad2_ready = quad_ready[2];
  assign quad3_ready = quad_ready[3];

  for (genvar p = 0; p < 4; p++) begin : g_ingress
    tbm_quad_ingress u_ingress (
      .clk           (top_clk),
      .rst_n         (core_logic_rst_n),
      .ready_rst_n   (core_rst_sync_n),
      .test_mode     (test_mode),
      .quad_valid    (quad_valid[p]),
      .quad_ready    (quad_ready[p]),
      .quad_data     (quad_data[p]),
      .quad_seen     (quad_seen[p]),
      .cmd_waiting   (cmd_waiting),
      .cmd_slot      (cmd_slot),
      .before_cmd    (before_cmd[p]),
      .head_valid    (head_valid[p]),
      .head_slot     (head_slot[p]),
      .head_pop      (head_pop[p]),
      .head_data     (head_data[p])
    );
  end

  assign before_cmd_any = before_cmd[0] | before_cmd[1] | before_cmd[2] | before_cmd[3];

  tbm_distributor u_distributor (
    .clk              (top_clk),
    .rst_n            (core_logic_rst_n),
    .test_mode        (test_mode),
    .head_valid       (head_valid),
    .head_slot        (head_slot),
    .head_pop         (head_pop),
    .head_data        (head_data),
    .quad_pending     (quad_pending),
    .slice_quad_valid (slice_quad_valid),
    .slice_quad_ready (slice_quad_ready),
    .slice_quad_data  (slice_quad_data)
  );

  // tile commands
  tbm_cmd u_cmd (
    .clk            (top_clk),
    .rst_n          (core_logic_rst_n),
    .ready_rst_n    (core_rst_sync_n),
    .test_mode      (test_mode),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_fields     ({cmd_data[47:8], cmd_data[4:0]}),
    .cmd_waiting    (cmd_waiting),
    .cmd_slot       (cmd_slot),
    .before_cmd     (before_cmd_any),
    .quad_pending   (quad_pending),
    .ctl_valid      (ctl_valid),
    .ctl_ready      (ctl_ready),
    .ctl_op         (ctl_op),
    .ctl_data       (ctl_data),
    .load_start     (load_start),
    .store_start    (store_start),
    .store_raw      (store_raw),
    .start_address  (start_address),
    .store_busy     (store_busy),
    .load_reading   (load_reading),
    .slice_done     (slice_done),
    .reserved_error (reserved_error),
    .busy           (cmd_busy)
  );

  // slices, west to east, with the scan chains threaded through them
  assign scan_chain[0] = scan_in;
  assign scan_out = 12'd0;

  tbm_slice u_slice0 (
    .clk        (slice_clk[0]),
    .rst_n      (slice_rst_n[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[0]),
    .scan_out   (scan_chain[1]),
    .quad_valid (slice_quad_valid[0]),
    .quad_ready (slice_quad_ready[0]),
    .quad_data  (slice_quad_data[0]),
    .ctl_valid  (ctl_valid[0]),
    .ctl_ready  (ctl_ready[0]),
    .ctl_op     (ctl_op[0]),
    .ctl_data   (ctl_data[0]),
    .sts_busy   (sts_busy[0]),
    .res_valid  (res_valid[0]),
    .res_ready  (res_ready[0]),
    .res_data   (res_data[0]),
    .ld_valid   (ld_valid[0]),
    .ld_ready   (ld_ready[0]),
    .ld_data    (ld_data)
  );

  tbm_slice u_slice1 (
    .clk        (slice_clk[1]),
    .rst_n      (slice_rst_n[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[1]),
    .scan_out   (scan_chain[2]),
    .quad_valid (slice_quad_valid[1]),
    .quad_ready (slice_quad_ready[1]),
    .quad_data  (slice_quad_data[1]),
    .ctl_valid  (ctl_valid[1]),
    .ctl_ready  (ctl_ready[1]),
    .ctl_op     (ctl_op[1]),
    .ctl_data   (ctl_data[1]),
    .sts_busy   (sts_busy[1]),
    .res_valid  (res_valid[1]),
    .res_ready  (res_ready[1]),
    .res_data   (res_data[1]),
    .ld_valid   (ld_valid[1]),
    .ld_ready   (ld_ready[1]),
    .ld_data    (ld_data)
  );

  tbm_slice u_slice2 (
    .clk        (slice_clk[2]),
    .rst_n      (slice_rst_n[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[2]),
    .scan_out   (scan_chain[3]),
    .quad_valid (slice_quad_valid[2]),
    .quad_ready (slice_quad_ready[2]),
    .quad_data  (slice_quad_data[2]),
    .ctl_valid  (ctl_valid[2]),
    .ctl_ready  (ctl_ready[2]),
    .ctl_op     (ctl_op[2]),
    .ctl_data   (ctl_data[2]),
    .sts_busy   (sts_busy[2]),
    .res_valid  (res_valid[2]),
    .res_ready  (res_ready[2]),
    .res_data   (res_data[2]),
    .ld_valid   (ld_valid[2]),
    .ld_ready   (ld_ready[2]),
    .ld_data    (ld_data)
  );

  tbm_slice u_slice3 (
    .clk        (slice_clk[3]),
    .rst_n      (slice_rst_n[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[3]),
    .scan_out   (scan_chain[4]),
    .quad_valid (slice_quad_valid[3]),
    .quad_ready (slice_quad_ready[3]),
    .quad_data  (slice_quad_data[3]),
    .ctl_valid  (ctl_valid[3]),
    .ctl_ready  (ctl_ready[3]),
    .ctl_op     (ctl_op[3]),
    .ctl_data   (ctl_data[3]),
    .sts_busy   (sts_busy[3]),
    .res_valid  (res_valid[3]),
    .res_ready  (res_ready[3]),
    .res_data   (res_data[3]),
    .ld_valid   (ld_valid[3]),
    .ld_ready   (ld_ready[3]),
    .ld_data    (ld_data)
  );

  // load and store staging
  tbm_stage u_stage (
    .clk               (top_clk),
    .rst_n             (core_logic_rst_n),
    .test_mode         (test_mode),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_data          (res_data),
    .ld_valid          (ld_valid),
    .ld_ready          (ld_ready),
    .ld_data           (ld_data),
    .w_valid           (w_valid),
    .w_ready           (axi_wready),
    .w_data            (axi_wdata),
    .w_last            (axi_wlast),
    .r_valid           (axi_rvalid),
    .r_ready           (r_ready),
    .r_id              (axi_rid),
    .r_data            (axi_rdata),
    .r_error           (axi_rresp[1]),
    .r_last            (axi_rlast),
    .aw_push           (aw_push),
    .aw_slot           (aw_slot),
    .burst_sent        (burst_sent),
    .ar_issued         (ar_issued),
    .load_credit       (load_credit),
    .r_beat            (r_beat),
    .r_beat_slot       (r_beat_slot),
    .r_beat_last       (r_beat_last),
    .r_beat_error      (r_beat_error)
  );

  // AXI4 master
  tbm_axi_master u_axi_master (
    .clk               (top_clk),
    .rst_n             (core_logic_rst_n),
    .load_start        (load_start),
    .store_start       (store_start),
    .store_raw         (store_raw),
    .start_address     (start_address),
    .store_busy        (store_busy),
    .store_done        (store_done),
    .load_reading      (load_reading),
    .aw_valid          (aw_valid),
    .aw_ready          (axi_awready),
    .aw_address        (axi_awaddr),
    .aw_push           (aw_push),
    .aw_slot           (aw_slot),
    .burst_sent        (burst_sent),
    .b_valid           (axi_bvalid),
    .b_ready           (b_ready),
    .b_error           (axi_bresp[1]),
    .ar_valid          (ar_valid),
    .ar_ready          (axi_arready),
    .ar_id             (axi_arid),
    .ar_address        (axi_araddr),
    .load_credit       (load_credit),
    .ar_issued         (ar_issued),
    .r_beat            (r_beat),
    .r_beat_slot       (r_beat_slot),
    .r_beat_last       (r_beat_last),
    .r_beat_error      (r_beat_error),
    .write_error       (write_error),
    .read_error        (read_error),
    .busy              (axi_busy)
  );

  // Every AXI valid and ready output drops with the reset pin and stays low
  // until the logic behind it has been reset: rst_async_n covers the pin, and
  // rst_sync_n and the logic's registered copy of it cover the edges up to
  // the logic's synchronous reset, however short the pulse.
  assign core_port_open = core_rst_async_n & core_rst_sync_n & core_logic_rst_n;
  assign axi_awvalid = aw_valid & core_port_open;
  assign axi_wvalid = w_valid & core_port_open;
  assign axi_bready = b_ready & core_port_open;
  assign axi_arvalid = ar_valid & core_port_open;
  assign axi_rready = r_ready & core_port_open;
  assign axi_awlen = 8'd15;
  assign axi_arlen = 8'd15;

  // control ring
  tbm_core_regs u_core_regs (
    .clk              (top_clk),
    .rst_n            (core_logic_rst_n),
    .quad_seen        (quad_seen),
    .slice_done       (slice_done),
    .store_done       (store_done),
    .reserved_error   (reserved_error),
    .write_error      (write_error),
    .read_error       (read_error),
    .slice_busy       (sts_busy),
    .cmd_busy         (cmd_busy),
    .axi_busy         (axi_busy),
    .ring_request     (ring_request),
    .ring_address     (ring_address),
    .ring_write       (ring_write),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data)
  );

  tbm_ring_head u_ring_head (
    .clk              (top_ring_clk),
    .rst_n            (ring_logic_rst_n),
    .ring_in          (ring_in),
    .ring_out         (ring_out_q),
    .core_running     (core_logic_rst_n),
    .ring_request     (ring_request),
    .ring_address     (ring_address),
    .ring_write       (ring_write),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data)
  );

  // ring_out is 0x00 from the pin's fall until the ring head has been reset,
  // in the same way as the AXI outputs.
  assign ring_port_open = ring_rst_async_n & ring_rst_sync_n & ring_logic_rst_n;
  assign ring_out = ring_out_q & {8{ring_port_open}};

endmodule

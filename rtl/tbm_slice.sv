// Hardened slice: one 16x16 tile at 4x MSAA in eight banks, a quad a cycle
// through depth and stencil test and source-over blend, and the clear, load
// and store sequences of its slot.
// A quad is registered (C0), reads its four banks (C1, C2), merges the newest
// value of each sample and tests it (C3), blends (C4, C5) and writes through
// the crossbar (C6, C7). Same-sample quads never stall, because results are
// forwarded from the C3 register, from the C5 result into the C4 destination
// and from the hazard table of each lane.
// BLEND_LANES is 2: at the first synthesis the slice came to 35,009 cells
// with two lanes and 36,994 with four, and the value nearest the planned
// 27,000 was taken.
module tbm_slice #(
  parameter int BLEND_LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,
  input  logic         quad_valid,
  output logic         quad_ready,
  input  logic [252:0] quad_data,
  input  logic         ctl_valid,
  output logic         ctl_ready,
  input  logic [2:0]   ctl_op,
  input  logic [31:0]  ctl_data,
  output logic         sts_busy,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [127:0] ld_data
);

  // quad fields
  localparam int COVERAGE    = 224;
  localparam int QX          = 228;
  localparam int QY          = 231;
  localparam int SAMPLE      = 234;
  localparam int DEPTH_FUNC  = 236;
  localparam int DEPTH_WRITE = 239;
  localparam int STENCIL_REF = 240;
  localparam int BLEND       = 248;
  localparam int COLOR_MASK  = 249;

  // chains are stitched in layout
  assign scan_out = '0;

  logic quad_take;
  logic pipe_busy;

  logic        load_take;
  logic [8:0]  load_beat;
  logic        clear_valid;
  logic [6:0]  clear_row;
  logic [63:0] clear_word;
  logic        store_mode;
  logic        store_issue;
  logic        store_raw;
  logic [9:0]  store_index;
  logic        store_credit;
  logic        store_pop;
  logic        store_issue_y0;
  logic        store_y0;
  logic        write_busy;

  logic [2:0] stencil_func;
  logic [2:0] fail_op;
  logic [2:0] depth_fail_op;
  logic [2:0] pass_op;
  logic [7:0] read_mask;
  logic [7:0] write_mask_state;

  logic [7:0]       read_enable;
  logic [7:0][6:0]  read_addr;
  logic [7:0][63:0] bank_data;
  logic [7:0]       write_enable;
  logic [7:0][6:0]  write_addr;
  logic [7:0][63:0] write_data;
  logic [7:0][63:0] write_mask;
  logic [3:0][63:0] lane_word;
  logic [7:0][63:0] position_word;

  // control
  tbm_slice_ctrl #(
    .BLEND_LANES (BLEND_LANES)
  ) u_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .quad_valid    (quad_valid),
    .quad_blend    (quad_data[BLEND]),
    .quad_ready    (quad_ready),
    .quad_take     (quad_take),
    .ctl_valid     (ctl_valid),
    .ctl_ready     (ctl_ready),
    .ctl_op        (ctl_op),
    .ctl_data      (ctl_data),
    .sts_busy      (sts_busy),
    .pipe_busy     (pipe_busy),
    .ld_valid      (ld_valid),
    .ld_ready      (ld_ready),
    .load_take     (load_take),
    .load_beat     (load_beat),
    .clear_valid   (clear_valid),
    .clear_row     (clear_row),
    .clear_word    (clear_word),
    .store_mode    (store_mode),
    .store_issue   (store_issue),
    .store_raw     (store_raw),
    .store_index   (store_index),
    .store_y0      (store_issue_y0),
    .store_credit  (store_credit),
    .store_pop     (store_pop),
    .stencil_func  (stencil_func),
    .fail_op       (fail_op),
    .depth_fail_op (depth_fail_op),
    .pass_op       (pass_op),
    .read_mask     (read_mask),
    .write_mask    (write_mask_state)
  );

  // C0 input register
  logic         c0_valid;
  logic [252:0] c0_quad;
  logic         quad_clk;

  tbm_clock_gate u_gate_quad (
    .clk         (clk),
    .enable      (quad_take),
    .test_enable (test_mode),
    .gated_clk   (quad_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c0_valid <= 1'b0;
    end else begin
      c0_valid <= quad_take;
    end
  end

  always_ff @(posedge quad_clk) begin
    c0_quad <= quad_data;
  end

  // C1 bank map and read
  tbm_bank_map u_bank_map (
    .quad_valid  (c0_valid),
    .coverage    (c0_quad[COVERAGE +: 4]),
    .qx          (c0_quad[QX +: 3]),
    .qy          (c0_quad[QY +: 3]),
    .sample      (c0_quad[SAMPLE +: 2]),
    .store_mode  (store_mode),
    .store_issue (store_issue),
    .store_raw   (store_raw),
    .store_index (store_index),
    .read_enable (read_enable),
    .read_addr   (read_addr)
  );

  logic [3:0]       c1_valid;
  logic [7:0]       c1_key;
  logic [3:0][31:0] c1_color;
  logic [3:0][23:0] c1_depth;
  logic [2:0]       c1_depth_func;
  logic             c1_depth_write;
  logic [7:0]       c1_stencil_ref;
  logic             c1_blend;
  logic [3:0]       c1_color_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= '0;
    end else begin
      c1_valid <= {4{c0_valid}} & c0_quad[COVERAGE +: 4];
    end
  end

  // the key names a sample within a lane: {sample, qy, qx}
  always_ff @(posedge clk) begin
    c1_key         <= {c0_quad[SAMPLE +: 2], c0_quad[QY +: 3], c0_quad[QX +: 3]};
    c1_color       <= c0_quad[127:0];
    c1_depth       <= c0_quad[223:128];
    c1_depth_func  <= c0_quad[DEPTH_FUNC +: 3];
    c1_depth_write <= c0_quad[DEPTH_WRITE];
    c1_stencil_ref <= c0_quad[STENCIL_REF +: 8];
    c1_blend       <= c0_quad[BLEND];
    c1_color_mask  <= c0_quad[COLOR_MASK +: 4];
  end

  // banks
  tbm_sram_2p128x64 u_bank0 (
    .clk          (clk),
    .read_enable  (read_enable[0]),
    .read_addr    (read_addr[0]),
    .read_data    (bank_data[0]),
    .write_enable (write_enable[0]),
    .write_addr   (write_addr[0]),
    .write_data   (write_data[0]),
    .write_mask   (write_mask[0])
  );

  tbm_sram_2p128x64 u_bank1 (
    .clk          (clk),
    .read_enable  (read_enable[1]),
    .read_addr    (read_addr[1]),
    .read_data    (bank_data[1]),
    .write_enable (write_enable[1]),
    .write_addr   (write_addr[1]),
    .write_data   (write_data[1]),
    .write_mask   (write_mask[1])
  );

  tbm_sram_2p128x64 u_bank2 (
    .clk          (clk),
    .read_enable  (read_enable[2]),
    .read_addr    (read_addr[2]),
    .read_data    (bank_data[2]),
    .write_enable (write_enable[2]),
    .write_addr   (write_addr[2]),
    .write_data   (write_data[2]),
    .write_mask   (write_mask[2])
  );

  tbm_sram_2p128x64 u_bank3 (
    .clk          (clk),
    .read_enable  (read_enable[3]),
    .read_addr    (read_addr[3]),
    .read_data    (bank_data[3]),
    .write_enable (write_enable[3]),
    .write_addr   (write_addr[3]),
    .write_data   (write_data[3]),
    .write_mask   (write_mask[3])
  );

  tbm_sram_2p128x64 u_bank4 (
    .clk          (clk),
    .read_enable  (read_enable[4]),
    .read_addr    (read_addr[4]),
    .read_data    (bank_data[4]),
    .write_enable (write_enable[4]),
    .write_addr   (write_addr[4]),
    .write_data   (write_data[4]),
    .write_mask   (write_mask[4])
  );

  tbm_sram_2p128x64 u_bank5 (
    .clk          (clk),
    .read_enable  (read_enable[5]),
    .read_addr    (read_addr[5]),
    .read_data    (bank_data[5]),
    .write_enable (write_enable[5]),
    .write_addr   (write_addr[5]),
    .write_data   (write_data[5]),
    .write_mask   (write_mask[5])
  );

  tbm_sram_2p128x64 u_bank6 (
    .clk          (clk),
    .read_enable  (read_enable[6]),
    .read_addr    (read_addr[6]),
    .read_data    (bank_data[6]),
    .write_enable (write_enable[6]),
    .write_addr   (write_addr[6]),
    .write_data   (write_data[6]),
    .write_mask   (write_mask[6])
  );

  tbm_sram_2p128x64 u_bank7 (
    .clk          (clk),
    .read_enable  (read_enable[7]),
    .read_addr    (read_addr[7]),
    .read_data    (bank_data[7]),
    .write_enable (write_enable[7]),
    .write_addr   (write_addr[7]),
    .write_data   (write_data[7]),
    .write_mask   (write_mask[7])
  );
  // C2 return select into the lane registers
  tbm_read_xbar u_read_xbar (
    .bank_data     (bank_data),
    .lane_sample   (c1_key[7:6]),
    .store_y0      (store_y0),
    .lane_word     (lane_word),
    .position_word (position_word)
  );

  logic [3:0]       c2_valid;
  logic [7:0]       c2_key;
  logic [3:0][63:0] c2_word;
  logic [3:0][31:0] c2_color;
  logic [3:0][23:0] c2_depth;
  logic [2:0]       c2_depth_func;
  logic             c2_depth_write;
  logic [7:0]       c2_stencil_ref;
  logic             c2_blend;
  logic [3:0]       c2_color_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid <= '0;
    end else begin
      c2_valid <= c1_valid;
    end
  end

  always_ff @(posedge clk) begin
    c2_key         <= c1_key;
    c2_word        <= lane_word;
    c2_color       <= c1_color;
    c2_depth       <= c1_depth;
    c2_depth_func  <= c1_depth_func;
    c2_depth_write <= c1_depth_write;
    c2_stencil_ref <= c1_stencil_ref;
    c2_blend       <= c1_blend;
    c2_color_mask  <= c1_color_mask;
  end

  // lanes
  logic [3:0]       c3_valid;
  logic [3:0][7:0]  c3_key;
  logic [3:0][31:0] c3_depth_stencil;
  logic [3:0][31:0] c3_dst;
  logic [3:0][31:0] c3_src;
  logic [3:0][3:0]  c3_write_channel;
  logic [3:0]       c3_write_depth;
  logic [3:0]       c3_write_stencil;
  logic [3:0]       c3_forward_c4;
  logic [3:0]       c3_forward_c5;

  logic [3:0]       hold;
  logic [3:0]       c4_valid;
  logic [3:0][7:0]  c4_key;
  logic [3:0][31:0] c4_depth_stencil;
  logic [3:0]       c5_valid;
  logic [3:0][7:0]  c5_key;
  logic [3:0][31:0] c5_color;
  logic [3:0][31:0] c5_depth_stencil;
  logic [3:0][63:0] c5_word;
  logic [3:0][3:0]  c5_write_channel;
  logic [3:0]       c5_write_depth;
  logic [3:0]       c5_write_stencil;

  logic [3:0][31:0]          lane_destination;
  logic [3:0][7:0]           lane_inverse_alpha;
  logic [3:0][17:0]          lane_triple;
  logic [3:0][3:1][17:0]     lane_low_row;
  logic [3:0][3:0][3:1][8:0] lane_high_row;
  logic [3:0][31:0]          lane_source;
  logic [3:0][3:0]           lane_write_channel;
  logic [3:0][31:0]          lane_blend_color;

  logic [BLEND_LANES-1:0][31:0] blend_color;

  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic        forward_loop;
    logic        forward_next;
    logic        select_memory_depth_stencil;
    logic        select_memory_color;
    logic [31:0] table_depth_stencil;
    logic [31:0] table_color;

    assign c5_word[i] = {c5_color[i], c5_depth_stencil[i]};

    tbm_hazard u_hazard (
      .clk                         (clk),
      .rst_n                       (rst_n),
      .test_mode                   (test_mode),
      .probe_key                   (c1_key),
      .hold                        (hold[i]),
      .c2_valid                    (c2_valid[i]),
      .c2_key                      (c2_key),
      .c3_valid                    (c3_valid[i]),
      .c3_key                      (c3_key[i]),
      .c4_valid                    (c4_valid[i]),
      .c4_key                      (c4_key[i]),
      .c4_depth_stencil            (c4_depth_stencil[i]),
      .c5_valid                    (c5_valid[i]),
      .c5_key                      (c5_key[i]),
      .c5_word                     (c5_word[i]),
      .forward_loop                (forward_loop),
      .forward_next                (forward_next),
      .select_memory_depth_stencil (select_memory_depth_stencil),
      .select_memory_color         (select_memory_color),
      .table_depth_stencil         (table_depth_stencil),
      .table_color                 (table_color)
    );

    // C3
    tbm_depth_lane u_depth_lane (
      .clk                         (clk),
      .rst_n                       (rst_n),
      .valid                       (c2_valid[i]),
      .key                         (c2_key),
      .memory_word                 (c2_word[i]),
      .source_depth                (c2_depth[i]),
      .source_color                (c2_color[i]),
      .depth_func                  (c2_depth_func),
      .depth_write                 (c2_depth_write),
      .stencil_ref                 (c2_stencil_ref),
      .color_mask                  (c2_color_mask),
      .stencil_func                (stencil_func),
      .fail_op                     (fail_op),
      .depth_fail_op               (depth_fail_op),
      .pass_op                     (pass_op),
      .read_mask                   (read_mask),
      .write_mask                  (write_mask_state),
      .forward_loop                (forward_loop),
      .forward_next                (forward_next),
      .select_memory_depth_stencil (select_memory_depth_stencil),
      .select_memory_color         (select_memory_color),
      .table_depth_stencil         (table_depth_stencil),
      .table_color                 (table_color),
      .hold                        (hold[i]),
      .c3_valid                    (c3_valid[i]),
      .c3_key                      (c3_key[i]),
      .c3_depth_stencil            (c3_depth_stencil[i]),
      .c3_dst                      (c3_dst[i]),
      .c3_src                      (c3_src[i]),
      .c3_write_channel            (c3_write_channel[i]),
      .c3_write_depth              (c3_write_depth[i]),
      .c3_write_stencil            (c3_write_stencil[i]),
      .c3_forward_c4               (c3_forward_c4[i]),
      .c3_forward_c5               (c3_forward_c5[i])
    );

    // C4 and C5. With two blend lanes, a lower lane takes the quad that its
    // upper lane holds into its own empty C4 slot.
    logic                 color_valid;
    logic [31:0]          color_dst;
    logic [31:0]          color_src;
    logic [7:0]           inverse_alpha;
    logic [17:0]          triple;
    logic [3:1][17:0]     low_row;
    logic [3:0][3:1][8:0] high_row;
    logic [7:0]           color_inverse_alpha;
    logic [17:0]          color_triple;
    logic [3:1][17:0]     color_low_row;
    logic [3:0][3:1][8:0] color_high_row;
    logic [3:0]           color_write_channel;
    logic                 color_forward_c4;
    logic                 color_forward_c5;

    tbm_blend_terms u_blend_terms (
      .clk              (clk),
      .c2_source_alpha  (c2_color[i][31:24]),
      .c2_blend         (c2_blend),
      .c3_source        (c3_src[i]),
      .c3_inverse_alpha (inverse_alpha),
      .c3_triple        (triple),
      .low_row          (low_row),
      .high_row         (high_row)
    );

    if (BLEND_LANES == 2 && i < 2) begin : g_borrow
      assign color_valid         = c3_valid[i];
      assign color_dst           = hold[i+2] ? lane_destination[i+2] : c3_dst[i];
      assign color_src           = hold[i+2] ? lane_source[i+2] : c3_src[i];
      assign color_inverse_alpha = hold[i+2] ? lane_inverse_alpha[i+2] : inverse_alpha;
      assign color_triple        = hold[i+2] ? lane_triple[i+2] : triple;
      assign color_low_row       = hold[i+2] ? lane_low_row[i+2] : low_row;
      assign color_high_row      = hold[i+2] ? lane_high_row[i+2] : high_row;
      assign color_write_channel = hold[i+2] ? lane_write_channel[i+2] : c3_write_channel[i];
      assign color_forward_c4    = c3_forward_c4[i] & ~hold[i+2];
      assign color_forward_c5    = c3_forward_c5[i] & ~hold[i+2];
    end else begin : g_own
      assign color_valid         = c3_valid[i];
      assign color_dst           = c3_dst[i];
      assign color_src           = c3_src[i];
      assign color_inverse_alpha = inverse_alpha;
      assign color_triple        = triple;
      assign color_low_row       = low_row;
      assign color_high_row      = high_row;
      assign color_write_channel = c3_write_channel[i];
      assign color_forward_c4    = c3_forward_c4[i];
      assign color_forward_c5    = c3_forward_c5[i];
    end

    tbm_color_lane #(
      .HOLD (BLEND_LANES == 2 && i >= 2)
    ) u_color_lane (
      .clk                 (clk),
      .rst_n               (rst_n),
      .c3_valid            (color_valid),
      .c3_key              (c3_key[i]),
      .c3_depth_stencil    (c3_depth_stencil[i]),
      .c3_dst              (color_dst),
      .c3_src              (color_src),
      .c3_inverse_alpha    (color_inverse_alpha),
      .c3_triple           (color_triple),
      .c3_low_row          (color_low_row),
      .c3_high_row         (color_high_row),
      .c3_write_channel    (color_write_channel),
      .c3_write_depth      (c3_write_depth[i]),
      .c3_write_stencil    (c3_write_stencil[i]),
      .c3_forward_c4       (color_forward_c4),
      .c3_forward_c5       (color_forward_c5),
      .blend_color         (lane_blend_color[i]),
      .blend_destination   (lane_destination[i]),
      .blend_inverse_alpha (lane_inverse_alpha[i]),
      .blend_triple        (lane_triple[i]),
      .blend_low_row       (lane_low_row[i]),
      .blend_high_row      (lane_high_row[i]),
      .blend_source        (lane_source[i]),
      .blend_write_channel (lane_write_channel[i]),
      .hold                (hold[i]),
      .c4_valid            (c4_valid[i]),
      .c4_key              (c4_key[i]),
      .c4_depth_stencil    (c4_depth_stencil[i]),
      .c5_valid            (c5_valid[i]),
      .c5_key              (c5_key[i]),
      .c5_color            (c5_color[i]),
      .c5_depth_stencil    (c5_depth_stencil[i]),
      .c5_write_channel    (c5_write_channel[i]),
      .c5_write_depth      (c5_write_depth[i]),
      .c5_write_stencil    (c5_write_stencil[i])
    );

    // blend lane that serves this lane
    assign lane_blend_color[i] = blend_color[i % BLEND_LANES];
  end

  // blend lanes
  for (genvar j = 0; j < BLEND_LANES; j++) begin : g_blend
    tbm_blend_lane u_blend_lane (
      .destination   (lane_destination[j]),
      .inverse_alpha (lane_inverse_alpha[j]),
      .triple        (lane_triple[j]),
      .low_row       (lane_low_row[j]),
      .high_row      (lane_high_row[j]),
      .source        (lane_source[j]),
      .write_channel (lane_write_channel[j]),
      .color         (blend_color[j])
    );
  end

  // C6 write registers
  tbm_write_xbar u_write_xbar (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .lane_valid         (c5_valid),
    .lane_key           (c5_key),
    .lane_word          (c5_word),
    .lane_write_channel (c5_write_channel),
    .lane_write_depth   (c5_write_depth),
    .lane_write_stencil (c5_write_stencil),
    .stencil_write_mask (write_mask_state),
    .clear_valid        (clear_valid),
    .clear_row          (clear_row),
    .clear_word         (clear_word),
    .load_take          (load_take),
    .load_beat          (load_beat),
    .load_data          (ld_data),
    .busy               (write_busy),
    .write_enable       (write_enable),
    .write_addr         (write_addr),
    .write_data         (write_data),
    .write_mask         (write_mask)
  );

  // store output
  tbm_resolve u_resolve (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .issue          (store_issue),
    .issue_raw      (store_raw),
    .issue_position (store_index[2:0]),
    .issue_y0       (store_issue_y0),
    .position_word  (position_word),
    .read_y0        (store_y0),
    .credit         (store_credit),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .pop            (store_pop)
  );

  assign pipe_busy = c0_valid | (|c1_valid) | (|c2_valid) | (|c3_valid) | (|c4_valid)
                   | (|c5_valid) | write_busy;

endmodule

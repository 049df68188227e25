// Write crossbar from the C5 lanes, the clear sequence and the load input
// register to the write registers of the eight banks (C6), which drive the
// bank pins directly. Lane writes carry bit masks by group (each color
// channel, depth, stencil under the slot's write mask), and clear and load
// write whole words. Quads, clear and load never overlap in time.
module tbm_write_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [3:0]       lane_valid,
  input  logic [3:0][7:0]  lane_key,
  input  logic [3:0][63:0] lane_word,
  input  logic [3:0][3:0]  lane_write_channel,
  input  logic [3:0]       lane_write_depth,
  input  logic [3:0]       lane_write_stencil,
  input  logic [7:0]       stencil_write_mask,
  input  logic             clear_valid,
  input  logic [6:0]       clear_row,
  input  logic [63:0]      clear_word,
  input  logic             load_take,
  input  logic [8:0]       load_beat,
  input  logic [127:0]     load_data,
  output logic             busy,
  output logic [7:0]       write_enable,
  output logic [7:0][6:0]  write_addr,
  output logic [7:0][63:0] write_data,
  output logic [7:0][63:0] write_mask
);

  logic         load_valid;
  logic [8:0]   load_index;
  logic [127:0] load_word;
  logic         load_clk;
  logic [6:0]   load_row;
  logic         load_x0;
  logic         load_y0;
  logic [1:0]   load_pair_low;
  logic [1:0]   load_pair_high;

  logic [7:0][12:0] write_group;

  // load input register
  tbm_clock_gate u_gate_load (
    .clk         (clk),
    .enable      (load_take),
    .test_enable (test_mode),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= load_take;
    end
  end

  always_ff @(posedge load_clk) begin
    load_index <= load_beat;
    load_word  <= load_data;
  end

  // beat b holds samples 2 (b mod 2) and 2 (b mod 2) + 1 of pixel b div 2
  assign load_row       = load_index[8:2];
  assign load_x0        = load_index[1];
  assign load_y0        = load_index[5];
  assign load_pair_low  = {load_index[0], 1'b0} + {1'b0, load_y0};
  assign load_pair_high = {load_index[0], 1'b1} + {1'b0, load_y0};

  for (genvar b = 0; b < 8; b++) begin : g_bank
    localparam int LOWER = b % 2;
    localparam int UPPER = LOWER + 2;
    localparam logic [1:0] PAIR = 2'(b / 2);
    localparam logic X0 = 1'(b % 2);

    logic        lower_hit;
    logic        upper_hit;
    logic        load_low_hit;
    logic        load_high_hit;
    logic [63:0] load_sample;
    logic [5:0]  lower_flags;
    logic [5:0]  upper_flags;
    logic [5:0]  quad_flags;
    logic [12:0] quad_mask;
    logic [5:0]  quad_key;
    logic [6:0]  quad_row;
    logic [63:0] quad_word;
    logic        enable_next;
    logic [6:0]  addr_next;
    logic [63:0] data_next;
    logic [12:0] group_next;

    // lanes
    assign lower_flags = {lane_write_channel[LOWER], lane_write_depth[LOWER], lane_write_stencil[LOWER]};
    assign upper_flags = {lane_write_channel[UPPER], lane_write_depth[UPPER], lane_write_stencil[UPPER]};
    assign lower_hit    = lane_valid[LOWER] & (lane_key[LOWER][7:6] == PAIR) & (|lower_flags);
    assign upper_hit    = lane_valid[UPPER] & (2'(lane_key[UPPER][7:6] + 2'd1) == PAIR) & (|upper_flags);
    assign quad_flags  = lower_hit ? lower_flags : upper_flags;
    assign quad_key     = lower_hit ? lane_key[LOWER][5:0] : lane_key[UPPER][5:0];
    assign quad_row     = {quad_key[5:3], ~lower_hit, quad_key[2:0]};
    assign quad_word    = lower_hit ? lane_word[LOWER] : lane_word[UPPER];
    assign quad_mask   = {quad_flags[5:1], {8{quad_flags[0]}} & stencil_write_mask};

    // load
    assign load_low_hit  = load_valid & (load_x0 == X0) & (load_pair_low == PAIR);
    assign load_high_hit = load_valid & (load_x0 == X0) & (load_pair_high == PAIR);
    assign load_sample   = load_low_hit ? load_word[63:0] : load_word[127:64];

    always_comb begin
      if (clear_valid) begin
        enable_next = 1'b1;
        addr_next   = clear_row;
        data_next   = clear_word;
        group_next  = '1;
      end else if (load_valid) begin
        enable_next = load_low_hit | load_high_hit;
        addr_next   = load_row;
        data_next   = load_sample;
        group_next  = '1;
      end else begin
        enable_next = lower_hit | upper_hit;
        addr_next   = quad_row;
        data_next   = quad_word;
        group_next  = quad_mask;
      end
    end

    // write register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_enable[b] <= 1'b0;
      end else begin
        write_enable[b] <= enable_next;
      end
    end

    always_ff @(posedge clk) begin
      write_addr[b]  <= addr_next;
      write_data[b]  <= data_next;
      write_group[b] <= group_next;
    end

    // color channels, depth, stencil
    assign write_mask[b] = {{8{write_group[b][12]}}, {8{write_group[b][11]}},
                            {8{write_group[b][10]}}, {8{write_group[b][9]}},
                            {24{write_group[b][8]}}, write_group[b][7:0]};
  end

  assign busy = load_valid | (|write_enable);

endmodule

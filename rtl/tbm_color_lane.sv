// C4 and C5 registers of one lane: the blend multiples and the destination
// in C4, and the C5 result register.
// The C4 destination takes the C5 result of the quad one cycle ahead on the
// same sample as it leaves the blend lane, and the C5 register of the quad
// two cycles ahead, so the blend lane always starts from a register. With
// HOLD set (lanes 2 and 3 with two blend lanes) a blended quad stays a second
// cycle in C4 while its data moves to the empty C4 slot of lane i - 2, whose
// blend lane then computes this lane's result.
module tbm_color_lane #(
  parameter bit HOLD = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 c3_valid,
  input  logic [7:0]           c3_key,
  input  logic [31:0]          c3_depth_stencil,
  input  logic [31:0]          c3_dst,
  input  logic [31:0]          c3_src,
  input  logic [7:0]           c3_inverse_alpha,
  input  logic [17:0]          c3_triple,
  input  logic [3:1][17:0]     c3_low_row,
  input  logic [3:0][3:1][8:0] c3_high_row,
  input  logic [3:0]           c3_write_channel,
  input  logic                 c3_write_depth,
  input  logic                 c3_write_stencil,
  input  logic                 c3_forward_c4,
  input  logic                 c3_forward_c5,
  input  logic [31:0]          blend_color,
  output logic [31:0]          blend_destination,
  output logic [7:0]           blend_inverse_alpha,
  output logic [17:0]          blend_triple,
  output logic [3:1][17:0]     blend_low_row,
  output logic [3:0][3:1][8:0] blend_high_row,
  output logic [31:0]          blend_source,
  output logic [3:0]           blend_write_channel,
  output logic                 hold,
  output logic                 c4_valid,
  output logic [7:0]           c4_key,
  output logic [31:0]          c4_depth_stencil,
  output logic                 c5_valid,
  output logic [7:0]           c5_key,
  output logic [31:0]          c5_color,
  output logic [31:0]          c5_depth_stencil,
  output logic [3:0]           c5_write_channel,
  output logic                 c5_write_depth,
  output logic                 c5_write_stencil
);

  logic [31:0]          c4_dst;
  logic [31:0]          c4_src;
  logic [7:0]           c4_inverse_alpha;
  logic [17:0]          c4_triple;
  logic [3:1][17:0]     c4_low_row;
  logic [3:0][3:1][8:0] c4_high_row;
  logic [3:0]           c4_write_channel;
  logic                 c4_write_depth;
  logic                 c4_write_stencil;
  logic [31:0]          color_next;

  // Two-cycle blend. An opaque source blends like a replace and needs none.
  if (HOLD) begin : g_hold
    logic        c4_second;
    logic        phase;
    logic [31:0] replace_color;

    always_ff @(posedge clk) begin
      c4_second <= hold;
    end

    assign hold  = c4_valid & (|c4_inverse_alpha) & ~c4_second;
    assign phase = c4_valid & c4_second;

    for (genvar c = 0; c < 4; c++) begin : g_channel
      assign replace_color[8*c +: 8] = c4_write_channel[c] ? c4_src[8*c +: 8] : c4_dst[8*c +: 8];
    end

    assign color_next = phase ? blend_color : replace_color;
  end else begin : g_direct
    assign hold       = 1'b0;
    assign color_next = blend_color;
  end

  // C4 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c4_valid <= 1'b0;
    end else if (!hold) begin
      c4_valid <= c3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      c4_key           <= c3_key;
      c4_depth_stencil <= c3_depth_stencil;
      c4_src           <= c3_src;
      c4_inverse_alpha <= c3_inverse_alpha;
      c4_triple        <= c3_triple;
      c4_low_row       <= c3_low_row;
      c4_high_row      <= c3_high_row;
      c4_write_channel <= c3_write_channel;
      c4_write_depth   <= c3_write_depth;
      c4_write_stencil <= c3_write_stencil;
    end
  end

  // destination: the quad one cycle ahead closes the blend loop here
  always_ff @(posedge clk) begin
    if (!hold) begin
      if (c3_forward_c5) begin
        c4_dst <= color_next;
      end else if (c3_forward_c4) begin
        c4_dst <= c5_color;
      end else begin
        c4_dst <= c3_dst;
      end
    end
  end

  assign blend_destination   = c4_dst;
  assign blend_inverse_alpha = c4_inverse_alpha;
  assign blend_triple        = c4_triple;
  assign blend_low_row       = c4_low_row;
  assign blend_high_row      = c4_high_row;
  assign blend_source        = c4_src;
  assign blend_write_channel = c4_write_channel;

  // C5 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c5_valid <= 1'b0;
    end else begin
      c5_valid <= c4_valid & ~hold;
    end
  end

  always_ff @(posedge clk) begin
    c5_key           <= c4_key;
    c5_color         <= color_next;
    c5_depth_stencil <= c4_depth_stencil;
    c5_write_channel <= c4_write_channel;
    c5_write_depth   <= c4_write_depth;
    c5_write_stencil <= c4_write_stencil;
  end

endmodule

// Blend multiples of one pixel for the radix-4 rows of the blend lane.
// With a = 255 - src_a for a blended quad and 0 otherwise, the rows select
// among 257 a, 2 * 257 a and 3 * 257 a. C3 forms a and 3 * 257 a beside the
// depth test. In C4 the lowest row takes the rounding constant 257 * 128 and
// the highest one the source channel in its upper nine bits, one add each.
module tbm_blend_terms (
  input  logic                 clk,
  input  logic [7:0]           c2_source_alpha,
  input  logic                 c2_blend,
  input  logic [31:0]          c3_source,
  output logic [7:0]           c3_inverse_alpha,
  output logic [17:0]          c3_triple,
  output logic [3:1][17:0]     low_row,
  output logic [3:0][3:1][8:0] high_row
);

  logic [7:0]       inverse_alpha;
  logic [17:0]      single;
  logic [17:0]      double;
  logic [3:1][17:0] multiple;

  // 18-bit sum as a prefix adder
  function automatic logic [17:0] sum18(input logic [17:0] a, input logic [17:0] b);
    logic [16:0] generate_bit;
    logic [16:0] propagate_bit;
    generate_bit  = a[16:0] & b[16:0];
    propagate_bit = a[16:0] | b[16:0];
    for (int span = 1; span < 17; span = span * 2) begin
      for (int i = 16; i >= span; i--) begin
        generate_bit[i]  = generate_bit[i] | (propagate_bit[i] & generate_bit[i-span]);
        propagate_bit[i] = propagate_bit[i] & propagate_bit[i-span];
      end
    end
    sum18 = (a ^ b) ^ {generate_bit, 1'b0};
  endfunction

  // C3
  assign inverse_alpha = c2_blend ? ~c2_source_alpha : 8'd0;

  always_ff @(posedge clk) begin
    c3_inverse_alpha <= inverse_alpha;
    c3_triple        <= sum18({2'b00, inverse_alpha, inverse_alpha}, {1'b0, inverse_alpha, inverse_alpha, 1'b0});
  end

  // C4
  assign single      = {2'b00, c3_inverse_alpha, c3_inverse_alpha};
  assign double      = {1'b0, c3_inverse_alpha, c3_inverse_alpha, 1'b0};
  assign multiple[1] = single;
  assign multiple[2] = double;
  assign multiple[3] = c3_triple;

  for (genvar k = 1; k < 4; k++) begin : g_multiple
    assign low_row[k] = sum18(multiple[k], 18'h08080);

    for (genvar c = 0; c < 4; c++) begin : g_channel
      assign high_row[c][k] = {1'b0, multiple[k][17:10]} + {1'b0, c3_source[8*c +: 8]};
    end
  end

endmodule

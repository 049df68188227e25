// Source-over blend of one pixel, the C5 loop of the slice.
// Each channel sums T = 257 * dst * (255 - src_a) + 257 * 128 + (src << 16)
// in one carry-save tree, so bits [24:16] of T are
// src + div255(dst * (255 - src_a)) before saturation. The four radix-4 rows
// are picked by pairs of destination bits from multiples that C4 has formed,
// with the rounding constant in the lowest row and the source in the highest.
// A carry-select add ends the loop, so the saturated and masked results only
// wait for the carry out of bit 15. An unblended quad has all multiples 0.
module tbm_blend_lane (
  input  logic [31:0]          destination,
  input  logic [7:0]           inverse_alpha,
  input  logic [17:0]          triple,
  input  logic [3:1][17:0]     low_row,
  input  logic [3:0][3:1][8:0] high_row,
  input  logic [31:0]          source,
  input  logic [3:0]           write_channel,
  output logic [31:0]          color
);

  localparam logic [17:0] ROUNDING = 18'h08080;

  logic [17:0] single;
  logic [17:0] double;

  // 257 * inverse_alpha is the byte repeated
  assign single = {2'b00, inverse_alpha, inverse_alpha};
  assign double = {1'b0, inverse_alpha, inverse_alpha, 1'b0};

  // carry out of a 16-bit sum, as a prefix tree
  function automatic logic carry_out(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] generate_bit;
    logic [15:0] propagate_bit;
    generate_bit  = a & b;
    propagate_bit = a | b;
    for (int span = 1; span < 16; span = span * 2) begin
      for (int i = 15; i >= span; i--) begin
        generate_bit[i]  = generate_bit[i] | (propagate_bit[i] & generate_bit[i-span]);
        propagate_bit[i] = propagate_bit[i] & propagate_bit[i-span];
      end
    end
    carry_out = generate_bit[15];
  endfunction

  // 9-bit sum with a carry in, as a prefix adder
  function automatic logic [8:0] sum9(input logic [8:0] a, input logic [8:0] b, input logic carry_in);
    logic [7:0] generate_bit;
    logic [7:0] propagate_bit;
    generate_bit    = a[7:0] & b[7:0];
    propagate_bit   = a[7:0] | b[7:0];
    generate_bit[0] = generate_bit[0] | (propagate_bit[0] & carry_in);
    for (int span = 1; span < 8; span = span * 2) begin
      for (int i = 7; i >= span; i--) begin
        generate_bit[i]  = generate_bit[i] | (propagate_bit[i] & generate_bit[i-span]);
        propagate_bit[i] = propagate_bit[i] & propagate_bit[i-span];
      end
    end
    sum9 = (a ^ b) ^ {generate_bit, carry_in};
  endfunction

  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic [7:0]       dst;
    logic [3:0][3:0]  digit;
    logic [3:0][24:0] rows;
    logic [9:0]       top_multiple;
    logic [8:0]       top_high;
    logic [24:0]      level1_sum;
    logic [24:0]      level1_carry;
    logic [24:0]      tree_sum;
    logic [24:0]      tree_carry;
    logic             carry16;
    logic [8:0]       total0;
    logic [8:0]       total1;
    logic [7:0]       result0;
    logic [7:0]       result1;

    assign dst = destination[8*c +: 8];

    // one-hot radix-4 digits of the destination
    for (genvar g = 0; g < 4; g++) begin : g_digit
      assign digit[g][0] = ~dst[2*g+1] & ~dst[2*g];
      assign digit[g][1] = ~dst[2*g+1] & dst[2*g];
      assign digit[g][2] = dst[2*g+1] & ~dst[2*g];
      assign digit[g][3] = dst[2*g+1] & dst[2*g];
    end

    // rows
    assign rows[0] = {7'd0, ({18{digit[0][0]}} & ROUNDING) | ({18{digit[0][1]}} & low_row[1])
                          | ({18{digit[0][2]}} & low_row[2]) | ({18{digit[0][3]}} & low_row[3])};

    for (genvar g = 1; g < 3; g++) begin : g_row
      logic [17:0] multiple;

      assign multiple = ({18{digit[g][1]}} & single) | ({18{digit[g][2]}} & double)
                      | ({18{digit[g][3]}} & triple);
      assign rows[g]  = {7'd0, multiple} << (2 * g);
    end

    // the top row holds (digit * multiple) << 6 plus src << 16, whose upper
    // nine bits C4 has added per channel
    assign top_multiple = ({10{digit[3][1]}} & single[9:0]) | ({10{digit[3][2]}} & double[9:0])
                        | ({10{digit[3][3]}} & triple[9:0]);
    assign top_high     = ({9{digit[3][0]}} & {1'b0, source[8*c +: 8]}) | ({9{digit[3][1]}} & high_row[c][1])
                        | ({9{digit[3][2]}} & high_row[c][2]) | ({9{digit[3][3]}} & high_row[c][3]);
    assign rows[3]      = {top_high, top_multiple, 6'd0};

    // carry-save tree, 4 rows to 2, total below 2^25
    assign level1_sum   = rows[0] ^ rows[1] ^ rows[2];
    assign level1_carry = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    assign tree_sum     = level1_sum ^ level1_carry ^ rows[3];
    assign tree_carry   = ((level1_sum & level1_carry) | (level1_sum & rows[3])
                          | (level1_carry & rows[3])) << 1;

    // carry select on the upper nine bits
    assign carry16 = carry_out(tree_sum[15:0], tree_carry[15:0]);
    assign total0  = sum9(tree_sum[24:16], tree_carry[24:16], 1'b0);
    assign total1  = sum9(tree_sum[24:16], tree_carry[24:16], 1'b1);

    // saturation and channel mask on both candidates
    assign result0 = ~write_channel[c] ? dst : (total0[8] ? 8'hff : total0[7:0]);
    assign result1 = ~write_channel[c] ? dst : (total1[8] ? 8'hff : total1[7:0]);

    assign color[8*c +: 8] = carry16 ? result1 : result0;
  end

endmodule

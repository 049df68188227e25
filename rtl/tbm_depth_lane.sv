// C3 of one lane: merge of the stored depth and stencil, stencil and depth
// test, stencil update, and the write flags of the sample.
// The stored value comes from the C3 register itself when the quad one cycle
// ahead hit the same sample, which closes a one-cycle loop, else from the
// hazard table or from the bank. The stencil result of all three operations
// is formed beside the compares, so the loop ends in a mux.
module tbm_depth_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic [7:0]  key,
  input  logic [63:0] memory_word,
  input  logic [23:0] source_depth,
  input  logic [31:0] source_color,
  input  logic [2:0]  depth_func,
  input  logic        depth_write,
  input  logic [7:0]  stencil_ref,
  input  logic [3:0]  color_mask,
  input  logic [2:0]  stencil_func,
  input  logic [2:0]  fail_op,
  input  logic [2:0]  depth_fail_op,
  input  logic [2:0]  pass_op,
  input  logic [7:0]  read_mask,
  input  logic [7:0]  write_mask,
  input  logic        forward_loop,
  input  logic        forward_next,
  input  logic        select_memory_depth_stencil,
  input  logic        select_memory_color,
  input  logic [31:0] table_depth_stencil,
  input  logic [31:0] table_color,
  input  logic        hold,
  output logic        c3_valid,
  output logic [7:0]  c3_key,
  output logic [31:0] c3_depth_stencil,
  output logic [31:0] c3_dst,
  output logic [31:0] c3_src,
  output logic [3:0]  c3_write_channel,
  output logic        c3_write_depth,
  output logic        c3_write_stencil,
  output logic        c3_forward_c4,
  output logic        c3_forward_c5
);

  logic [31:0] stored_depth_stencil;
  logic [23:0] stored_depth;
  logic [7:0]  stored_stencil;
  logic        stencil_pass;
  logic        depth_pass;
  logic        pass;
  logic [7:0]  fail_result;
  logic [7:0]  depth_fail_result;
  logic [7:0]  pass_result;
  logic [7:0]  op_result;
  logic [2:0]  op_code;
  logic [7:0]  next_stencil;
  logic [23:0] next_depth;

  // compare code bit 0 passes on less, bit 1 on equal, bit 2 on greater
  function automatic logic compare_pass(input logic [2:0] func, input logic less, input logic equal);
    compare_pass = (func[0] & less) | (func[1] & equal) | (func[2] & ~less & ~equal);
  endfunction

  function automatic logic [7:0] stencil_op(input logic [2:0] op, input logic [7:0] stored,
                                            input logic [7:0] reference);
    case (op)
      3'd0:    stencil_op = stored;
      3'd1:    stencil_op = 8'd0;
      3'd2:    stencil_op = reference;
      3'd3:    stencil_op = (stored == 8'hff) ? stored : stored + 8'd1;
      3'd4:    stencil_op = (stored == 8'h00) ? stored : stored - 8'd1;
      3'd5:    stencil_op = ~stored;
      3'd6:    stencil_op = stored + 8'd1;
      default: stencil_op = stored - 8'd1;
    endcase
  endfunction

  // forwarding merge
  assign stored_depth_stencil = ({32{forward_loop}} & c3_depth_stencil)
                              | ({32{select_memory_depth_stencil}} & memory_word[31:0])
                              | table_depth_stencil;

  assign stored_depth   = stored_depth_stencil[31:8];
  assign stored_stencil = stored_depth_stencil[7:0];

  // tests
  assign stencil_pass = compare_pass(stencil_func,
                                     (stencil_ref & read_mask) < (stored_stencil & read_mask),
                                     (stencil_ref & read_mask) == (stored_stencil & read_mask));
  assign depth_pass   = compare_pass(depth_func, source_depth < stored_depth,
                                     source_depth == stored_depth);
  assign pass         = stencil_pass & depth_pass;

  // stencil update
  assign fail_result       = stencil_op(fail_op, stored_stencil, stencil_ref);
  assign depth_fail_result = stencil_op(depth_fail_op, stored_stencil, stencil_ref);
  assign pass_result       = stencil_op(pass_op, stored_stencil, stencil_ref);

  always_comb begin
    if (!stencil_pass) begin
      op_result = fail_result;
      op_code   = fail_op;
    end else if (!depth_pass) begin
      op_result = depth_fail_result;
      op_code   = depth_fail_op;
    end else begin
      op_result = pass_result;
      op_code   = pass_op;
    end
  end

  assign next_stencil = (stored_stencil & ~write_mask) | (op_result & write_mask);
  assign next_depth   = (pass & depth_write) ? source_depth : stored_depth;

  // C3 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c3_valid <= 1'b0;
    end else begin
      c3_valid <= valid;
    end
  end

  always_ff @(posedge clk) begin
    c3_key           <= key;
    c3_depth_stencil <= {next_depth, next_stencil};
    c3_dst           <= ({32{select_memory_color}} & memory_word[63:32]) | table_color;
    c3_src           <= source_color;
    c3_write_channel <= {4{pass}} & color_mask;
    c3_write_depth   <= pass & depth_write;
    c3_write_stencil <= (op_code != 3'd0) & (write_mask != 8'd0);
    c3_forward_c4    <= forward_next & ~hold;
    c3_forward_c5    <= forward_loop | (forward_next & hold);
  end

endmodule

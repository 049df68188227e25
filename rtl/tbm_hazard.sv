// Writes in flight for one lane, and the newest value of the sample that the
// lane's quad merges in C3. A result stays three cycles after C5, until the
// last quad that read its bank no later than the edge of that write (the bank
// returns the old word on a shared edge) has merged. The key match runs in C2
// against the places that the older results will hold in C3, so C3 only muxes.
module tbm_hazard (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [7:0]  probe_key,
  input  logic        hold,
  input  logic        c2_valid,
  input  logic [7:0]  c2_key,
  input  logic        c3_valid,
  input  logic [7:0]  c3_key,
  input  logic        c4_valid,
  input  logic [7:0]  c4_key,
  input  logic [31:0] c4_depth_stencil,
  input  logic        c5_valid,
  input  logic [7:0]  c5_key,
  input  logic [63:0] c5_word,
  output logic        forward_loop,
  output logic        forward_next,
  output logic        select_memory_depth_stencil,
  output logic        select_memory_color,
  output logic [31:0] table_depth_stencil,
  output logic [31:0] table_color
);

  logic [1:0]       entry_valid;
  logic [1:0][7:0]  entry_key;
  logic [2:0][63:0] entry_word;
  logic             entry_enable;
  logic             entry_clk;

  logic       match_c3;
  logic       match_c4;
  logic       match_c5;
  logic [2:0] match_entry;

  logic [5:0] depth_stencil_match;
  logic [5:0] depth_stencil_first;
  logic [4:0] depth_stencil_select;
  logic [3:0] color_match;
  logic [3:0] color_first;
  logic [3:0] color_select;

  // entries after C5
  assign entry_enable = c5_valid | entry_valid[0] | entry_valid[1];

  tbm_clock_gate u_gate_entry (
    .clk         (clk),
    .enable      (entry_enable),
    .test_enable (test_mode),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= {entry_valid[0], c5_valid};
    end
  end

  always_ff @(posedge entry_clk) begin
    entry_key  <= {entry_key[0], c5_key};
    entry_word <= {entry_word[1:0], c5_word};
  end

  // Match against the places of the next cycle. A hold keeps C4 and empties
  // C5, and the C4 match then outranks the stale C5 one.
  assign match_c3       = c2_valid & (c2_key == probe_key);
  assign match_c4       = hold ? c4_valid & (c4_key == probe_key) : c3_valid & (c3_key == probe_key);
  assign match_c5       = c4_valid & (c4_key == probe_key);
  assign match_entry[0] = c5_valid & (c5_key == probe_key);
  assign match_entry[1] = entry_valid[0] & (entry_key[0] == probe_key);
  assign match_entry[2] = entry_valid[1] & (entry_key[1] == probe_key);

  // youngest first: the lowest set bit of each match vector wins
  assign depth_stencil_match = {match_entry, match_c5, match_c4, match_c3};
  assign color_match         = {match_entry, match_c5};
  assign depth_stencil_first = depth_stencil_match & (~depth_stencil_match + 6'd1);
  assign color_first         = color_match & (~color_match + 4'd1);

  always_ff @(posedge clk) begin
    forward_loop                <= depth_stencil_first[0];
    forward_next                <= match_c4;
    depth_stencil_select        <= depth_stencil_first[5:1];
    select_memory_depth_stencil <= ~(|depth_stencil_match);
    color_select                <= color_first;
    select_memory_color         <= ~(|color_match);
  end

  // C3 table read
  assign table_depth_stencil = ({32{depth_stencil_select[0]}} & c4_depth_stencil)
                             | ({32{depth_stencil_select[1]}} & c5_word[31:0])
                             | ({32{depth_stencil_select[2]}} & entry_word[0][31:0])
                             | ({32{depth_stencil_select[3]}} & entry_word[1][31:0])
                             | ({32{depth_stencil_select[4]}} & entry_word[2][31:0]);

  assign table_color = ({32{color_select[0]}} & c5_word[63:32])
                     | ({32{color_select[1]}} & entry_word[0][63:32])
                     | ({32{color_select[2]}} & entry_word[1][63:32])
                     | ({32{color_select[3]}} & entry_word[2][63:32]);

endmodule

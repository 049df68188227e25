// Return select from the banks: 4:1 within a half for each quad lane, and
// 2:1 by y[0] for each of the eight sample positions of a store row.
// Word (x[0], y[0], s) sits in bank x[0] + 2 ((y[0] + s) mod 4). Lane i is
// pixel (i mod 2, i div 2), and store position p is sample p[1:0] of the even
// (p[2] = 0) or odd pixel of the row.
module tbm_read_xbar (
  input  logic [7:0][63:0] bank_data,
  input  logic [1:0]       lane_sample,
  input  logic             store_y0,
  output logic [3:0][63:0] lane_word,
  output logic [7:0][63:0] position_word
);

  // quad lanes
  for (genvar i = 0; i < 4; i++) begin : g_lane
    localparam logic X0 = 1'(i % 2);
    localparam logic [1:0] Y0 = 2'(i / 2);

    logic [1:0] pair;

    assign pair         = Y0 + lane_sample;
    assign lane_word[i] = bank_data[{pair, X0}];
  end

  // store positions
  for (genvar p = 0; p < 8; p++) begin : g_position
    localparam int X0 = p / 4;
    localparam int S = p % 4;

    assign position_word[p] = store_y0 ? bank_data[X0 + 2 * ((S + 1) % 4)]
                                       : bank_data[X0 + 2 * S];
  end

endmodule

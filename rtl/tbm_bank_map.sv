// Read enable and row of each bank, for the quad in C1 or for a store read.
// Sample (x, y, s) lives in bank (x[0] + 2 y[0] + 2 s) mod 8 at row
// {y[3:0], x[3:1]}, so lane i of a quad at sample s reads bank (i + 2 s) mod 8
// and a bank is reached by the upper lane of its half when it is the lower
// lane's bank plus two. A store reads row index[6:0] of every bank (resolve)
// or beat index of one bank (raw).
module tbm_bank_map (
  input  logic            quad_valid,
  input  logic [3:0]      coverage,
  input  logic [2:0]      qx,
  input  logic [2:0]      qy,
  input  logic [1:0]      sample,
  input  logic            store_mode,
  input  logic            store_issue,
  input  logic            store_raw,
  input  logic [9:0]      store_index,
  output logic [7:0]      read_enable,
  output logic [7:0][6:0] read_addr
);

  logic [1:0] raw_sample;
  logic       raw_x0;
  logic       raw_y0;
  logic [1:0] raw_pair;
  logic [2:0] raw_bank;

  // raw beat k is sample k[1:0] of pixel (k[5:2], k[9:6])
  assign raw_sample = store_index[1:0];
  assign raw_x0     = store_index[2];
  assign raw_y0     = store_index[6];
  assign raw_pair   = raw_sample + {1'b0, raw_y0};
  assign raw_bank   = {raw_pair, raw_x0};

  for (genvar b = 0; b < 8; b++) begin : g_bank
    localparam int PARITY = b % 2;
    localparam logic [1:0] PAIR = 2'(b / 2);

    logic lower_hit;
    logic upper_hit;
    logic quad_enable;
    logic store_enable;

    // quad lanes
    assign lower_hit   = (sample == PAIR) & coverage[PARITY];
    assign upper_hit   = (2'(sample + 2'd1) == PAIR) & coverage[PARITY + 2];
    assign quad_enable = quad_valid & (lower_hit | upper_hit);

    // store beats
    assign store_enable = store_issue & (~store_raw | (raw_bank == 3'(b)));

    assign read_enable[b] = quad_enable | store_enable;
    assign read_addr[b]   = store_mode ? (store_raw ? store_index[9:3] : store_index[6:0])
                                       : {qy, sample != PAIR, qx};
  end

endmodule

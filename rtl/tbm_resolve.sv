// Store path: the row that a store read returns goes to a staging register,
// then through the box filter (resolve) or as one sample (raw) into a
// four-entry output queue that res_ready drains.
// A read is issued only while fewer than four beats are in flight or queued,
// so the queue never overflows and a beat leaves every cycle while res_ready
// stays high.
module tbm_resolve (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             issue,
  input  logic             issue_raw,
  input  logic [2:0]       issue_position,
  input  logic             issue_y0,
  input  logic [7:0][63:0] position_word,
  output logic             read_y0,
  output logic             credit,
  output logic             res_valid,
  input  logic             res_ready,
  output logic [63:0]      res_data,
  output logic             pop
);

  logic             read_valid;
  logic             read_raw;
  logic [2:0]       read_position;
  logic [63:0]      raw_word;
  logic             staging_valid;
  logic             staging_raw;
  logic [7:0][31:0] staging;
  logic [7:0][31:0] staging_next;
  logic             staging_clk;
  logic [31:0]      even_pixel;
  logic [31:0]      odd_pixel;
  logic [63:0]      beat;
  logic [3:0][63:0] queue;
  logic [1:0]       queue_write;
  logic [1:0]       queue_read;
  logic [2:0]       queue_count;
  logic [2:0]       queue_count_next;
  logic [2:0]       in_flight;
  logic [2:0]       in_flight_next;

  function automatic logic [7:0] box(input logic [7:0] a, input logic [7:0] b,
                                     input logic [7:0] c, input logic [7:0] d);
    box = 8'(({2'b00, a} + {2'b00, b} + {2'b00, c} + {2'b00, d} + 10'd2) >> 2);
  endfunction

  // read in the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_raw      <= issue_raw;
    read_position <= issue_position;
    read_y0       <= issue_y0;
  end

  assign raw_word = position_word[read_position];

  // staging
  tbm_clock_gate u_gate_staging (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_mode),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_valid <= 1'b0;
    end else begin
      staging_valid <= read_valid;
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_position
    if (p < 2) begin : g_shared
      assign staging_next[p] = read_raw ? raw_word[32*p +: 32] : position_word[p][63:32];
    end else begin : g_color
      assign staging_next[p] = position_word[p][63:32];
    end
  end

  always_ff @(posedge staging_clk) begin
    staging_raw <= read_raw;
    staging     <= staging_next;
  end

  // box filter
  for (genvar c = 0; c < 4; c++) begin : g_channel
    assign even_pixel[8*c +: 8] = box(staging[0][8*c +: 8], staging[1][8*c +: 8],
                                      staging[2][8*c +: 8], staging[3][8*c +: 8]);
    assign odd_pixel[8*c +: 8]  = box(staging[4][8*c +: 8], staging[5][8*c +: 8],
                                      staging[6][8*c +: 8], staging[7][8*c +: 8]);
  end

  assign beat = staging_raw ? {staging[1], staging[0]} : {odd_pixel, even_pixel};

  // output queue
  always_ff @(posedge clk) begin
    if (staging_valid) begin
      queue[queue_write] <= beat;
    end
  end

  assign pop       = res_valid & res_ready;
  assign res_data  = queue[queue_read];

  assign queue_count_next = queue_count + {2'b00, staging_valid} - {2'b00, pop};
  assign in_flight_next   = in_flight + {2'b00, issue} - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
      res_valid   <= 1'b0;
      in_flight   <= '0;
      credit      <= 1'b0;
    end else begin
      queue_write <= queue_write + {1'b0, staging_valid};
      queue_read  <= queue_read + {1'b0, pop};
      queue_count <= queue_count_next;
      res_valid   <= queue_count_next != 3'd0;
      in_flight   <= in_flight_next;
      credit      <= in_flight_next < 3'd4;
    end
  end

endmodule

// Shift clock delay line and the clock selects of the five scan groups. The
// taps are STEP_CELLS delay cells apart, in chain order u_slice0 first and the
// top last; the top's core and ring flops share the last tap.
module tbm_clock_ctrl #(
  // A step must be even, since every cell inverts (tbm_delay_cell). Timed alone with the kit's
  // Liberty (input slew 20 ps), 18 cells pass either edge in 872 ps at FF and 1,872 ps at SS.
  parameter int STEP_CELLS = 18
) (
  input  logic       core_clk,
  input  logic       ring_clk,
  input  logic       test_clk,
  input  logic       test_mode,
  output logic       top_core_clk,
  output logic       top_ring_clk,
  output logic [3:0] slice_clk
);

  localparam int LINE_CELLS = 4 * STEP_CELLS;

  // an odd step would invert every other tap
  if (STEP_CELLS % 2 != 0) begin : g_step_check
    $error("tbm_clock_ctrl: STEP_CELLS must be even, since every delay cell inverts");
  end

  logic [LINE_CELLS:0] line;
  logic [4:0]          tap;

  // delay line
  assign line[0] = test_clk;

  for (genvar i = 0; i < LINE_CELLS; i++) begin : g_delay_line
    tbm_delay_cell u_delay_cell (
      .in  (line[i]),
      .out (line[i+1])
    );
  end

  for (genvar k = 0; k < 5; k++) begin : g_tap
    assign tap[k] = line[k*STEP_CELLS];
  end

  // clock selects
  tbm_clock_mux u_mux_slice0 (
    .clk_func  (core_clk),
    .clk_test  (tap[0]),
    .test_mode (test_mode),
    .clk_out   (slice_clk[0])
  );

  tbm_clock_mux u_mux_slice1 (
    .clk_func  (core_clk),
    .clk_test  (tap[1]),
    .test_mode (test_mode),
    .clk_out   (slice_clk[1])
  );

  tbm_clock_mux u_mux_slice2 (
    .clk_func  (core_clk),
    .clk_test  (tap[2]),
    .test_mode (test_mode),
    .clk_out   (slice_clk[2])
  );

  tbm_clock_mux u_mux_slice3 (
    .clk_func  (core_clk),
    .clk_test  (tap[3]),
    .test_mode (test_mode),
    .clk_out   (slice_clk[3])
  );

  tbm_clock_mux u_mux_core (
    .clk_func  (core_clk),
    .clk_test  (tap[4]),
    .test_mode (test_mode),
    .clk_out   (top_core_clk)
  );

  tbm_clock_mux u_mux_ring (
    .clk_func  (ring_clk),
    .clk_test  (tap[4]),
    .test_mode (test_mode),
    .clk_out   (top_ring_clk)
  );

endmodule

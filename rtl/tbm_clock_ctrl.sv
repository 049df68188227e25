// Shift clock delay line and the clock selects of the five scan groups. The
// taps are STEP_CELLS delay cells apart, in chain order u_slice0 first and the
// top last; the top's core and ring flops share the last tap.
module tbm_clock_ctrl #(
  // At 16 cells the first clock tree left only 242 ps at FF between u_slice3 and the top's core
  // flops. OCV widens each later tap, so a cell more adds about 24 ps to that last gap and 28 ps to
  // the one before it. At 20 cells (37 ps a cell at FF, 75 at SS) the top's tree gave windows at FF
  // of 313 to 337, 1,078 to 1,237, 1,861 to 2,158 and 2,635 to 3,069 ps for u_slice0 to u_slice3
  // and from 3,440 ps for the top, with the slice's insertion taken as 144 ps. The routed slice's
  // view gives 92 to 211 ps instead, which leaves about 304 ps before the top and 358 ps before
  // u_slice3, so a step took 22 buffer cells for about 350 ps on every gap at FF.
  // Each cell now inverts (tbm_delay_cell), so a step must be even. Timed alone with the kit's
  // Liberty (input slew 20 ps), 22 HB4xp67 pass a rising edge in 883 ps at FF and 1,804 ps at SS,
  // and 18 inverting cells pass either edge in 872 ps at FF and 1,872 ps at SS: 18 keeps the
  // step at FF within 11 ps, and the gaps at SS grow by about 70 ps a step.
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

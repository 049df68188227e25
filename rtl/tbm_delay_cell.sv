// One cell of the shift clock delay line: a kit delay buffer and an inverter.
// The HB4xp67 passes a falling edge about 20% slower than a rising one, so a
// line of them alone brought the falling edge at its last tap 2.0 ns behind
// the rising one at SS; the lockup latches open on that edge. Each cell
// inverts, so an edge alternates between the two directions along the line
// and both arrive together at every even tap.
module tbm_delay_cell (
  input  logic in,
  output logic out
);

  logic delayed;

  HB4xp67_ASAP7_75t_R u_delay (
    .A (in),
    .Y (delayed)
  );

  INVx1_ASAP7_75t_R u_invert (
    .A (delayed),
    .Y (out)
  );

endmodule

// One kit delay cell of the shift clock delay line
module tbm_delay_cell (
  input  logic in,
  output logic out
);

  HB4xp67_ASAP7_75t_R u_delay (
    .A (in),
    .Y (out)
  );

endmodule

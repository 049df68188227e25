// Bad input for the crossing probe: the core registers load a request's data
// again after a core reset, as they did before the answered flag
module crossing_probe_reload;

  initial force igloo_tbm_tb.dut.u_core_regs.answered = 1'b0;

endmodule

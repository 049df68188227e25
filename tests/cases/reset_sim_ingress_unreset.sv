// Bad input for reset-sim: the entry valid flags of quad port 2 keep X
// through the reset, as they would without a reset.
module reset_sim_ingress_unreset;

  initial begin
    wait (igloo_tbm_reset_tb.core_rst_n === 1'b0);
    force igloo_tbm_reset_tb.dut.\g_ingress[2].u_ingress.entry_valid = 2'bxx;
    wait (igloo_tbm_reset_tb.dut.core_logic_rst_n === 1'b0);
    wait (igloo_tbm_reset_tb.dut.core_logic_rst_n === 1'b1);
    @(negedge igloo_tbm_reset_tb.core_clk);
    release igloo_tbm_reset_tb.dut.\g_ingress[2].u_ingress.entry_valid ;
  end

endmodule

// Reset synchronizer of one clock domain. The pin clears the first two flops
// without a clock, so rst_async_n follows it at once and is released two
// edges after the pin. Two more flops make rst_sync_n, which asserts and
// releases at clock edges, for the port readies and the domain's logic.
module tbm_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_async_n,
  output logic rst_sync_n
);

  logic release_stage1;
  logic release_stage2;
  logic assert_stage1;

  // release synchronizer, cleared by the pin
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      release_stage1 <= 1'b0;
      release_stage2 <= 1'b0;
    end else begin
      release_stage1 <= 1'b1;
      release_stage2 <= release_stage1;
    end
  end

  assign rst_async_n = release_stage2;

  // assertion synchronizer
  always_ff @(posedge clk) begin
    assert_stage1 <= release_stage2;
    rst_sync_n    <= assert_stage1;
  end

endmodule

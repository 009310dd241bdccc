// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_early_n,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  // Assert and release on the clock, so that ports change only after an edge
  always_ff @(posedge clk) begin
    first_stage <= rst_in_n;
    second_stage <= first_stage;
  end

  // Bypass in test mode
  assign rst_early_n = test_mode ? rst_in_n : first_stage;
  assign rst_out_n = test_mode ? rst_in_n : second_stage;

endmodule

// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;
  logic test_mode_n;
  logic bypass_term;

  // Assert and release on the clock, so that ports change only after an edge
  always_ff @(posedge clk) begin
    first_stage <= rst_in_n;
    second_stage <= first_stage;
  end

  // Bypass in test mode
  // The selects are kit cells, so that synthesis cannot fold the raw reset into a
  // consensus term that case analysis on test_mode no longer cuts.
  INVx1_ASAP7_75t_L u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AND2x2_ASAP7_75t_L u_bypass_and (
    .A (test_mode),
    .B (rst_in_n),
    .Y (bypass_term)
  );

  AO21x1_ASAP7_75t_L u_select (
    .A1 (test_mode_n),
    .A2 (second_stage),
    .B  (bypass_term),
    .Y  (rst_out_n)
  );

endmodule

// Reset synchroniser with asynchronous assertion and two-flop release.
module citadelle_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // The test controller drives the reset pin directly during scan. The bypass is an OR with an AND
  // rather than a multiplexer, because a glitch-free multiplexer keeps a path from the pin to the
  // output with test_mode at 0, and the raw reset would then reach every flip-flop. While the pin
  // is low, second_stage is cleared, so the output follows the pin in both modes.
  assign reset_out_n = second_stage || (test_mode && reset_in_n);

endmodule

// Reset synchroniser with asynchronous capture and assertion and release on clock edges.
module citadelle_reset_sync #(
  parameter bit HOLD_TO_EDGE = 1'b0  // test mode releases on an edge after the pin
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;
  logic third_stage;
  logic fourth_stage;

  // CAPTURE
  // The first two stages are cleared by the pin, so a pulse shorter than a clock period is still
  // caught, and they release it through two flip-flops.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // RETIMING
  // The clear reaches the second stage between clock edges. Two more flip-flops without reset put
  // the assertion on a clock edge too, so that the logic reset and the port gating that follow it
  // never change inside a neighbour's setup window. The third may go metastable, the fourth
  // resolves it.
  always_ff @(posedge clk) begin
    third_stage <= second_stage;
  end

  // With HOLD_TO_EDGE the pin also clears the fourth stage in test mode, so that the reset lasts
  // until the first edge after the pin rises, and a pulse between two edges of a slower clock is
  // still seen on one. The clear passes an OR with the inverted test_mode, so that with test_mode
  // at 0 it is constant and the fourth stage has no reset.
  logic fourth_clear_n;

  assign fourth_clear_n = reset_in_n || !(test_mode && HOLD_TO_EDGE);

  always_ff @(posedge clk or negedge fourth_clear_n) begin
    if (!fourth_clear_n) begin
      fourth_stage <= 1'b0;
    end else begin
      fourth_stage <= third_stage || test_mode;
    end
  end

  // TEST BYPASS
  // In test mode the fourth stage is held at 1 once the pin has been high for an edge, and the pin
  // acts directly. The pin enters through an OR with the inverted test_mode, so that with test_mode
  // at 0 no path is left from the pin.
  assign reset_out_n = fourth_stage && (reset_in_n || !test_mode);

endmodule

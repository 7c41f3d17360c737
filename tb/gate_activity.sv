// Checks that every lane and SRAM clock gate passes only the edges on which its registers load.

// LANE GATES
module citadelle_lane_gate_check (
  input logic       clk,
  input logic       scan_en,
  input logic       active,
  input logic [5:0] group_plane,
  input logic       group_boundary,
  input logic       group_head_shift,
  input logic       sign_clk,
  input logic       record_clk,
  input logic       head_clk
);

  // A gate latches its enable while clk is low, so each load condition is taken at the falling edge.
  // Edges before the first falling edge are not judged.
  logic sign_load = 1'b1;
  logic record_load = 1'b1;
  logic head_load = 1'b1;
  int   edges;

  always @(negedge clk) begin
    sign_load <= scan_en || (active && group_plane[5]);
    record_load <= scan_en || (active && group_boundary);
    head_load <= scan_en || (active && (group_boundary || group_head_shift));
  end

  always @(posedge sign_clk) begin
    edges++;
    if (sign_load !== 1'b1) $error("GATE CHECK FAIL: %m sign clock without a sign plane");
  end

  always @(posedge record_clk) begin
    edges++;
    if (record_load !== 1'b1) $error("GATE CHECK FAIL: %m record clock without a boundary");
  end

  always @(posedge head_clk) begin
    edges++;
    if (head_load !== 1'b1) $error("GATE CHECK FAIL: %m head clock without a boundary or head shift");
  end

  final $display("GATE CHECK EDGES lane %0d", edges);

endmodule

// SRAM GATES
module citadelle_sram_gate_check (
  input logic clk,
  input logic scan_en,
  input logic enable_register,
  input logic macro_clk
);

  logic access = 1'b1;
  int   edges;

  always @(negedge clk) begin
    access <= scan_en || enable_register;
  end

  always @(posedge macro_clk) begin
    edges++;
    if (access !== 1'b1) $error("GATE CHECK FAIL: %m SRAM clock without an access");
  end

  final $display("GATE CHECK EDGES sram %0d", edges);

endmodule

bind citadelle_lane_group citadelle_lane_gate_check gate_check (
  .clk              (clk),
  .scan_en          (scan_en),
  .active           (active),
  .group_plane      (group_plane),
  .group_boundary   (group_boundary),
  .group_head_shift (group_head_shift),
  .sign_clk         (sign_clk),
  .record_clk       (record_clk),
  .head_clk         (head_clk)
);

bind citadelle_sram citadelle_sram_gate_check gate_check (
  .clk             (clk),
  .scan_en         (scan_en),
  .enable_register (enable_register),
  .macro_clk       (macro_clk)
);

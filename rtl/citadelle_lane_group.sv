// Eight check lanes with their own copy of the sequencer strobes and their own clock gate.
module citadelle_lane_group
  import citadelle_pkg::*;
#(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             active,

  // STROBES FROM THE SEQUENCER
  input  logic [5:0]       plane,
  input  logic             subtract_valid,
  input  logic [4:0]       subtract_slot,
  input  logic             first_iteration,
  input  logic             search_valid,
  input  logic [4:0]       search_slot,
  input  logic             add_valid,
  input  logic [4:0]       add_slot,
  input  logic             head_shift,
  input  logic             head_write,
  input  logic             boundary,
  input  logic             record_odd,

  // DATA
  input  logic [WIDTH-1:0] posterior_bits,
  input  logic [WIDTH-1:0] fifo_bits,
  input  logic [WIDTH-1:0] record_even_bits,
  input  logic [WIDTH-1:0] record_odd_bits,
  output logic [WIDTH-1:0] fifo_write_bits,
  output logic [WIDTH-1:0] record_write_bits,
  output logic [WIDTH-1:0] posterior_write_bits,
  output logic             dirty,
  output logic [GROUP_FAILURES_WIDTH-1:0] failed_count
);

  // CLOCK GATE
  logic gated_clk;

  citadelle_clock_gate gate (
    .clk         (clk),
    .enable      (active || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // STROBE COPY
  logic [5:0] group_plane;
  logic       group_subtract_valid;
  logic [4:0] group_subtract_slot;
  logic       group_first_iteration;
  logic       group_search_valid;
  logic [4:0] group_search_slot;
  logic       group_add_valid;
  logic [4:0] group_add_slot;
  logic       group_head_shift;
  logic       group_head_write;
  logic       group_boundary;
  logic       group_record_odd;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      group_plane <= '0;
      group_subtract_valid <= 1'b0;
      group_subtract_slot <= '0;
      group_first_iteration <= 1'b1;
      group_search_valid <= 1'b0;
      group_search_slot <= '0;
      group_add_valid <= 1'b0;
      group_add_slot <= '0;
      group_head_shift <= 1'b0;
      group_head_write <= 1'b0;
      group_boundary <= 1'b0;
      group_record_odd <= 1'b0;
    end else begin
      group_plane <= plane;
      group_subtract_valid <= subtract_valid;
      group_subtract_slot <= subtract_slot;
      group_first_iteration <= first_iteration;
      group_search_valid <= search_valid;
      group_search_slot <= search_slot;
      group_add_valid <= add_valid;
      group_add_slot <= add_slot;
      group_head_shift <= head_shift;
      group_head_write <= head_write;
      group_boundary <= boundary;
      group_record_odd <= record_odd;
    end
  end

  // LANE CLOCK GATES
  // Each for the registers that load only on its strobes. They sit beside the group's gate and AND
  // its decoding flag in, since a gate below it put those registers a gate deeper than the rest and
  // spread the tree. The lanes keep the strobes as load enables, so that the forced-on gates of
  // shift mode change nothing.
  logic sign_clk;
  logic record_clk;
  logic head_clk;

  citadelle_clock_gate sign_gate (
    .clk         (clk),
    .enable      (active && group_plane[5]),
    .test_enable (scan_en),
    .gated_clk   (sign_clk)
  );

  citadelle_clock_gate record_gate (
    .clk         (clk),
    .enable      (active && group_boundary),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  citadelle_clock_gate head_gate (
    .clk         (clk),
    .enable      (active && (group_boundary || group_head_shift)),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // LANES
  logic [WIDTH-1:0] lane_dirty;

  for (genvar lane = 0; lane < WIDTH; lane++) begin : lanes
    citadelle_lane check_lane (
      .clk                 (gated_clk),
      .sign_clk            (sign_clk),
      .record_clk          (record_clk),
      .head_clk            (head_clk),
      .plane               (group_plane),
      .subtract_valid      (group_subtract_valid),
      .subtract_slot       (group_subtract_slot),
      .first_iteration     (group_first_iteration),
      .search_valid        (group_search_valid),
      .search_slot         (group_search_slot),
      .add_valid           (group_add_valid),
      .add_slot            (group_add_slot),
      .head_shift          (group_head_shift),
      .head_write          (group_head_write),
      .boundary            (group_boundary),
      .record_odd          (group_record_odd),
      .posterior_bit       (posterior_bits[lane]),
      .fifo_bit            (fifo_bits[lane]),
      .record_even_bit     (record_even_bits[lane]),
      .record_odd_bit      (record_odd_bits[lane]),
      .fifo_write_bit      (fifo_write_bits[lane]),
      .record_write_bit    (record_write_bits[lane]),
      .posterior_write_bit (posterior_write_bits[lane]),
      .dirty               (lane_dirty[lane])
    );
  end

  // LAYER TEST
  logic [GROUP_FAILURES_WIDTH-1:0] lane_failures;

  always_comb begin
    lane_failures = '0;
    for (int lane = 0; lane < WIDTH; lane++) begin
      lane_failures = lane_failures + GROUP_FAILURES_WIDTH'(lane_dirty[lane]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      dirty <= 1'b0;
      failed_count <= '0;
    end else begin
      dirty <= |lane_dirty;
      failed_count <= lane_failures;
    end
  end

endmodule

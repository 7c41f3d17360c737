// Check-record pairs of the even and odd layers, on their own clock gate.
module citadelle_check_records
  import citadelle_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             active,

  // REQUESTS
  input  logic             even_enable,
  input  logic             even_write,
  input  logic [7:0]       even_address,
  input  logic             odd_enable,
  input  logic             odd_write,
  input  logic [7:0]       odd_address,
  input  logic [LANES-1:0] write_data,

  // READ DATA
  output logic [LANES-1:0] even_read_data,
  output logic [LANES-1:0] odd_read_data
);

  localparam int HALF = LANES / 2;

  // CLOCK GATE
  logic gated_clk;

  citadelle_clock_gate gate (
    .clk         (clk),
    .enable      (active || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // MACROS
  for (genvar half = 0; half < 2; half++) begin : halves
    citadelle_sram even_record (
      .clk        (gated_clk),
      .reset_n    (reset_n),
      .scan_en    (scan_en),
      .enable     (even_enable),
      .write      (even_write),
      .address    (even_address),
      .write_data (write_data[HALF * half +: HALF]),
      .read_data  (even_read_data[HALF * half +: HALF])
    );

    citadelle_sram odd_record (
      .clk        (gated_clk),
      .reset_n    (reset_n),
      .scan_en    (scan_en),
      .enable     (odd_enable),
      .write      (odd_write),
      .address    (odd_address),
      .write_data (write_data[HALF * half +: HALF]),
      .read_data  (odd_read_data[HALF * half +: HALF])
    );
  end

endmodule

// Ping and pong pairs that hold the Q planes of even and odd layers in lane order.
module citadelle_layer_fifo
  import citadelle_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // REQUESTS
  input  logic             even_enable,
  input  logic             even_write,
  input  logic [7:0]       even_address,
  input  logic             odd_enable,
  input  logic             odd_write,
  input  logic [7:0]       odd_address,
  input  logic [LANES-1:0] write_data,

  // READ DATA
  output logic [LANES-1:0] read_data
);

  localparam int HALF = LANES / 2;

  // MACROS
  logic [LANES-1:0] even_read_data;
  logic [LANES-1:0] odd_read_data;

  for (genvar half = 0; half < 2; half++) begin : halves
    citadelle_sram ping (
      .clk        (clk),
      .reset_n    (reset_n),
      .scan_en    (scan_en),
      .enable     (even_enable),
      .write      (even_write),
      .address    (even_address),
      .write_data (write_data[HALF * half +: HALF]),
      .read_data  (even_read_data[HALF * half +: HALF])
    );

    citadelle_sram pong (
      .clk        (clk),
      .reset_n    (reset_n),
      .scan_en    (scan_en),
      .enable     (odd_enable),
      .write      (odd_write),
      .address    (odd_address),
      .write_data (write_data[HALF * half +: HALF]),
      .read_data  (odd_read_data[HALF * half +: HALF])
    );
  end

  // READ SELECT
  // Only one layer reads the FIFO at a time, so one bus carries both pairs.
  logic odd_read_access;
  logic odd_read_data_select;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      odd_read_access <= 1'b0;
      odd_read_data_select <= 1'b0;
    end else begin
      odd_read_access <= odd_enable && !odd_write;
      odd_read_data_select <= odd_read_access;
    end
  end

  assign read_data = odd_read_data_select ? odd_read_data : even_read_data;

endmodule

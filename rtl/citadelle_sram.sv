// Registered request stage in front of one 256x64 SRAM macro, with the macro's own clock gate.
module citadelle_sram (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        enable_register;
  logic        write_register;
  logic [7:0]  address_register;
  logic [63:0] write_data_register;

  // REQUEST REGISTERS
  // They stay on the gate's input clock: behind the gate, a request after an idle cycle would
  // reach the macro with the old address, and the enable register would never open the gate again.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_register <= 1'b0;
      write_register <= 1'b0;
    end else begin
      enable_register <= enable;
      write_register <= write;
    end
  end

  // The address loads only with a request, so that it does not toggle into an idle macro.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address_register <= '0;
    end else if (enable) begin
      address_register <= address;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && write) begin
      write_data_register <= write_data;
    end
  end

  // MACRO CLOCK GATE
  // The macro draws its clock energy on every edge, ce_in or not, so it sees only the edges of its
  // accesses.
  logic macro_clk;

  citadelle_clock_gate gate (
    .clk         (clk),
    .enable      (enable_register),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // MACRO
  fakeram_256x64 macro (
    .clk     (macro_clk),
    .ce_in   (enable_register),
    .we_in   (write_register),
    .addr_in (address_register),
    .wd_in   (write_data_register),
    .rd_out  (read_data)
  );

endmodule

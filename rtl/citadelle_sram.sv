// Registered request stage in front of one 256x64 SRAM macro.
module citadelle_sram (
  input  logic        clk,
  input  logic        reset_n,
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
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_register <= 1'b0;
      write_register <= 1'b0;
      address_register <= '0;
    end else begin
      enable_register <= enable;
      write_register <= write;
      address_register <= address;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && write) begin
      write_data_register <= write_data;
    end
  end

  // MACRO
  fakeram_256x64 macro (
    .clk     (clk),
    .ce_in   (enable_register),
    .we_in   (write_register),
    .addr_in (address_register),
    .wd_in   (write_data_register),
    .rd_out  (read_data)
  );

endmodule

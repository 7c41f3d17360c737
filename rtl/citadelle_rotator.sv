// Cyclic shift of one 128-bit plane in two pipeline stages.
module citadelle_rotator
  import citadelle_pkg::*;
(
  input  logic             clk,
  input  logic [LANES-1:0] data_in,
  input  logic [6:0]       shift,                  // output bit i takes input bit (i + shift) mod 128
  output logic [LANES-1:0] data_out
);

  localparam int COARSE = 8;

  // STAGE 1
  // Shift by the multiple of eight in shift[6:3].
  logic [LANES-1:0] coarse;
  logic [LANES-1:0] coarse_register;
  logic [2:0]       fine_shift;

  always_comb begin
    coarse = '0;
    for (int step = 0; step < LANES / COARSE; step++) begin
      if (shift[6:3] == 4'(step)) begin
        coarse = LANES'({data_in, data_in} >> (COARSE * step));
      end
    end
  end

  always_ff @(posedge clk) begin
    coarse_register <= coarse;
    fine_shift <= shift[2:0];
  end

  // STAGE 2
  always_comb begin
    data_out = '0;
    for (int step = 0; step < COARSE; step++) begin
      if (fine_shift == 3'(step)) begin
        data_out = LANES'({coarse_register, coarse_register} >> step);
      end
    end
  end

endmodule

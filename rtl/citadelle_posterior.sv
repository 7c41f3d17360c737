// Posterior banks with their request multiplexers, column select and write bypass.
module citadelle_posterior
  import citadelle_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // LOADER CHANNELS
  input  logic             load_lo_valid,
  input  logic             load_lo_bank,
  input  logic [7:0]       load_lo_address,
  input  logic [63:0]      load_lo_data,
  input  logic             load_hi_valid,
  input  logic             load_hi_bank,
  input  logic [7:0]       load_hi_address,
  input  logic [63:0]      load_hi_data,

  // DECODE READ, TWO CYCLES BEFORE THE ACCESS
  input  logic             read_valid,
  input  logic             read_bank,
  input  logic [7:0]       read_base,
  input  logic [2:0]       read_plane,
  input  logic [6:0]       read_column,
  input  logic [6:0]       read_shift,
  output logic [LANES-1:0] read_data,
  output logic [6:0]       read_data_shift,

  // DECODE WRITE, THREE CYCLES BEFORE THE ACCESS
  input  logic             write_valid,
  input  logic             write_bank,
  input  logic [7:0]       write_base,
  input  logic [2:0]       write_plane,
  input  logic [6:0]       write_column,
  input  logic [LANES-1:0] write_data,               // one cycle after the request above

  // UNLOAD READ CHANNEL
  input  logic             unload_read_valid,
  input  logic             unload_read_bank,
  input  logic [7:0]       unload_read_address,
  output logic [LANES-1:0] unload_read_data
);

  localparam int BANKS = 2;
  localparam int HALF = LANES / 2;

  // WRITE REQUEST ALIGNMENT
  logic       write_staged_valid;
  logic       write_staged_bank;
  logic [7:0] write_staged_base;
  logic [2:0] write_staged_plane;
  logic [6:0] write_staged_column;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_staged_valid <= 1'b0;
    end else begin
      write_staged_valid <= write_valid;
    end
    write_staged_bank <= write_bank;
    write_staged_base <= write_base;
    write_staged_plane <= write_plane;
    write_staged_column <= write_column;
  end

  // ADDRESS REGISTERS
  // A read of the plane that is written in the same cycle is served from the write register,
  // and its bank only writes.
  logic             read_request;
  logic             read_request_bank;
  logic [7:0]       read_address;
  logic             bypass;
  logic             write_request;
  logic             write_request_bank;
  logic [7:0]       write_address;
  logic [LANES-1:0] write_register;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_request <= 1'b0;
      bypass <= 1'b0;
      write_request <= 1'b0;
    end else begin
      read_request <= read_valid;
      bypass <= read_valid && write_staged_valid && read_column == write_staged_column && read_plane == write_staged_plane;
      write_request <= write_staged_valid;
    end
    read_request_bank <= read_bank;
    read_address <= read_base + 8'(read_plane);
    write_request_bank <= write_staged_bank;
    write_address <= write_staged_base + 8'(write_staged_plane);
    write_register <= write_data;
  end

  // BANK REQUESTS
  logic       enable [BANKS][2];
  logic       write [BANKS][2];
  logic [7:0] address [BANKS][2];
  logic [HALF-1:0] bank_write_data [BANKS][2];
  logic [HALF-1:0] bank_read_data [BANKS][2];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int half = 0; half < 2; half++) begin
        logic decode_write_hit;
        logic decode_read_hit;
        logic unload_hit;
        logic load_hit;
        logic [7:0] load_address;
        logic [HALF-1:0] load_data;

        decode_write_hit = write_request && write_request_bank == bank[0];
        decode_read_hit = read_request && !bypass && read_request_bank == bank[0];
        unload_hit = unload_read_valid && unload_read_bank == bank[0];
        if (half == 0) begin
          load_hit = load_lo_valid && load_lo_bank == bank[0];
          load_address = load_lo_address;
          load_data = load_lo_data;
        end else begin
          load_hit = load_hi_valid && load_hi_bank == bank[0];
          load_address = load_hi_address;
          load_data = load_hi_data;
        end

        enable[bank][half] = decode_write_hit || decode_read_hit || unload_hit || load_hit;
        write[bank][half] = decode_write_hit || load_hit;
        if (decode_write_hit) begin
          address[bank][half] = write_address;
        end else if (decode_read_hit) begin
          address[bank][half] = read_address;
        end else if (unload_hit) begin
          address[bank][half] = unload_read_address;
        end else begin
          address[bank][half] = load_address;
        end
        bank_write_data[bank][half] = load_hit ? load_data : write_register[HALF * half +: HALF];
      end
    end
  end

  // MACROS
  for (genvar bank = 0; bank < BANKS; bank++) begin : banks
    for (genvar half = 0; half < 2; half++) begin : halves
      citadelle_sram macro (
        .clk        (clk),
        .reset_n    (reset_n),
        .scan_en    (scan_en),
        .enable     (enable[bank][half]),
        .write      (write[bank][half]),
        .address    (address[bank][half]),
        .write_data (bank_write_data[bank][half]),
        .read_data  (bank_read_data[bank][half])
      );
    end
  end

  // COLUMN SELECT AND BYPASS
  logic             read_bank_access;
  logic             read_bank_data;
  logic             bypass_access;
  logic             bypass_data;
  logic [LANES-1:0] bypass_access_value;
  logic [LANES-1:0] bypass_data_value;
  logic [LANES-1:0] bank_data [BANKS];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bypass_access <= 1'b0;
      bypass_data <= 1'b0;
    end else begin
      bypass_access <= bypass;
      bypass_data <= bypass_access;
    end
    read_bank_access <= read_request_bank;
    read_bank_data <= read_bank_access;
    bypass_access_value <= write_register;
    bypass_data_value <= bypass_access_value;
  end

  assign bank_data[0] = {bank_read_data[0][1], bank_read_data[0][0]};
  assign bank_data[1] = {bank_read_data[1][1], bank_read_data[1][0]};

  always_ff @(posedge clk) begin
    if (bypass_data) begin
      read_data <= bypass_data_value;
    end else begin
      read_data <= bank_data[read_bank_data];
    end
  end

  // READ SHIFT ALIGNMENT
  logic [6:0] shift_delay [4];

  always_ff @(posedge clk) begin
    shift_delay[0] <= read_shift;
    for (int stage = 1; stage < 4; stage++) begin
      shift_delay[stage] <= shift_delay[stage - 1];
    end
  end

  assign read_data_shift = shift_delay[3];

  // UNLOAD DATA
  logic unload_bank_access;
  logic unload_bank_data;

  always_ff @(posedge clk) begin
    unload_bank_access <= unload_read_bank;
    unload_bank_data <= unload_bank_access;
  end

  assign unload_read_data = bank_data[unload_bank_data];

endmodule

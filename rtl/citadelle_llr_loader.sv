// LLR stream slave that turns each half column into posterior bit planes.
module citadelle_llr_loader
  import citadelle_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  // LLR STREAM
  input  logic [63:0]            llr_tdata,
  input  logic                   llr_tvalid,
  input  logic                   llr_tlast,
  output logic                   llr_tready,

  // SETTINGS AND RESTART
  input  logic                   accept,
  input  logic [LIMIT_WIDTH-1:0] limit_setting,
  input  logic                   stop_enable_setting,
  input  logic                   settings_valid,

  // POSTERIOR WRITE CHANNELS
  output logic                   load_lo_valid,
  output logic                   load_lo_bank,
  output logic [7:0]             load_lo_address,
  output logic [63:0]            load_lo_data,
  output logic                   load_hi_valid,
  output logic                   load_hi_bank,
  output logic [7:0]             load_hi_address,
  output logic [63:0]            load_hi_data,

  // CODEWORD END
  output logic                   load_done,
  output logic                   load_length_error,
  output logic [LIMIT_WIDTH-1:0] load_limit,
  output logic                   load_stop_enable
);

  localparam int HALVES = 2;
  localparam int SLOTS = 4;                          // beats per half column
  localparam int SLOT_BITS = 16;                     // LLRs per beat
  localparam int LAST_PLANE = POSTERIOR_WIDTH - 1;
  localparam int SIGN_PLANE = LLR_WIDTH - 1;

  // STREAM HANDSHAKE
  logic       ready;
  logic       beat_accepted;
  logic [9:0] beat_index;                            // beat of the codeword, held at the last one on overrun
  logic       overrun;                               // the last beat came without tlast
  logic       last_beat;
  logic       first_beat;

  // The first beat after a core reset waits for the register file's settings.
  assign llr_tready = ready && settings_valid && reset_n;
  assign beat_accepted = llr_tvalid && llr_tready;
  assign last_beat = beat_index == 10'(LLR_BEATS - 1);
  assign first_beat = beat_index == '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready <= 1'b1;
    end else if (beat_accepted && llr_tlast) begin
      ready <= 1'b0;
    end else if (accept) begin
      ready <= 1'b1;
    end
  end

  // FRAMING
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_index <= '0;
      overrun <= 1'b0;
    end else if (beat_accepted) begin
      if (llr_tlast) begin
        beat_index <= '0;
        overrun <= 1'b0;
      end else if (last_beat) begin
        overrun <= 1'b1;
      end else begin
        beat_index <= beat_index + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_done <= 1'b0;
      load_length_error <= 1'b0;
    end else begin
      load_done <= beat_accepted && llr_tlast;
      if (beat_accepted && llr_tlast) begin
        load_length_error <= !last_beat || overrun;
      end
    end
  end

  // SETTINGS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_limit <= LIMIT_RESET;
      load_stop_enable <= STOP_ENABLE_RESET;
    end else if (beat_accepted && first_beat) begin
      load_limit <= limit_setting;
      load_stop_enable <= stop_enable_setting;
    end
  end

  // BIT PLANE COLLECTION
  // The collection registers run on a clock that pulses only for accepted beats, so the slot
  // selects below need no stream qualifier and llr_tvalid reaches just the gate enable. Beats
  // after an overrun may overwrite the last half, which is harmless because that codeword is
  // never decoded.
  logic                  gated_clk;
  logic [1:0]            slot;
  logic                  half;
  logic [SLOT_BITS-1:0]  beat_planes [LLR_WIDTH];
  logic [63:0]           planes [HALVES][LLR_WIDTH];

  assign slot = beat_index[1:0];
  assign half = beat_index[2];

  citadelle_clock_gate collect_gate (
    .clk         (clk),
    .enable      ((llr_tvalid && ready) || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_comb begin
    for (int plane = 0; plane < LLR_WIDTH; plane++) begin
      for (int llr = 0; llr < SLOT_BITS; llr++) begin
        beat_planes[plane][llr] = llr_tdata[LLR_WIDTH * llr + plane];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int target = 0; target < HALVES; target++) begin
      for (int position = 0; position < SLOTS; position++) begin
        if (half == target[0] && slot == position[1:0]) begin
          for (int plane = 0; plane < LLR_WIDTH; plane++) begin
            planes[target][plane][SLOT_BITS * position +: SLOT_BITS] <= beat_planes[plane];
          end
        end
      end
    end
  end

  // COLUMN PLACE
  // Looked up one beat ahead, so a half ends with its base address already registered. The table
  // is padded to 128 entries, so that every value of the 7-bit column count reads a defined entry.
  localparam int COLUMN_ENTRIES = 128;

  function automatic logic [COLUMN_ENTRIES-1:0][7:0] column_base_table();
    for (int column = 0; column < COLUMN_ENTRIES; column++) begin
      column_base_table[column] = column < COLUMNS ? 8'(POSTERIOR_WIDTH * citadelle_code_pkg::COLUMN_INDEX[column]) : '0;
    end
  endfunction

  function automatic logic [COLUMN_ENTRIES-1:0] column_bank_table();
    for (int column = 0; column < COLUMN_ENTRIES; column++) begin
      column_bank_table[column] = column < COLUMNS ? 1'(citadelle_code_pkg::COLUMN_BANK[column]) : 1'b0;
    end
  endfunction

  localparam logic [COLUMN_ENTRIES-1:0][7:0] COLUMN_BASE = column_base_table();
  localparam logic [COLUMN_ENTRIES-1:0]      COLUMN_BANK_BIT = column_bank_table();

  logic [6:0] column;
  logic [7:0] next_base;
  logic       next_bank;

  assign column = beat_index[9:3];

  always_ff @(posedge clk) begin
    next_base <= COLUMN_BASE[column];
    next_bank <= COLUMN_BANK_BIT[column];
  end

  // PLANE WRITES
  // A half is written over the six cycles after its last beat. The next beat of the same half
  // may overwrite the first slot before the last sign plane goes out, so that slot of the sign
  // plane is kept aside one cycle earlier.
  logic                 half_complete [HALVES];
  logic                 write_active [HALVES];
  logic [2:0]           write_plane [HALVES];
  logic                 write_bank [HALVES];
  logic [7:0]           write_address [HALVES];
  logic [SLOT_BITS-1:0] sign_hold [HALVES];
  logic [63:0]          write_data [HALVES];

  always_comb begin
    for (int target = 0; target < HALVES; target++) begin
      half_complete[target] = beat_accepted && !overrun && half == target[0] && slot == 2'(SLOTS - 1);
    end
  end

  always_ff @(posedge clk) begin
    for (int target = 0; target < HALVES; target++) begin
      if (!reset_n) begin
        write_active[target] <= 1'b0;
        write_plane[target] <= '0;
      end else if (half_complete[target]) begin
        write_active[target] <= 1'b1;
        write_plane[target] <= '0;
      end else if (write_active[target]) begin
        write_active[target] <= write_plane[target] != 3'(LAST_PLANE);
        write_plane[target] <= write_plane[target] + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int target = 0; target < HALVES; target++) begin
      if (!reset_n) begin
        write_bank[target] <= 1'b0;
        write_address[target] <= '0;
      end else if (half_complete[target]) begin
        write_bank[target] <= next_bank;
        write_address[target] <= next_base;
      end else if (write_active[target]) begin
        write_address[target] <= write_address[target] + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int target = 0; target < HALVES; target++) begin
      if (write_plane[target] == 3'(LAST_PLANE - 1)) begin
        sign_hold[target] <= planes[target][SIGN_PLANE][SLOT_BITS-1:0];
      end
    end
  end

  always_comb begin
    for (int target = 0; target < HALVES; target++) begin
      case (write_plane[target])
        3'd0: write_data[target] = planes[target][0];
        3'd1: write_data[target] = planes[target][1];
        3'd2: write_data[target] = planes[target][2];
        3'd3: write_data[target] = planes[target][SIGN_PLANE];
        3'd4: write_data[target] = planes[target][SIGN_PLANE];
        default: write_data[target] = {planes[target][SIGN_PLANE][63:SLOT_BITS], sign_hold[target]};
      endcase
    end
  end

  // CHANNEL OUTPUTS
  assign load_lo_valid = write_active[0];
  assign load_lo_bank = write_bank[0];
  assign load_lo_address = write_address[0];
  assign load_lo_data = write_data[0];
  assign load_hi_valid = write_active[1];
  assign load_hi_bank = write_bank[1];
  assign load_hi_address = write_address[1];
  assign load_hi_data = write_data[1];

endmodule

// Shared sizes, schedule constants and register map of the decoder.
package citadelle_pkg;

  // CODE AND LANES
  localparam int LANES = 128;
  localparam int CIRCULANT = 128;
  localparam int COLUMNS = 72;
  localparam int INFO_COLUMNS = 64;
  localparam int LAYERS = 8;
  localparam int ROW_WEIGHT = 27;
  localparam int BANK_COLUMNS = 36;

  // NUMBER FORMATS
  localparam int LLR_WIDTH = 4;
  localparam int POSTERIOR_WIDTH = 6;
  localparam int MAGNITUDE_WIDTH = 4;
  localparam int INDEX_WIDTH = 5;
  localparam int MESSAGE_OFFSET = 1;
  localparam int MAGNITUDE_MAX = 15;

  // SCHEDULE
  // Cycles count from the first posterior read of a layer, the cycle at whose end the bank samples it.
  localparam int SLOT_CYCLES = 6;                  // planes of one column
  localparam int READ_SLOTS = 27;
  localparam int LAYER_INTERVAL = 168;             // T: 27 read slots and one idle slot
  localparam int WRITE_DELAY = 186;                // D: first write-back of a layer after its first read
  localparam int LOAD_GAP = 9;                     // first read of layer 0 after the last LLR beat
  localparam int UNLOAD_CYCLES = 131;              // status beat after the last write-back
  localparam int READ_LATENCY = 4;                 // bank read to lane register, at most
  localparam int WRITE_LATENCY = 4;                // lane output register to bank, at most

  // LAYER FIFO AND CHECK-RECORD ACCESSES
  // Offsets from the layer's first posterior read. Plane q of slot k goes at 6k + q + offset.
  localparam int FIFO_WRITE_OFFSET = 11;
  localparam int FIFO_READ_OFFSET = 174;
  localparam int RECORD_PLANES = 40;
  localparam int RECORD_MIN1_PLANE = 0;
  localparam int RECORD_MIN2_PLANE = 4;
  localparam int RECORD_INDEX_PLANE = 8;
  localparam int RECORD_SIGN_PLANE = 13;
  localparam int RECORD_HEAD_PLANES = 13;
  // The head reads skip cycles 3 and 4 of each slot, which carry the record writes of the layer two back.
  localparam int RECORD_HEAD_READ_OFFSET [RECORD_HEAD_PLANES] = '{
    -19, -18, -17, -16, -13, -12, -11, -10, -7, -6, -5, -4, -1
  };
  localparam int RECORD_SIGN_READ_OFFSET = 1;      // sign of slot k at 6k + 1
  localparam int RECORD_HEAD_WRITE_OFFSET = 172;   // head plane i at 6i + 172
  localparam int RECORD_SIGN_WRITE_OFFSET = 183;   // sign of slot k at 6k + 183

  // SETTINGS
  localparam int LIMIT_WIDTH = 4;
  localparam logic [3:0] LIMIT_RESET = 4'd4;
  localparam logic STOP_ENABLE_RESET = 1'b1;
  localparam int LAYERS_USED_WIDTH = 7;

  // STATUS WORD
  localparam int STATUS_CONVERGED = 0;
  localparam int STATUS_LIMIT_REACHED = 1;
  localparam int STATUS_LENGTH_ERROR = 2;
  localparam int STATUS_CLEAN = 3;
  localparam int STATUS_LAYERS_LSB = 8;
  localparam int STATUS_LIMIT_LSB = 16;
  localparam int STATUS_STOP_ENABLE = 20;
  localparam int STATUS_FAILURES_LSB = 21;

  // FAILED ROW TESTS
  localparam int GROUP_FAILURES_WIDTH = 4;         // 0 to 8 in a group of eight lanes
  localparam int LAYER_FAILURES_WIDTH = $clog2(LANES + 1);
  localparam int FAILURES_WIDTH = $clog2(LAYERS * LANES + 1);

  // REGISTER MAP
  localparam logic [7:0] REGISTER_ID = 8'h00;
  localparam logic [7:0] REGISTER_CONTROL = 8'h01;
  localparam logic [7:0] REGISTER_STATUS = 8'h02;
  localparam logic [7:0] REGISTER_COUNT = 8'h03;
  localparam logic [31:0] ID_VALUE = 32'h4C44_5043;
  localparam int COUNT_WIDTH = 16;

  // STREAMS
  localparam int BEATS_PER_COLUMN = 8;
  localparam int LLR_BEATS = COLUMNS * BEATS_PER_COLUMN;
  localparam int OUTPUT_BEATS = INFO_COLUMNS * 2;

endpackage

// Decoded stream master that reads the sign planes and sends the status beat.
module citadelle_output
  import citadelle_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,

  // DECODE RESULT
  input  logic                         decode_done,
  input  logic                         status_converged,
  input  logic                         status_limit_reached,
  input  logic                         status_length_error,
  input  logic [LAYERS_USED_WIDTH-1:0] status_layers,
  input  logic [LIMIT_WIDTH-1:0]       status_limit,
  input  logic                         status_stop_enable,
  input  logic [FAILURES_WIDTH-1:0]    status_failures,

  // POSTERIOR READ CHANNEL
  output logic                         unload_read_valid,
  output logic                         unload_read_bank,
  output logic [7:0]                   unload_read_address,
  input  logic [127:0]                 unload_read_data,

  // DECODED STREAM
  output logic [63:0]                  dec_tdata,
  output logic                         dec_tvalid,
  output logic                         dec_tlast,
  input  logic                         dec_tready,

  // HANDOVER
  output logic                         unload_done,
  output logic                         status_valid,
  output logic [63:0]                  status_word
);

  localparam int ENTRIES = 2;                        // buffered columns
  localparam int SIGN_PLANE = POSTERIOR_WIDTH - 1;
  localparam logic [7:0] DATA_BEATS = 8'(OUTPUT_BEATS);

  // STATUS CAPTURE
  logic                         status_pending;
  logic                         converged;
  logic                         limit_reached;
  logic                         length_error;
  logic [LAYERS_USED_WIDTH-1:0] layers;
  logic [LIMIT_WIDTH-1:0]       limit;
  logic                         stop_enable;
  logic                         load_status;
  logic [FAILURES_WIDTH-1:0]    failures;
  logic [FAILURES_WIDTH-1:0]    failures_taken;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      converged <= 1'b0;
      limit_reached <= 1'b0;
      length_error <= 1'b0;
      layers <= '0;
      limit <= '0;
      stop_enable <= 1'b0;
    end else if (decode_done) begin
      converged <= status_converged;
      limit_reached <= status_limit_reached;
      length_error <= status_length_error;
      layers <= status_layers;
      limit <= status_limit;
      stop_enable <= status_stop_enable;
    end
  end

  always_comb begin
    status_word = '0;
    status_word[STATUS_CONVERGED] = converged;
    status_word[STATUS_LIMIT_REACHED] = limit_reached;
    status_word[STATUS_LENGTH_ERROR] = length_error;
    status_word[STATUS_LAYERS_LSB +: LAYERS_USED_WIDTH] = layers;
    status_word[STATUS_LIMIT_LSB +: LIMIT_WIDTH] = limit;
    status_word[STATUS_STOP_ENABLE] = stop_enable;
    status_word[STATUS_FAILURES_LSB +: FAILURES_WIDTH] = failures;
  end

  // FAILED ROW TESTS
  // The status beat takes U from the sequencer on the same edge as failures, which then holds it
  // for STATUS. A length error runs no layer, so its U is forced to 0.
  assign failures_taken = length_error ? '0 : status_failures;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      failures <= '0;
    end else if (load_status) begin
      failures <= failures_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_pending <= 1'b0;
    end else if (decode_done) begin
      status_pending <= 1'b1;
    end else if (load_status) begin
      status_pending <= 1'b0;
    end
  end

  // SIGN PLANE READS
  // A read is issued at most every other cycle, and only while the column buffer has room for
  // every column in flight, so dec_tready never reaches the read request.
  logic       reading;
  logic [5:0] read_column;
  logic [7:0] read_address;
  logic       read_bank;
  logic       issue;
  logic       read_pending;                          // issued in the previous cycle
  logic       arriving;
  logic [1:0] columns_held;
  logic       room;

  assign room = 3'(columns_held) + 3'(read_pending) + 3'(arriving) <= 3'd1;
  assign issue = (decode_done && !status_length_error) || (reading && !read_pending && room);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reading <= 1'b0;
      read_column <= '0;
      read_pending <= 1'b0;
      arriving <= 1'b0;
    end else begin
      if (issue) begin
        reading <= read_column != 6'(INFO_COLUMNS - 1);
        read_column <= read_column + 6'd1;
      end
      read_pending <= issue;
      arriving <= read_pending;
    end
  end

  // SIGN PLANE PLACE
  // One entry per information column, so the 6-bit column count indexes the whole table.
  function automatic logic [INFO_COLUMNS-1:0][7:0] sign_address_table();
    for (int column = 0; column < INFO_COLUMNS; column++) begin
      sign_address_table[column] = 8'(POSTERIOR_WIDTH * citadelle_code_pkg::COLUMN_INDEX[column] + SIGN_PLANE);
    end
  endfunction

  function automatic logic [INFO_COLUMNS-1:0] sign_bank_table();
    for (int column = 0; column < INFO_COLUMNS; column++) begin
      sign_bank_table[column] = 1'(citadelle_code_pkg::COLUMN_BANK[column]);
    end
  endfunction

  localparam logic [INFO_COLUMNS-1:0][7:0] SIGN_ADDRESS = sign_address_table();
  localparam logic [INFO_COLUMNS-1:0]      SIGN_BANK = sign_bank_table();

  always_ff @(posedge clk) begin
    read_address <= SIGN_ADDRESS[read_column];
    read_bank <= SIGN_BANK[read_column];
  end

  assign unload_read_valid = issue;
  assign unload_read_bank = read_bank;
  assign unload_read_address = read_address;

  // COLUMN BUFFER
  logic         gated_clk;
  logic [127:0] entry_data [ENTRIES];
  logic         entry_valid [ENTRIES];
  logic         entry_upper [ENTRIES];               // the low half has been sent
  logic         write_index;
  logic         read_index;
  logic         head_valid;
  logic [63:0]  head_data;
  logic         output_free;
  logic         load_head;
  logic         bypass;

  citadelle_clock_gate buffer_gate (
    .clk         (clk),
    .enable      (arriving || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (write_index == entry[0]) begin
        entry_data[entry] <= unload_read_data;
      end
    end
  end

  assign head_valid = entry_valid[read_index];
  assign head_data = entry_upper[read_index] ? entry_data[read_index][127:64] : entry_data[read_index][63:0];
  assign output_free = !dec_tvalid || dec_tready;
  assign load_head = output_free && head_valid;
  assign bypass = output_free && !head_valid && arriving;

  // NEXT BEAT
  // What the output register takes when it is free is prepared from registers alone, and
  // dec_tready only selects it, so that the port's path is one multiplexer and its fan-out.
  // The beat's clean bit reads the sequencer's U, because failures loads on the same edge as the
  // beat and still holds the previous codeword's U. A length error needs no term of its own: it
  // reports neither converged nor limit reached.
  logic [7:0]  beats_left;                           // data beats not yet in the output register
  logic        next_valid;
  logic        next_status;
  logic [63:0] next_data;

  assign next_status = !head_valid && !arriving && status_pending && beats_left == '0;
  assign next_valid = head_valid || arriving || next_status;

  always_comb begin
    next_data = dec_tdata;
    if (head_valid) begin
      next_data = head_data;
    end else if (arriving) begin
      next_data = unload_read_data[63:0];
    end else if (next_status) begin
      next_data = status_word;
      next_data[STATUS_CLEAN] = converged || (limit_reached && status_failures == '0);
      next_data[STATUS_FAILURES_LSB +: FAILURES_WIDTH] = failures_taken;
    end
  end

  always_comb begin
    columns_held = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      columns_held = columns_held + 2'(entry_valid[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index <= 1'b0;
      read_index <= 1'b0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_valid[entry] <= 1'b0;
        entry_upper[entry] <= 1'b0;
      end
    end else begin
      if (load_head) begin
        if (entry_upper[read_index]) begin
          entry_valid[read_index] <= 1'b0;
          read_index <= !read_index;
        end else begin
          entry_upper[read_index] <= 1'b1;
        end
      end
      if (arriving) begin
        entry_valid[write_index] <= 1'b1;
        entry_upper[write_index] <= bypass;
        write_index <= !write_index;
      end
    end
  end

  // DECODED STREAM
  logic       stream_valid;

  assign load_status = output_free && next_status;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beats_left <= '0;
    end else if (decode_done) begin
      beats_left <= status_length_error ? '0 : DATA_BEATS;
    end else if (load_head || bypass) begin
      beats_left <= beats_left - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stream_valid <= 1'b0;
      dec_tlast <= 1'b0;
      dec_tdata <= '0;
    end else if (output_free) begin
      stream_valid <= next_valid;
      dec_tlast <= next_status;
      dec_tdata <= next_data;
    end
  end

  assign dec_tvalid = stream_valid && reset_n;
  assign unload_done = dec_tvalid && dec_tready && dec_tlast;
  assign status_valid = unload_done;

endmodule

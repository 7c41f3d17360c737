// Layer schedule, memory requests, lane strobes and stop rule of the decoder.
module citadelle_sequencer
  import citadelle_pkg::*;
  import citadelle_code_pkg::*;
#(
  parameter int GROUPS = 16
) (
  input  logic                         clk,
  input  logic                         reset_n,

  // CODEWORD START
  input  logic                         load_done,
  input  logic                         load_length_error,
  input  logic [LIMIT_WIDTH-1:0]       load_limit,
  input  logic                         load_stop_enable,

  // POSTERIOR READ, TWO CYCLES BEFORE THE ACCESS
  output logic                         read_valid,
  output logic                         read_bank,
  output logic [7:0]                   read_base,
  output logic [2:0]                   read_plane,
  output logic [6:0]                   read_column,
  output logic [6:0]                   read_shift,

  // POSTERIOR WRITE, THREE CYCLES BEFORE THE ACCESS
  output logic                         write_valid,
  output logic                         write_bank,
  output logic [7:0]                   write_base,
  output logic [2:0]                   write_plane,
  output logic [6:0]                   write_column,
  output logic [6:0]                   write_shift,

  // LAYER FIFO REQUESTS
  output logic                         fifo_even_enable,
  output logic                         fifo_even_write,
  output logic [7:0]                   fifo_even_address,
  output logic                         fifo_odd_enable,
  output logic                         fifo_odd_write,
  output logic [7:0]                   fifo_odd_address,

  // CHECK-RECORD REQUESTS
  output logic                         record_even_enable,
  output logic                         record_even_write,
  output logic [7:0]                   record_even_address,
  output logic                         record_odd_enable,
  output logic                         record_odd_write,
  output logic [7:0]                   record_odd_address,

  // LANE STROBES, ONE CYCLE BEFORE THE LANE CYCLE
  output logic                         lanes_active,
  output logic [5:0]                   lane_plane,
  output logic                         subtract_valid,
  output logic [4:0]                   subtract_slot,
  output logic                         first_iteration,
  output logic                         search_valid,
  output logic [4:0]                   search_slot,
  output logic                         add_valid,
  output logic [4:0]                   add_slot,
  output logic                         head_shift,
  output logic                         head_write,
  output logic                         boundary,
  output logic                         record_odd,
  input  logic [GROUPS-1:0]            group_dirty,
  input  logic [GROUPS-1:0][GROUP_FAILURES_WIDTH-1:0] group_failures,

  // STATUS
  output logic                         decode_done,
  output logic                         status_converged,
  output logic                         status_limit_reached,
  output logic                         status_length_error,
  output logic [LAYERS_USED_WIDTH-1:0] status_layers,
  output logic [LIMIT_WIDTH-1:0]       status_limit,
  output logic                         status_stop_enable,
  output logic [FAILURES_WIDTH-1:0]    status_failures
);

  // LAYER TIME
  // Every event of a layer is placed on its own time, which is LEAD at the layer's first
  // posterior read. Three layers are in flight at most.
  localparam int LEAD = 24;
  localparam int TRACKS = 3;
  localparam int LAYER_CYCLES = READ_SLOTS * SLOT_CYCLES;
  localparam int FIRST_TIME = LEAD - LOAD_GAP + 2;   // time of layer 0 in the cycle after load_done
  localparam int LAUNCH_TIME = LAYER_INTERVAL - 1;
  localparam int HEAD_READ_SPAN = RECORD_HEAD_READ_OFFSET[RECORD_HEAD_PLANES-1] - RECORD_HEAD_READ_OFFSET[0];

  // STREAMS
  // A stream walks the slots and planes of one layer. Its state comes one cycle before the
  // registered outputs that it drives.
  localparam int STREAMS = 11;
  localparam int STREAM_READ = 0;
  localparam int STREAM_WRITE = 1;
  localparam int STREAM_FIFO_WRITE = 2;
  localparam int STREAM_FIFO_READ = 3;
  localparam int STREAM_SIGN_READ = 4;
  localparam int STREAM_HEAD_READ = 5;
  localparam int STREAM_HEAD_WRITE = 6;
  localparam int STREAM_SIGN_WRITE = 7;
  localparam int STREAM_SUBTRACT = 8;
  localparam int STREAM_SEARCH = 9;
  localparam int STREAM_ADD = 10;

  localparam int STREAM_START [STREAMS] = '{
    LEAD - 4,                                        // posterior read address at its access - 2
    LEAD + WRITE_DELAY - WRITE_LATENCY - 1,          // write rotation at its access - 3
    LEAD + FIFO_WRITE_OFFSET - 3,
    LEAD + FIFO_READ_OFFSET - 3,
    LEAD + RECORD_SIGN_READ_OFFSET - 3,
    LEAD + RECORD_HEAD_READ_OFFSET[0] - 3,
    LEAD + RECORD_HEAD_WRITE_OFFSET - 4,             // lane strobe one cycle ahead of the request
    LEAD + RECORD_SIGN_WRITE_OFFSET - 3,
    LEAD + READ_LATENCY - 3,
    LEAD + READ_LATENCY + SLOT_CYCLES - 3,
    LEAD + FIFO_READ_OFFSET - 1
  };

  localparam int STREAM_LAST_SLOT [STREAMS] = '{
    READ_SLOTS - 1, READ_SLOTS - 1, READ_SLOTS - 1, READ_SLOTS - 1, READ_SLOTS - 1,
    HEAD_READ_SPAN / SLOT_CYCLES, RECORD_HEAD_PLANES - 1, READ_SLOTS - 1,
    READ_SLOTS - 1, READ_SLOTS - 1, READ_SLOTS - 1
  };

  localparam int STREAM_LAST_PLANE [STREAMS] = '{
    SLOT_CYCLES - 1, SLOT_CYCLES - 1, SLOT_CYCLES - 1, SLOT_CYCLES - 1, SLOT_CYCLES - 1,
    HEAD_READ_SPAN % SLOT_CYCLES, 1, SLOT_CYCLES - 1,
    SLOT_CYCLES - 1, SLOT_CYCLES - 1, SLOT_CYCLES - 1
  };

  // Record reads start from the second iteration.
  localparam logic [STREAMS-1:0] STREAM_RECORD_READ = (STREAMS'(1) << STREAM_SIGN_READ) | (STREAMS'(1) << STREAM_HEAD_READ);

  // OTHER EVENTS
  localparam int EVENTS = STREAMS + 5;
  localparam int EVENT_BOUNDARY_START = STREAMS;
  localparam int EVENT_BOUNDARY_END = STREAMS + 1;
  localparam int EVENT_RECORD_PARITY = STREAMS + 2;
  localparam int EVENT_DECISION = STREAMS + 3;
  localparam int EVENT_DONE = STREAMS + 4;

  localparam int EVENT_TIME [EVENTS] = '{
    STREAM_START[0], STREAM_START[1], STREAM_START[2], STREAM_START[3],
    STREAM_START[4], STREAM_START[5], STREAM_START[6], STREAM_START[7],
    STREAM_START[8], STREAM_START[9], STREAM_START[10],
    LEAD,                                            // lane boundary at the layer's first read + 2
    LEAD + LAYER_INTERVAL,                           // lane boundary at the end of its subtract
    LEAD + 1,
    LEAD + 2 * LAYER_INTERVAL + 4,                   // layer test reaches the sequencer
    LEAD + WRITE_DELAY + LAYER_CYCLES - 2            // decode_done at the last write
  };

  localparam int END_TIME = LEAD + WRITE_DELAY + LAYER_CYCLES - 1;

  // LAYER TRACKS
  logic       track_valid [TRACKS];
  logic [6:0] track_layer [TRACKS];
  logic [8:0] track_time [TRACKS];
  logic       track_final [TRACKS];
  logic       track_last [TRACKS];                 // the layer is the last one the limit allows
  logic [1:0] newest;
  logic [1:0] next_track;
  logic       stopping;
  logic       launch_first;
  logic       launch_next;
  logic [LIMIT_WIDTH-1:0] limit;
  logic       stop_enable;
  logic [6:0] limit_layers;

  logic             event_hit [EVENTS];
  logic [6:0]       event_layer [EVENTS];
  logic [1:0]       event_track [EVENTS];

  always_comb begin
    for (int event_index = 0; event_index < EVENTS; event_index++) begin
      event_hit[event_index] = 1'b0;
      event_layer[event_index] = '0;
      event_track[event_index] = '0;
      for (int track = 0; track < TRACKS; track++) begin
        if (track_valid[track] && track_time[track] == 9'(EVENT_TIME[event_index])) begin
          event_hit[event_index] = 1'b1;
          event_layer[event_index] = track_layer[track];
          event_track[event_index] = 2'(track);
        end
      end
    end
  end

  assign limit_layers = {limit, 3'b000};
  assign next_track = newest == 2'd2 ? 2'd0 : newest + 2'd1;
  assign launch_first = load_done && !load_length_error;

  // STOP RULE
  // The decision is registered before it ends the other layers, which leaves it a cycle of its
  // own. No stream of those layers starts in that cycle, and the six cycles to the last write of
  // the stopping layer are enough.
  logic       any_dirty;
  logic [3:0] clean_run;
  logic [3:0] clean_run_next;
  logic       decision;
  logic [6:0] decision_layer;
  logic [1:0] decision_track;
  logic       decision_last;
  logic       converged_now;
  logic       stop;
  logic       stopped;
  logic [1:0] stopped_track;
  logic [6:0] stopped_layer;
  logic       stopped_converged;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      any_dirty <= 1'b0;
    end else begin
      any_dirty <= |group_dirty;
    end
  end

  assign decision = event_hit[EVENT_DECISION];
  assign decision_layer = event_layer[EVENT_DECISION];
  assign decision_track = event_track[EVENT_DECISION];
  assign clean_run_next = any_dirty ? '0 : (clean_run == 4'(LAYERS) ? clean_run : clean_run + 4'd1);
  assign converged_now = stop_enable && clean_run_next == 4'(LAYERS);
  assign stop = decision && (converged_now || decision_last);

  always_comb begin
    decision_last = 1'b0;
    for (int track = 0; track < TRACKS; track++) begin
      if (decision_track == 2'(track)) begin
        decision_last = track_last[track];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stopped <= 1'b0;
    end else begin
      stopped <= stop;
    end
    stopped_track <= decision_track;
    stopped_layer <= decision_layer;
    stopped_converged <= converged_now;
  end

  logic       newest_valid;
  logic [8:0] newest_time;
  logic [6:0] newest_layer;
  logic       newest_last;

  always_comb begin
    newest_valid = 1'b0;
    newest_time = '0;
    newest_layer = '0;
    newest_last = 1'b0;
    for (int track = 0; track < TRACKS; track++) begin
      if (newest == 2'(track)) begin
        newest_valid = track_valid[track];
        newest_time = track_time[track];
        newest_layer = track_layer[track];
        newest_last = track_last[track];
      end
    end
  end

  assign launch_next = newest_valid && newest_time == 9'(LAUNCH_TIME) && !newest_last && !stopping && !stopped;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int track = 0; track < TRACKS; track++) begin
        track_valid[track] <= 1'b0;
        track_layer[track] <= '0;
        track_time[track] <= '0;
        track_final[track] <= 1'b0;
        track_last[track] <= 1'b0;
      end
      newest <= '0;
      stopping <= 1'b0;
    end else begin
      for (int track = 0; track < TRACKS; track++) begin
        if (track_valid[track]) begin
          track_time[track] <= track_time[track] + 9'd1;
          if (track_time[track] == 9'(END_TIME)) begin
            track_valid[track] <= 1'b0;
          end
        end
        if (stopped) begin
          if (stopped_track == 2'(track)) begin
            track_final[track] <= 1'b1;
          end else begin
            track_valid[track] <= 1'b0;
          end
        end
      end
      if (stop) begin
        stopping <= 1'b1;
      end
      if (launch_first) begin
        track_valid[0] <= 1'b1;
        track_layer[0] <= '0;
        track_time[0] <= 9'(FIRST_TIME);
        track_final[0] <= 1'b0;
        track_last[0] <= 1'b0;
        newest <= '0;
        stopping <= 1'b0;
      end else if (launch_next) begin
        for (int track = 0; track < TRACKS; track++) begin
          if (next_track == 2'(track)) begin
            track_valid[track] <= 1'b1;
            track_layer[track] <= newest_layer + 7'd1;
            track_time[track] <= '0;
            track_final[track] <= 1'b0;
            track_last[track] <= newest_layer + 7'd2 == limit_layers;
          end
        end
        newest <= next_track;
      end
    end
  end

  // SETTINGS AND STATUS
  logic done_now;

  always_comb begin
    done_now = 1'b0;
    for (int track = 0; track < TRACKS; track++) begin
      if (track_valid[track] && track_final[track] && track_time[track] == 9'(EVENT_TIME[EVENT_DONE])) begin
        done_now = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      limit <= LIMIT_RESET;
      stop_enable <= STOP_ENABLE_RESET;
      clean_run <= '0;
      decode_done <= 1'b0;
      status_converged <= 1'b0;
      status_limit_reached <= 1'b0;
      status_length_error <= 1'b0;
      status_layers <= '0;
      status_limit <= LIMIT_RESET;
      status_stop_enable <= STOP_ENABLE_RESET;
    end else begin
      decode_done <= (load_done && load_length_error) || done_now;
      if (load_done) begin
        limit <= load_limit;
        stop_enable <= load_stop_enable;
        clean_run <= '0;
        status_converged <= 1'b0;
        status_limit_reached <= 1'b0;
        status_length_error <= load_length_error;
        status_layers <= '0;
        status_limit <= load_limit;
        status_stop_enable <= load_stop_enable;
      end else begin
        if (decision) begin
          clean_run <= clean_run_next;
        end
        if (stopped) begin
          status_converged <= stopped_converged;
          status_limit_reached <= !stopped_converged;
          status_layers <= stopped_layer + 7'd1;
        end
      end
    end
  end

  // FAILED ROW TESTS
  // The 16 group counts are added in three registered steps: two neighbouring groups at a time,
  // then eight groups at a time, then the two halves into the layer count. The window takes the
  // layer count two cycles after the decision that judges the layer. The eight stored counts are
  // summed by a registered tree of two-input adders, which settles three cycles after the window
  // moves, long before the status beat is loaded. In release 1.1 the count was added in two steps
  // (four groups, then the four sums), which missed the fast grade's 0.833 ns period at SS by
  // about 75 and 65 ps (design review, "Review of release 2.0", G2); the third step splits both.
  localparam int PAIRS = GROUPS / 2;
  localparam int HALVES = 2;
  localparam int HALF_PAIRS = PAIRS / HALVES;
  localparam int PAIR_FAILURES_WIDTH = $clog2(2 * LANES / GROUPS + 1);
  localparam int HALF_FAILURES_WIDTH = $clog2(LANES / HALVES + 1);

  logic [PAIR_FAILURES_WIDTH-1:0]  pair_failures [PAIRS];
  logic [HALF_FAILURES_WIDTH-1:0]  half_failures_next [HALVES];
  logic [HALF_FAILURES_WIDTH-1:0]  half_failures [HALVES];
  logic [LAYER_FAILURES_WIDTH-1:0] layer_failures;
  logic                            decision_taken;
  logic                            window_shift;
  logic [LAYER_FAILURES_WIDTH-1:0] window_counts [LAYERS];
  logic [LAYER_FAILURES_WIDTH:0]   pair_sums [LAYERS / 2];
  logic [LAYER_FAILURES_WIDTH+1:0] half_sums [2];
  logic [FAILURES_WIDTH-1:0]       window_sum;

  always_comb begin
    for (int half = 0; half < HALVES; half++) begin
      half_failures_next[half] = '0;
      for (int pair = 0; pair < HALF_PAIRS; pair++) begin
        half_failures_next[half] = half_failures_next[half]
          + HALF_FAILURES_WIDTH'(pair_failures[HALF_PAIRS * half + pair]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_failures[pair] <= '0;
      end
      for (int half = 0; half < HALVES; half++) begin
        half_failures[half] <= '0;
      end
      layer_failures <= '0;
      decision_taken <= 1'b0;
      window_shift <= 1'b0;
    end else begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_failures[pair] <= PAIR_FAILURES_WIDTH'(group_failures[2 * pair])
          + PAIR_FAILURES_WIDTH'(group_failures[2 * pair + 1]);
      end
      for (int half = 0; half < HALVES; half++) begin
        half_failures[half] <= half_failures_next[half];
      end
      layer_failures <= LAYER_FAILURES_WIDTH'(half_failures[0]) + LAYER_FAILURES_WIDTH'(half_failures[1]);
      decision_taken <= decision;
      window_shift <= decision_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || load_done) begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        window_counts[layer] <= '0;
      end
      for (int pair = 0; pair < LAYERS / 2; pair++) begin
        pair_sums[pair] <= '0;
      end
      half_sums[0] <= '0;
      half_sums[1] <= '0;
      window_sum <= '0;
    end else begin
      if (window_shift) begin
        window_counts[0] <= layer_failures;
        for (int layer = 1; layer < LAYERS; layer++) begin
          window_counts[layer] <= window_counts[layer - 1];
        end
      end
      for (int pair = 0; pair < LAYERS / 2; pair++) begin
        pair_sums[pair] <= (LAYER_FAILURES_WIDTH + 1)'(window_counts[2 * pair])
          + (LAYER_FAILURES_WIDTH + 1)'(window_counts[2 * pair + 1]);
      end
      for (int half = 0; half < 2; half++) begin
        half_sums[half] <= (LAYER_FAILURES_WIDTH + 2)'(pair_sums[2 * half])
          + (LAYER_FAILURES_WIDTH + 2)'(pair_sums[2 * half + 1]);
      end
      window_sum <= FAILURES_WIDTH'(half_sums[0]) + FAILURES_WIDTH'(half_sums[1]);
    end
  end

  assign status_failures = window_sum;

  // STREAM COUNTERS
  // At a stop every stream ends but the posterior writes, which at that time belong to the
  // stopping layer alone.
  logic             stream_active [STREAMS];
  logic [4:0]       stream_slot [STREAMS];
  logic [2:0]       stream_plane [STREAMS];
  logic [6:0]       stream_layer [STREAMS];
  logic             stream_start [STREAMS];

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_start[stream] = event_hit[stream]
                             && (!STREAM_RECORD_READ[stream] || event_layer[stream] >= 7'(LAYERS))
                             && !stopped;
    end
  end

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (!reset_n) begin
        stream_active[stream] <= 1'b0;
        stream_slot[stream] <= '0;
        stream_plane[stream] <= '0;
        stream_layer[stream] <= '0;
      end else if (stream_start[stream]) begin
        stream_active[stream] <= 1'b1;
        stream_slot[stream] <= '0;
        stream_plane[stream] <= '0;
        stream_layer[stream] <= event_layer[stream];
      end else if (stopped && stream != STREAM_WRITE) begin
        stream_active[stream] <= 1'b0;
      end else if (stream_active[stream]) begin
        if (stream_slot[stream] == 5'(STREAM_LAST_SLOT[stream]) && stream_plane[stream] == 3'(STREAM_LAST_PLANE[stream])) begin
          stream_active[stream] <= 1'b0;
        end else if (stream_plane[stream] == 3'(SLOT_CYCLES - 1)) begin
          stream_plane[stream] <= '0;
          stream_slot[stream] <= stream_slot[stream] + 5'd1;
        end else begin
          stream_plane[stream] <= stream_plane[stream] + 3'd1;
        end
      end
    end
  end

  // POSTERIOR REQUESTS
  // The code table is flattened to one entry per layer and slot, padded to a power of two,
  // so each lookup is one table with the bank address already multiplied out.
  localparam int SLOT_ENTRIES = LAYERS * 32;

  function automatic logic [SLOT_ENTRIES-1:0][6:0] slot_column_table();
    for (int entry = 0; entry < SLOT_ENTRIES; entry++) begin
      slot_column_table[entry] = entry % 32 < READ_SLOTS ? 7'(LAYER_COLUMN[entry / 32][entry % 32]) : '0;
    end
  endfunction

  function automatic logic [SLOT_ENTRIES-1:0] slot_bank_table();
    for (int entry = 0; entry < SLOT_ENTRIES; entry++) begin
      slot_bank_table[entry] = entry % 32 < READ_SLOTS ? 1'(COLUMN_BANK[LAYER_COLUMN[entry / 32][entry % 32]]) : 1'b0;
    end
  endfunction

  function automatic logic [SLOT_ENTRIES-1:0][7:0] slot_base_table();
    for (int entry = 0; entry < SLOT_ENTRIES; entry++) begin
      slot_base_table[entry] = entry % 32 < READ_SLOTS ? 8'(POSTERIOR_WIDTH * COLUMN_INDEX[LAYER_COLUMN[entry / 32][entry % 32]]) : '0;
    end
  endfunction

  function automatic logic [SLOT_ENTRIES-1:0][6:0] slot_shift_table(input logic inverse);
    for (int entry = 0; entry < SLOT_ENTRIES; entry++) begin
      slot_shift_table[entry] = '0;
      if (entry % 32 < READ_SLOTS) begin
        slot_shift_table[entry] = 7'(inverse ? CIRCULANT - LAYER_SHIFT[entry / 32][entry % 32] : LAYER_SHIFT[entry / 32][entry % 32]);
      end
    end
  endfunction

  localparam logic [SLOT_ENTRIES-1:0][6:0] SLOT_COLUMN = slot_column_table();
  localparam logic [SLOT_ENTRIES-1:0]      SLOT_BANK = slot_bank_table();
  localparam logic [SLOT_ENTRIES-1:0][7:0] SLOT_BASE = slot_base_table();
  localparam logic [SLOT_ENTRIES-1:0][6:0] SLOT_SHIFT = slot_shift_table(1'b0);
  localparam logic [SLOT_ENTRIES-1:0][6:0] SLOT_INVERSE_SHIFT = slot_shift_table(1'b1);

  logic [7:0] read_entry;
  logic [7:0] write_entry;

  assign read_entry = {stream_layer[STREAM_READ][2:0], stream_slot[STREAM_READ]};
  assign write_entry = {stream_layer[STREAM_WRITE][2:0], stream_slot[STREAM_WRITE]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid <= stream_active[STREAM_READ];
      write_valid <= stream_active[STREAM_WRITE];
    end
    read_plane <= stream_plane[STREAM_READ];
    read_column <= SLOT_COLUMN[read_entry];
    read_bank <= SLOT_BANK[read_entry];
    read_base <= SLOT_BASE[read_entry];
    read_shift <= SLOT_SHIFT[read_entry];
    write_plane <= stream_plane[STREAM_WRITE];
    write_column <= SLOT_COLUMN[write_entry];
    write_bank <= SLOT_BANK[write_entry];
    write_base <= SLOT_BASE[write_entry];
    write_shift <= SLOT_INVERSE_SHIFT[write_entry];
  end

  // LAYER FIFO REQUESTS
  logic       fifo_write_now;
  logic       fifo_write_odd;
  logic [7:0] fifo_write_address;
  logic       fifo_read_now;
  logic       fifo_read_odd;
  logic [7:0] fifo_read_address;

  assign fifo_write_now = stream_active[STREAM_FIFO_WRITE];
  assign fifo_write_odd = stream_layer[STREAM_FIFO_WRITE][0];
  assign fifo_write_address = 8'(SLOT_CYCLES) * 8'(stream_slot[STREAM_FIFO_WRITE]) + 8'(stream_plane[STREAM_FIFO_WRITE]);
  assign fifo_read_now = stream_active[STREAM_FIFO_READ];
  assign fifo_read_odd = stream_layer[STREAM_FIFO_READ][0];
  assign fifo_read_address = 8'(SLOT_CYCLES) * 8'(stream_slot[STREAM_FIFO_READ]) + 8'(stream_plane[STREAM_FIFO_READ]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fifo_even_enable <= 1'b0;
      fifo_even_write <= 1'b0;
      fifo_odd_enable <= 1'b0;
      fifo_odd_write <= 1'b0;
      fifo_even_address <= '0;
      fifo_odd_address <= '0;
    end else begin
      fifo_even_enable <= (fifo_write_now && !fifo_write_odd) || (fifo_read_now && !fifo_read_odd);
      fifo_even_write <= fifo_write_now && !fifo_write_odd;
      fifo_even_address <= fifo_write_now && !fifo_write_odd ? fifo_write_address : fifo_read_address;
      fifo_odd_enable <= (fifo_write_now && fifo_write_odd) || (fifo_read_now && fifo_read_odd);
      fifo_odd_write <= fifo_write_now && fifo_write_odd;
      fifo_odd_address <= fifo_write_now && fifo_write_odd ? fifo_write_address : fifo_read_address;
    end
  end

  // CHECK-RECORD REQUESTS
  // A pair takes one access a cycle. Reads of the two pairs can meet in one cycle (the signs of
  // one layer and the head of the next), writes never meet reads.
  logic       sign_read_now;
  logic       head_read_now;
  logic       head_write_now;
  logic       sign_write_now;
  logic       sign_read_odd;
  logic       head_read_odd;
  logic       head_write_odd;
  logic       sign_write_odd;
  logic [7:0] sign_read_address;
  logic [7:0] head_read_address;
  logic [7:0] head_write_address;
  logic [7:0] sign_write_address;
  logic [4:0] head_read_step;
  logic [3:0] head_read_plane;
  logic       head_read_match;
  logic       head_read_request;

  always_comb begin
    head_read_step = 5'(SLOT_CYCLES) * stream_slot[STREAM_HEAD_READ] + 5'(stream_plane[STREAM_HEAD_READ]);
    head_read_match = 1'b0;
    head_read_plane = '0;
    for (int head = 0; head < RECORD_HEAD_PLANES; head++) begin
      if (head_read_step == 5'(RECORD_HEAD_READ_OFFSET[head] - RECORD_HEAD_READ_OFFSET[0])) begin
        head_read_match = 1'b1;
        head_read_plane = 4'(head);
      end
    end
  end

  function automatic logic [7:0] record_base(input logic [1:0] layer_pair);
    return 8'(RECORD_PLANES) * 8'(layer_pair);
  endfunction

  assign sign_read_now = stream_active[STREAM_SIGN_READ] && stream_plane[STREAM_SIGN_READ] == '0;
  assign head_read_now = stream_active[STREAM_HEAD_READ] && head_read_match;
  assign head_write_now = stream_active[STREAM_HEAD_WRITE] && stream_plane[STREAM_HEAD_WRITE] == 3'd1;
  assign sign_write_now = stream_active[STREAM_SIGN_WRITE] && stream_plane[STREAM_SIGN_WRITE] == '0;
  assign sign_read_odd = stream_layer[STREAM_SIGN_READ][0];
  assign head_read_odd = stream_layer[STREAM_HEAD_READ][0];
  assign head_write_odd = stream_layer[STREAM_HEAD_WRITE][0];
  assign sign_write_odd = stream_layer[STREAM_SIGN_WRITE][0];
  assign sign_read_address = record_base(stream_layer[STREAM_SIGN_READ][2:1]) + 8'(RECORD_SIGN_PLANE) + 8'(stream_slot[STREAM_SIGN_READ]);
  assign head_read_address = record_base(stream_layer[STREAM_HEAD_READ][2:1]) + 8'(head_read_plane);
  assign head_write_address = record_base(stream_layer[STREAM_HEAD_WRITE][2:1]) + 8'(stream_slot[STREAM_HEAD_WRITE]);
  assign sign_write_address = record_base(stream_layer[STREAM_SIGN_WRITE][2:1]) + 8'(RECORD_SIGN_PLANE) + 8'(stream_slot[STREAM_SIGN_WRITE]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_even_enable <= 1'b0;
      record_even_write <= 1'b0;
      record_even_address <= '0;
      record_odd_enable <= 1'b0;
      record_odd_write <= 1'b0;
      record_odd_address <= '0;
      head_read_request <= 1'b0;
    end else begin
      record_even_enable <= (sign_read_now && !sign_read_odd) || (head_read_now && !head_read_odd)
                            || (head_write_now && !head_write_odd) || (sign_write_now && !sign_write_odd);
      record_even_write <= (head_write_now && !head_write_odd) || (sign_write_now && !sign_write_odd);
      if (head_write_now && !head_write_odd) begin
        record_even_address <= head_write_address;
      end else if (sign_write_now && !sign_write_odd) begin
        record_even_address <= sign_write_address;
      end else if (head_read_now && !head_read_odd) begin
        record_even_address <= head_read_address;
      end else begin
        record_even_address <= sign_read_address;
      end
      record_odd_enable <= (sign_read_now && sign_read_odd) || (head_read_now && head_read_odd)
                           || (head_write_now && head_write_odd) || (sign_write_now && sign_write_odd);
      record_odd_write <= (head_write_now && head_write_odd) || (sign_write_now && sign_write_odd);
      if (head_write_now && head_write_odd) begin
        record_odd_address <= head_write_address;
      end else if (sign_write_now && sign_write_odd) begin
        record_odd_address <= sign_write_address;
      end else if (head_read_now && head_read_odd) begin
        record_odd_address <= head_read_address;
      end else begin
        record_odd_address <= sign_read_address;
      end
      head_read_request <= head_read_now;
    end
  end

  // LANE STROBES
  // A head plane reaches the lanes two cycles after its request. The head of the layer that
  // ended its subtract goes out one plane a slot, one cycle before each record write request.
  logic head_read_arrival;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lanes_active <= 1'b0;
      lane_plane <= '0;
      subtract_valid <= 1'b0;
      subtract_slot <= '0;
      first_iteration <= 1'b1;
      search_valid <= 1'b0;
      search_slot <= '0;
      add_valid <= 1'b0;
      add_slot <= '0;
      head_read_arrival <= 1'b0;
      head_shift <= 1'b0;
      head_write <= 1'b0;
      boundary <= 1'b0;
      record_odd <= 1'b0;
    end else begin
      lanes_active <= track_valid[0] || track_valid[1] || track_valid[2];
      if (load_done) begin
        lane_plane <= 6'(1) << ((FIRST_TIME - LEAD - READ_LATENCY + 1 + 2 * SLOT_CYCLES) % SLOT_CYCLES);
      end else begin
        lane_plane <= {lane_plane[4:0], lane_plane[5]};
      end
      subtract_valid <= stream_active[STREAM_SUBTRACT];
      subtract_slot <= stream_slot[STREAM_SUBTRACT];
      first_iteration <= stream_layer[STREAM_SUBTRACT] < 7'(LAYERS);
      search_valid <= stream_active[STREAM_SEARCH];
      search_slot <= stream_slot[STREAM_SEARCH];
      add_valid <= stream_active[STREAM_ADD];
      add_slot <= stream_slot[STREAM_ADD];
      head_read_arrival <= head_read_request;
      head_shift <= head_read_arrival || (stream_active[STREAM_HEAD_WRITE] && stream_plane[STREAM_HEAD_WRITE] == '0);
      head_write <= stream_active[STREAM_HEAD_WRITE] && stream_plane[STREAM_HEAD_WRITE] == '0;
      boundary <= event_hit[EVENT_BOUNDARY_START] || event_hit[EVENT_BOUNDARY_END];
      if (event_hit[EVENT_RECORD_PARITY]) begin
        record_odd <= event_layer[EVENT_RECORD_PARITY][0];
      end
    end
  end

endmodule

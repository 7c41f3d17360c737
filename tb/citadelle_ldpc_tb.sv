module citadelle_ldpc_tb;

  // INTERFACE FACTS
  localparam int CODEWORD_BEATS = 576;
  localparam int DATA_BEATS = 128;
  localparam int LAYERS_PER_ITERATION = 8;
  localparam logic [31:0] ID_VALUE = 32'h4C44_5043;
  localparam logic [4:0] CONTROL_RESET = 5'h14;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_COUNT = 8'h03;
  localparam int FAILURES_MAX = 1024;              // eight layers of 128 rows
  localparam int CONTROL_CLK_MARGIN = 12;          // a CONTROL write reaches a first beat this late
  localparam int CONTROL_REG_MARGIN = 3;
  localparam int STATUS_REG_WAIT = 6;              // STATUS and COUNT settle within 3 reg_clk plus 6 clk
  localparam int STATUS_REG_BOUND = 10;            // the specification's bound, in reg_clk cycles
  localparam int RESET_ASSERT_EDGES = 2;           // a port may still transfer on the edges before these
  localparam int RESET_RELEASE_EDGES = 4;
  localparam int SETTINGS_REG_CYCLES = 6;          // llr_tready rises within 6 reg_clk plus 6 clk after rst_n
  localparam int SETTINGS_CLK_CYCLES = 6;
  localparam int TEST_MODE_REG_CYCLES = 2;         // with the synchronisers bypassed, 2 reg_clk plus 6 clk

  // BENCH SETTINGS
  localparam real REG_PERIOD_NS = 5.0;
  localparam real REG_PHASE_NS = 1.3;
  localparam real SETTLE_NS = 0.01;
  localparam int RESET_CYCLES = 24;
  localparam int MAX_ERRORS = 12;
  localparam longint WATCHDOG_CYCLES = 400000;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int STORE_BEATS = 16384;
  localparam int STORE_OUTPUTS = 4096;
  localparam int STORE_CODEWORDS = 32;
  localparam int SET_LINES = 8192;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [63:0] llr_tdata = '0;
  logic llr_tvalid = 1'b0;
  logic llr_tlast = 1'b0;
  wire llr_tready;
  wire [63:0] dec_tdata;
  wire dec_tvalid;
  wire dec_tlast;
  logic dec_tready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  citadelle_ldpc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .llr_tdata  (llr_tdata),
    .llr_tvalid (llr_tvalid),
    .llr_tlast  (llr_tlast),
    .llr_tready (llr_tready),
    .dec_tdata  (dec_tdata),
    .dec_tvalid (dec_tvalid),
    .dec_tlast  (dec_tlast),
    .dec_tready (dec_tready),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN STATE
  string test_name;
  string run_name;
  string cases_folder;
  real clk_period_ns;
  int error_count;
  bit judge_clk;
  bit judge_reg;
  longint clk_cycle;
  longint reg_cycle;

  // VECTORS
  logic [64:0] llr_store [STORE_BEATS];
  logic [64:0] out_store [STORE_OUTPUTS];
  logic [64:0] set_lines [SET_LINES];
  logic [31:0] meta_lines [STORE_CODEWORDS];
  logic [31:0] count_line [1];
  int llr_used;
  int out_used;
  int codewords;
  int beat_first [STORE_CODEWORDS];
  int output_first [STORE_CODEWORDS];
  int output_last [STORE_CODEWORDS];
  logic [31:0] meta [STORE_CODEWORDS];
  string codeword_name [STORE_CODEWORDS];
  string codeword_set [STORE_CODEWORDS];
  int set_count [STORE_CODEWORDS];                 // codewords of the set, at its first index

  // SOURCE
  int source_queue [$];
  int source_codeword;
  int source_beat;
  int source_accepted;                             // beats of source_codeword accepted so far
  bit source_first_done;
  bit source_gaps;
  int source_gap_left;
  longint source_start_cycle;
  bit loading;
  logic [31:0] clk_random;

  // SINK AND SCOREBOARD
  bit sink_stalls;
  logic [31:0] sink_random;
  int sink_pause_left;
  int expect_codeword [$];
  longint expect_start [$];
  longint expect_stalls [$];
  int output_codeword;
  int output_beat;
  int output_received;
  longint stall_events;
  bit busy;
  longint ready_from_cycle;
  bit back_to_back;
  bit last_status_valid;
  longint last_status_cycle;
  longint first_beat_cycle;
  longint status_total;
  logic [15:0] status_count;
  logic [63:0] last_status;
  logic [63:0] last_wanted;                        // the model's word for last_status
  string last_status_codeword;
  int core_resets;

  // RESULTS
  int result_codeword [$];
  longint result_cycles [$];
  int result_layers [$];
  bit result_timed [$];
  int decoded_matched;
  int length_errors_matched;
  int cycle_checks;
  int early_stops_timed;
  int multi_iteration_matched;
  int pattern_matched;
  int back_to_back_pairs;
  int after_reset_matched;
  int register_settings_after_reset;
  int short_resets;
  int handshake_resets;
  int double_resets;
  int reg_resets_with_pair;
  int reg_resets;
  int resets_mid_load;
  int resets_mid_decode;
  int resets_mid_unload;
  int reg_resets_mid_decode;
  int control_writes_in_flight;
  int limit_zero_seen;
  int at_limit_matched;
  int registers_checked;
  int largest_failures;
  string largest_failures_codeword;
  int late_flip_matched;
  int upper_rows_matched;
  int length_error_after_failures;
  int failures_then_length_error;
  int failures_after_unload_reset;
  int clean_converged;
  int clean_limit_zero;
  int clean_limit_failures;
  int clean_pairs;
  int clean_length_errors;
  int clean_reads;
  int clean_reads_cleared;

  // SAMPLES
  logic seen_llr_valid;
  logic seen_llr_ready;
  logic seen_dec_valid;
  logic seen_dec_ready;
  logic seen_dec_last;
  logic [63:0] seen_dec_data;
  logic seen_rst_n;
  logic seen_reg_req;
  logic seen_reg_ack;
  logic [31:0] seen_reg_rdata;
  logic seen_reg_rst_n;
  longint seen_reg_cycle;

  // REGISTER PORT STATE
  bit reg_busy;
  longint reg_ready_from;
  logic [31:0] reg_random;
  bit core_reset_assert_request;
  bit core_reset_release_request;
  bit core_reset_clear;
  longint core_reset_cycle;
  longint core_release_cycle;
  longint reg_reset_cycle;
  longint reg_release_cycle;
  bit ready_wait;
  int ready_bound;
  realtime clk_rise_time;
  realtime reg_rise_time;
  longint core_reset_reg_cycle;
  longint core_release_reg_cycle;

  // CONTROL AND STATUS FOLLOWERS
  bit control_managed;
  logic [4:0] control_wanted;
  logic [4:0] control_written;
  logic [4:0] control_settled;
  bit watch_status;

  // MESSAGES
  function automatic void error(input string text);
    error_count++;
    $display("ERROR clk cycle %0d, reg_clk cycle %0d: %s", clk_cycle, reg_cycle, text);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors in test %s, run stopped", error_count, test_name);
      $fatal(1, "bench stopped");
    end
  endfunction

  function automatic void give_up(input string text);
    $display("ERROR clk cycle %0d: %s", clk_cycle, text);
    $display("BENCH FAIL: %s", text);
    $fatal(1, "bench stopped");
  endfunction

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic logic [4:0] settings_of(input int codeword);
    return {meta[codeword][20], meta[codeword][19:16]};
  endfunction

  function automatic string status_text(input logic [63:0] status);
    string outcome;
    if (status[2])
      return $sformatf("length error, clean %b", status[3]);
    outcome = "neither converged nor at the limit";
    if (status[0])
      outcome = "converged";
    else if (status[1])
      outcome = "limit reached";
    return $sformatf("%0d layers, %s, U %0d, clean %b", status[14:8], outcome, status[31:21], status[3]);
  endfunction

  function automatic bit clean_of(input logic [63:0] status);
    return status[0] || (status[1] && status[31:21] == 0);
  endfunction

  function automatic string clean_case(input logic [63:0] status);
    if (status[2])
      return "length error";
    if (status[0])
      return "converged";
    if (status[1] && status[31:21] == 0)
      return "limit reached with U 0";
    if (status[1])
      return "limit reached with U > 0";
    return "neither converged nor at the limit";
  endfunction

  // SCAN INPUTS
  // scan_en stays 0 in every run, so random data on scan_in must leave every output unchanged.
  always @(negedge clk)
    scan_in <= 17'($urandom);

  // VECTOR LOADING
  // A set is four files written by the reference model. Codewords of every loaded set share one store.
  task automatic load_set(input string name, output int first);
    string stem;
    int count;
    int line;
    int beats;
    stem = {cases_folder, name};
    count_line[0] = '0;
    $readmemh({stem, ".count.hex"}, count_line);
    count = int'(count_line[0]);
    if (count < 1 || codewords + count > STORE_CODEWORDS)
      give_up($sformatf("%s.count.hex gives %0d codewords", stem, count));
    first = codewords;

    for (int i = 0; i < STORE_CODEWORDS; i++)
      meta_lines[i] = '0;
    $readmemh({stem, ".meta.hex"}, meta_lines);
    for (int i = 0; i < count; i++) begin
      meta[first + i] = meta_lines[i];
      codeword_name[first + i] = $sformatf("%s.%0d", name, i);
      codeword_set[first + i] = name;
    end

    for (int i = 0; i < SET_LINES; i++)
      set_lines[i] = '0;
    $readmemh({stem, ".llr.hex"}, set_lines);
    line = 0;
    for (int i = 0; i < count; i++) begin
      beat_first[first + i] = llr_used + line;
      while (line < SET_LINES && !set_lines[line][64])
        line++;
      if (line >= SET_LINES)
        give_up($sformatf("%s.llr.hex ends before codeword %0d has its tlast", stem, i));
      beats = llr_used + line - beat_first[first + i] + 1;
      if ((beats == CODEWORD_BEATS) != (meta[first + i][15:0] != 0))
        give_up($sformatf("%s: codeword %0d has %0d beats but meta cycles %0d", stem, i, beats, meta[first + i][15:0]));
      line++;
    end
    if (llr_used + line > STORE_BEATS)
      give_up("the LLR store is full");
    for (int i = 0; i < line; i++)
      llr_store[llr_used + i] = set_lines[i];
    llr_used += line;

    for (int i = 0; i < SET_LINES; i++)
      set_lines[i] = '0;
    $readmemh({stem, ".out.hex"}, set_lines);
    line = 0;
    for (int i = 0; i < count; i++) begin
      output_first[first + i] = out_used + line;
      while (line < SET_LINES && !set_lines[line][64])
        line++;
      if (line >= SET_LINES)
        give_up($sformatf("%s.out.hex ends before codeword %0d has its status beat", stem, i));
      output_last[first + i] = out_used + line;
      beats = output_last[first + i] - output_first[first + i];
      if (beats != int'(meta[first + i][31:24]) || (beats != 0 && beats != DATA_BEATS))
        give_up($sformatf("%s: codeword %0d has %0d data beats, meta says %0d", stem, i, beats, meta[first + i][31:24]));
      line++;
    end
    if (out_used + line > STORE_OUTPUTS)
      give_up("the output store is full");
    for (int i = 0; i < line; i++)
      out_store[out_used + i] = set_lines[i];
    out_used += line;

    set_count[first] = count;
    codewords += count;
    $display("set %s: %0d codewords", name, count);
  endtask

  function automatic int set_size(input int first);
    return set_count[first];
  endfunction

  // A codeword that converges after layer 7 runs exactly the same eight layers at limit 1, so its
  // data beats and cycle count stand, and only the status word changes by the stop rule. U stays 0
  // with the stop off, because those eight layers were clean.
  function automatic int derive_at_limit_one(input int base, input bit stop_enable);
    int derived;
    logic [64:0] status;
    derived = codewords;
    if (derived >= STORE_CODEWORDS || out_used + DATA_BEATS + 1 > STORE_OUTPUTS)
      give_up("no room for a derived codeword");
    status = out_store[output_last[base]];
    if (status[14:8] != LAYERS_PER_ITERATION || !status[0] || status[31:21] != 0)
      give_up($sformatf("%s does not converge after eight layers with U = 0", codeword_name[base]));
    status[19:16] = 4'd1;
    status[20] = stop_enable;
    status[1:0] = stop_enable ? 2'b01 : 2'b10;
    status[3] = clean_of(status[63:0]);
    beat_first[derived] = beat_first[base];
    output_first[derived] = out_used;
    for (int i = output_first[base]; i < output_last[base]; i++) begin
      out_store[out_used] = out_store[i];
      out_used++;
    end
    output_last[derived] = out_used;
    out_store[out_used] = status;
    out_used++;
    meta[derived] = {meta[base][31:21], stop_enable, 4'd1, meta[base][15:0]};
    codeword_name[derived] = $sformatf("%s at limit 1 stop %0d", codeword_name[base], stop_enable);
    codeword_set[derived] = codeword_set[base];
    set_count[derived] = 1;
    codewords++;
    return derived;
  endfunction

  // A frame of one beat is a length error, whose status word holds only the length error and the
  // settings that its first beat sampled. Its status beat follows the beat within a few cycles, so it
  // shows the crossings right after a reset.
  function automatic int one_beat_frame(input logic [4:0] settings);
    int derived;
    logic [64:0] status;
    derived = codewords;
    if (derived >= STORE_CODEWORDS || llr_used + 1 > STORE_BEATS || out_used + 1 > STORE_OUTPUTS)
      give_up("no room for a one-beat frame");
    status = '0;
    status[64] = 1'b1;
    status[2] = 1'b1;
    status[19:16] = settings[3:0];
    status[20] = settings[4];
    beat_first[derived] = llr_used;
    llr_store[llr_used] = {1'b1, 64'h8421_0FED_CBA9_7531};
    llr_used++;
    output_first[derived] = out_used;
    output_last[derived] = out_used;
    out_store[out_used] = status;
    out_used++;
    meta[derived] = {8'h00, 3'b000, settings, 16'h0000};
    codeword_name[derived] = $sformatf("one-beat frame at %02h", settings);
    codeword_set[derived] = "one beat";
    set_count[derived] = 1;
    codewords++;
    return derived;
  endfunction

  // CLOCKS
  initial begin
    clk_period_ns = 0.94;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(REG_PHASE_NS);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  always @(posedge reg_clk)
    reg_cycle <= reg_cycle + 1;

  // PORT TIMING
  // Handshake outputs may change only with a rising edge of their own clock, also when a reset
  // starts, so that a neighbour never samples one that moves inside its setup window. Test mode
  // bypasses the reset synchronisers and is exempt.
  always @(posedge clk)
    clk_rise_time = $realtime;

  always @(posedge reg_clk)
    reg_rise_time = $realtime;

  always @(llr_tready or dec_tvalid)
    if (judge_clk && !test_mode && $realtime != clk_rise_time)
      error($sformatf("llr_tready %b, dec_tvalid %b changed at %0.3f ns, between clk edges", llr_tready, dec_tvalid,
                      $realtime));

  always @(reg_ack)
    if (judge_reg && !test_mode && $realtime != reg_rise_time)
      error($sformatf("reg_ack %b changed at %0.3f ns, between reg_clk edges", reg_ack, $realtime));

  always @(posedge clk)
    if (clk_cycle > WATCHDOG_CYCLES)
      give_up($sformatf("watchdog: test %s has no verdict after %0d clk cycles", test_name, clk_cycle));

  // CORE SIDE
  // Every clk cycle: judge the transfers of the last rising edge, drive the next inputs at the falling
  // edge, then sample what the next rising edge will see. Driving at the falling edge keeps the bench
  // free of races with a netlist's clock tree.
  always @(negedge clk) begin
    if (judge_clk)
      judge_edge();
    apply_core_reset();
    drive_llr();
    drive_dec_ready();
    follow_control();
    #(SETTLE_NS);
    sample_clk();
  end

  function automatic void judge_edge();
    if (loading && !seen_llr_valid)
      stall_events++;
    if (!seen_dec_ready)
      stall_events++;
    if (seen_llr_valid && seen_llr_ready)
      llr_accepted();
    if (seen_dec_valid && seen_dec_ready)
      dec_accepted();
  endfunction

  function automatic void llr_accepted();
    if (source_codeword < 0) begin
      error("an LLR beat was accepted with no codeword on the port");
      return;
    end
    if (source_beat == beat_first[source_codeword]) begin
      if (back_to_back && last_status_valid && clk_cycle != last_status_cycle + 1)
        error($sformatf("first beat of %s accepted %0d cycles after the last status beat, expected 1",
                        codeword_name[source_codeword], clk_cycle - last_status_cycle));
      else if (back_to_back && last_status_valid)
        back_to_back_pairs++;
      expect_codeword.push_back(source_codeword);
      expect_start.push_back(clk_cycle);
      expect_stalls.push_back(stall_events);
      first_beat_cycle = clk_cycle;
      source_first_done = 1'b1;
      loading = 1'b1;
    end
    source_accepted++;
    if (llr_store[source_beat][64]) begin
      loading = 1'b0;
      busy = 1'b1;
      source_codeword = -1;
    end else begin
      source_beat++;
    end
  endfunction

  function automatic void dec_accepted();
    logic [64:0] received;
    logic [64:0] wanted;
    int codeword;
    longint cycles;
    bit timed;
    int expected_cycles;
    int failures;
    int failures_before;
    logic [63:0] previous;
    bit previous_valid;
    string previous_codeword;
    longint previous_cycle;
    received = {seen_dec_last, seen_dec_data};
    if (output_codeword < 0) begin
      if (expect_codeword.size() == 0) begin
        error($sformatf("decoded beat %h with no codeword outstanding", received));
        return;
      end
      output_codeword = expect_codeword[0];
      output_beat = output_first[output_codeword];
      output_received = 0;
    end
    codeword = output_codeword;
    wanted = out_store[output_beat];
    if (received != wanted)
      error($sformatf("%s beat %0d: dec_tlast,dec_tdata = %h, expected %h",
                      codeword_name[codeword], output_received, received, wanted));
    output_received++;
    if (!received[64]) begin
      if (output_beat < output_last[codeword])
        output_beat++;
      return;
    end

    // status beat
    void'(expect_codeword.pop_front());
    cycles = clk_cycle - expect_start.pop_front() + 1;
    timed = expect_stalls.pop_front() == stall_events;
    expected_cycles = int'(meta[codeword][15:0]);
    output_codeword = -1;
    busy = 1'b0;
    status_total++;
    status_count++;
    failures_before = last_status_valid ? int'(last_status[31:21]) : 0;
    previous = last_status;
    previous_valid = last_status_valid;
    previous_codeword = last_status_codeword;
    previous_cycle = last_status_cycle;
    last_status = received[63:0];
    last_wanted = wanted[63:0];
    last_status_codeword = codeword_name[codeword];
    last_status_cycle = clk_cycle;
    last_status_valid = 1'b1;
    if (output_beat != output_last[codeword])
      error($sformatf("%s: status beat after %0d data beats, expected %0d", codeword_name[codeword],
                      output_received - 1, output_last[codeword] - output_first[codeword]));

    // U against the other status fields
    failures = int'(received[31:21]);
    if (failures > FAILURES_MAX)
      error($sformatf("%s: U is %0d, above %0d", codeword_name[codeword], failures, FAILURES_MAX));
    if ((received[0] || received[2]) && failures != 0)
      error($sformatf("%s: U is %0d on a %s", codeword_name[codeword], failures,
                      received[2] ? "length error" : "converged codeword"));
    if (received[1] && received[20] && failures == 0)
      error($sformatf("%s: U is 0 at the limit with the stop enable set", codeword_name[codeword]));
    if (failures > largest_failures) begin
      largest_failures = failures;
      largest_failures_codeword = codeword_name[codeword];
    end

    // clean bit against the model and against the word's own fields
    if (received[3] != wanted[3])
      error($sformatf("%s: status bit 3 (clean) is %b, the model %b", codeword_name[codeword], received[3], wanted[3]));
    if (received[3] != clean_of(received[63:0]))
      error($sformatf("%s: status bit 3 (clean) is %b with converged %b, limit reached %b and U %0d", codeword_name[codeword],
                      received[3], received[0], received[1], failures));
    $display("CLEAN %s: bit 3 = %b in the status beat of %s", clean_case(received[63:0]), received[3],
             codeword_name[codeword]);
    if (received[3] == wanted[3] && received[3] == clean_of(received[63:0])) begin
      if (received[2])
        clean_length_errors++;
      else if (received[0])
        clean_converged++;
      else if (received[1] && failures == 0)
        clean_limit_zero++;
      else if (received[1])
        clean_limit_failures++;
    end

    // A design that took the previous codeword's U would swap the clean bits of this pair.
    if (previous_valid && previous[1] && previous[31:21] != 0 && received[1] && failures == 0) begin
      $display("CLEAN limit reached with U 0 right after U %0d: bit 3 = %b in the status beat of %s, first beat %0d cycles after the status beat of %s, no reset between",
               previous[31:21], received[3], codeword_name[codeword], clk_cycle - cycles + 1 - previous_cycle,
               previous_codeword);
      if (received[3] == wanted[3] && wanted[3])
        clean_pairs++;
    end

    if (timed && expected_cycles != 0) begin
      cycle_checks++;
      if (cycles != expected_cycles)
        error($sformatf("%s took %0d cycles, the model %0d", codeword_name[codeword], cycles, expected_cycles));
    end
    if (timed)
      $display("codeword %s: %s, limit %0d, stop %0d, %0d cycles", codeword_name[codeword], status_text(received[63:0]),
               received[19:16], received[20], cycles);
    else
      $display("codeword %s: %s, limit %0d, stop %0d, %0d cycles with stalls", codeword_name[codeword],
               status_text(received[63:0]), received[19:16], received[20], cycles);
    if (received == wanted && output_beat == output_last[codeword]) begin
      if (received[2]) begin
        length_errors_matched++;
        if (failures_before > 0)
          length_error_after_failures = failures_before;
      end else begin
        decoded_matched++;
        if (received[14:8] > LAYERS_PER_ITERATION)
          multi_iteration_matched++;
        if (timed && received[0] && received[14:8] < LAYERS_PER_ITERATION * received[19:16])
          early_stops_timed++;
        if (codeword_set[codeword] == "pattern")
          pattern_matched++;
        if (core_resets > 0)
          after_reset_matched++;
        if (core_resets > 0 && received[20:16] != CONTROL_RESET)
          register_settings_after_reset++;
      end
    end
    result_codeword.push_back(codeword);
    result_cycles.push_back(cycles);
    result_layers.push_back(int'(received[14:8]));
    result_timed.push_back(timed && !received[2]);
  endfunction

  // The logic and the port gating take a reset on the second rising edge after the pin falls. The
  // transfers of the edges before still count, so the scoreboard is cleared only after them.
  function automatic void apply_core_reset();
    if (core_reset_assert_request) begin
      core_reset_assert_request = 1'b0;
      rst_n = 1'b0;
      core_reset_cycle = clk_cycle;
      core_reset_reg_cycle = reg_cycle;
      core_reset_clear = 1'b1;
      core_resets++;
      source_queue.delete();
      source_codeword = -1;
      loading = 1'b0;
      ready_from_cycle = NEVER;
      ready_wait = 1'b0;
      llr_tvalid = 1'b0;
    end else if (core_reset_release_request) begin
      core_reset_release_request = 1'b0;
      rst_n = 1'b1;
      core_release_cycle = clk_cycle;
      core_release_reg_cycle = reg_cycle;
      ready_from_cycle = NEVER;
      ready_wait = 1'b1;
      ready_bound = test_mode ? settings_bound(TEST_MODE_REG_CYCLES) : settings_bound(SETTINGS_REG_CYCLES);
      source_start_cycle = clk_cycle;
    end
    if (core_reset_clear && (test_mode || clk_cycle >= core_reset_cycle + RESET_ASSERT_EDGES)) begin
      core_reset_clear = 1'b0;
      busy = 1'b0;
      expect_codeword.delete();
      expect_start.delete();
      expect_stalls.delete();
      output_codeword = -1;
      status_count = '0;
      last_status = '0;
      last_wanted = '0;
      last_status_valid = 1'b0;
    end
  endfunction

  // After a core reset the port waits for the register file's settings, which cross on reg_clk.
  function automatic int settings_bound(input int reg_cycles);
    return int'($ceil(reg_cycles * REG_PERIOD_NS / clk_period_ns)) + SETTINGS_CLK_CYCLES;
  endfunction

  function automatic bit core_reset_acting();
    return !rst_n && (test_mode || clk_cycle >= core_reset_cycle + RESET_ASSERT_EDGES);
  endfunction

  function automatic bit reg_reset_acting();
    return !reg_rst_n && (test_mode || reg_cycle >= reg_reset_cycle + RESET_ASSERT_EDGES);
  endfunction

  function automatic bit control_ready(input int codeword);
    return !control_managed || control_settled == settings_of(codeword);
  endfunction

  function automatic void drive_llr();
    if (llr_tvalid && !(seen_llr_valid && seen_llr_ready))
      return;
    clk_random = next_random(clk_random);
    llr_tvalid = 1'b0;
    llr_tlast = clk_random[31];
    llr_tdata = {clk_random, ~clk_random};
    if (!rst_n)
      return;
    if (source_codeword < 0 && source_queue.size() > 0 && clk_cycle >= source_start_cycle
        && control_ready(source_queue[0])) begin
      source_codeword = source_queue.pop_front();
      source_beat = beat_first[source_codeword];
      source_accepted = 0;
      source_first_done = 1'b0;
    end
    if (source_codeword < 0)
      return;
    if (source_gaps) begin
      if (source_gap_left > 0) begin
        source_gap_left--;
        return;
      end
      if (clk_random[3:2] == 2'd0)
        return;
      if (clk_random[11:6] == 6'd0) begin
        source_gap_left = int'(clk_random[17:12]);
        return;
      end
    end
    llr_tvalid = 1'b1;
    llr_tlast = llr_store[source_beat][64];
    llr_tdata = llr_store[source_beat][63:0];
  endfunction

  function automatic void drive_dec_ready();
    logic [31:0] value;
    if (!sink_stalls) begin
      dec_tready = 1'b1;
      return;
    end
    sink_random = next_random(sink_random);
    value = sink_random;
    if (sink_pause_left > 0) begin
      sink_pause_left--;
      dec_tready = 1'b0;
      return;
    end
    if (value[9:2] == 8'd0)
      sink_pause_left = int'(value[17:10]);
    dec_tready = value[1:0] != 2'd0;
  endfunction

  // A CONTROL change for the next codeword is asked for only once the running one has sampled its settings.
  function automatic void follow_control();
    if (!control_managed || source_queue.size() == 0)
      return;
    if (source_codeword < 0 || source_first_done)
      control_wanted = settings_of(source_queue[0]);
  endfunction

  function automatic void sample_clk();
    if (judge_clk) begin
      if (core_reset_acting()) begin
        if (llr_tready)
          error("llr_tready high while the core reset acts");
        if (dec_tvalid)
          error("dec_tvalid high while the core reset acts");
      end else if (!rst_n) begin
        // the logic is not in reset yet
      end else if (ready_wait) begin
        if (llr_tready) begin
          ready_wait = 1'b0;
          ready_from_cycle = clk_cycle;
          $display("llr_tready rose %0d clk cycles after rst_n%s", clk_cycle - core_release_cycle,
                   test_mode ? " in test mode" : "");
          if (clk_cycle - core_release_cycle > ready_bound)
            error($sformatf("llr_tready rose %0d cycles after rst_n, expected at most %0d", clk_cycle - core_release_cycle,
                            ready_bound));
        end else if (clk_cycle - core_release_cycle > ready_bound) begin
          ready_wait = 1'b0;
          ready_from_cycle = clk_cycle;
          error($sformatf("llr_tready still low %0d cycles after rst_n", clk_cycle - core_release_cycle));
        end
      end else begin
        if (clk_cycle >= ready_from_cycle && llr_tready != !busy)
          error(busy ? "llr_tready high between a codeword's tlast beat and its status beat"
                     : "llr_tready low while no codeword is being decoded");
        if (seen_rst_n && seen_dec_valid && !seen_dec_ready
            && (!dec_tvalid || dec_tdata != seen_dec_data || dec_tlast != seen_dec_last))
          error($sformatf("decoded beat changed while stalled: %b %h -> %b %b %h", seen_dec_last, seen_dec_data,
                          dec_tvalid, dec_tlast, dec_tdata));
      end
    end
    seen_llr_valid = llr_tvalid;
    seen_llr_ready = llr_tready;
    seen_dec_valid = dec_tvalid;
    seen_dec_ready = dec_tready;
    seen_dec_last = dec_tlast;
    seen_dec_data = dec_tdata;
    seen_rst_n = rst_n;
  endfunction

  // REGISTER SIDE
  always @(negedge reg_clk) begin
    #(SETTLE_NS);
    sample_reg();
  end

  function automatic void sample_reg();
    if (judge_reg) begin
      if (reg_reset_acting()) begin
        if (reg_ack)
          error("reg_ack high while the register reset acts");
      end else if (!reg_rst_n) begin
        // the register file is not in reset yet
      end else begin
        if (reg_ack && seen_reg_ack)
          error("reg_ack high in two cycles running");
        if (reg_ack && !seen_reg_req)
          error("reg_ack with no request in the cycle before");
        if (!reg_ack && seen_reg_req && !seen_reg_ack && seen_reg_rst_n && seen_reg_cycle >= reg_ready_from)
          error($sformatf("request to 0x%02h not acknowledged in the cycle after the block saw it", reg_addr));
        if (reg_ack && reg_write && reg_rdata != '0)
          error($sformatf("reg_rdata is %h on a write, expected 0", reg_rdata));
      end
    end
    seen_reg_req = reg_req;
    seen_reg_ack = reg_ack;
    seen_reg_rdata = reg_rdata;
    seen_reg_rst_n = reg_rst_n;
    seen_reg_cycle = reg_cycle;
  endfunction

  task automatic reg_lock();
    while (reg_busy)
      @(posedge reg_clk);
    reg_busy = 1'b1;
  endtask

  function automatic void reg_unlock();
    reg_busy = 1'b0;
  endfunction

  function automatic void reg_idle();
    reg_random = next_random(reg_random);
    reg_req = 1'b0;
    reg_write = reg_random[0];
    reg_addr = reg_random[15:8];
    reg_wdata = next_random(reg_random ^ 32'h1234_5678);
  endfunction

  // One transfer. hold keeps reg_req high for a following transfer. The edge of the transfer is returned.
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output longint transfer_edge, input bit hold = 1'b0,
                            input longint start_cycle = 0);
    int waited;
    do
      @(negedge reg_clk);
    while (reg_cycle < start_cycle);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > 16)
        give_up($sformatf("no acknowledge for a %s of 0x%02h", write ? "write" : "read", address));
    end while (!(seen_reg_ack && seen_reg_req && seen_reg_rst_n));
    read_data = seen_reg_rdata;
    transfer_edge = seen_reg_cycle + 1;
    if (!hold) begin
      @(negedge reg_clk);
      reg_idle();
    end
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    longint transfer_edge;
    reg_access(1'b1, address, data, unused, transfer_edge);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] value;
    longint transfer_edge;
    reg_access(1'b0, address, '0, value, transfer_edge);
    if (value != wanted)
      error($sformatf("%s: 0x%02h reads %h, expected %h", what, address, value, wanted));
  endtask

  function automatic void check_clean_read(input logic [31:0] value, input logic [63:0] wanted, input string what);
    clean_reads++;
    if (value[3] != wanted[3])
      error($sformatf("STATUS bit 3 (clean) reads %b %s, the model %b", value[3], what, wanted[3]));
  endfunction

  // After either reset, and while rst_n is asserted, the whole of STATUS reads 0.
  function automatic void judge_status_cleared(input logic [31:0] value, input string what);
    if (value != '0)
      error($sformatf("%s: 0x%02h reads %h, expected %h", what, ADDRESS_STATUS, value, 32'h0));
    check_clean_read(value, '0, what);
    if (value == '0)
      clean_reads_cleared++;
    $display("CLEAN %s: bit 3 = %b, STATUS %h", what, value[3], value);
  endfunction

  task automatic expect_status_cleared(input string what);
    logic [31:0] value;
    longint transfer_edge;
    reg_access(1'b0, ADDRESS_STATUS, '0, value, transfer_edge);
    judge_status_cleared(value, what);
  endtask

  task automatic check_status_registers(input string what);
    logic [63:0] status;
    logic [63:0] wanted;
    logic [15:0] count;
    logic [31:0] value;
    longint transfer_edge;
    status = last_status;
    wanted = last_wanted;
    count = status_count;
    repeat (STATUS_REG_WAIT) @(posedge reg_clk);
    reg_lock();
    reg_access(1'b0, ADDRESS_STATUS, '0, value, transfer_edge);
    if (value != status[31:0])
      error($sformatf("STATUS %s: 0x%02h reads %h, expected %h", what, ADDRESS_STATUS, value, status[31:0]));
    check_clean_read(value, wanted, what);
    reg_expect(ADDRESS_COUNT, {16'h0, count}, {"COUNT ", what});
    reg_unlock();
    registers_checked++;
  endtask

  // The same read at the specification's bound, where a case is held to no tighter figure.
  task automatic check_status_at_bound(input string what);
    logic [63:0] status;
    logic [63:0] wanted;
    logic [15:0] count;
    logic [31:0] value;
    longint transfer_edge;
    status = last_status;
    wanted = last_wanted;
    count = status_count;
    repeat (STATUS_REG_BOUND) @(posedge reg_clk);
    reg_lock();
    reg_access(1'b0, ADDRESS_STATUS, '0, value, transfer_edge);
    if (value != status[31:0])
      error($sformatf("STATUS %s: 0x%02h reads %h, expected %h", what, ADDRESS_STATUS, value, status[31:0]));
    check_clean_read(value, wanted, what);
    reg_expect(ADDRESS_COUNT, {16'h0, count}, {"COUNT ", what});
    reg_unlock();
    registers_checked++;
  endtask

  task automatic write_control(input logic [4:0] value);
    reg_lock();
    reg_write_word(ADDRESS_CONTROL, {27'h0, value});
    reg_unlock();
    control_written = value;
    repeat (CONTROL_REG_MARGIN) @(posedge reg_clk);
    repeat (CONTROL_CLK_MARGIN + 2) @(posedge clk);
    control_settled = value;
  endtask

  task automatic control_follower();
    logic [4:0] value;
    forever begin
      wait (control_managed && control_wanted != control_written);
      value = control_wanted;
      write_control(value);
    end
  endtask

  // STATUS and COUNT are compared only where no other status beat or reset came before the read ended.
  task automatic status_follower();
    longint total;
    int resets;
    logic [63:0] status;
    logic [63:0] wanted;
    logic [15:0] count;
    logic [31:0] status_read;
    logic [31:0] count_read;
    longint transfer_edge;
    total = 0;
    forever begin
      wait (watch_status && status_total != total);
      total = status_total;
      resets = core_resets;
      status = last_status;
      wanted = last_wanted;
      count = status_count;
      repeat (STATUS_REG_WAIT) @(posedge reg_clk);
      reg_lock();
      reg_access(1'b0, ADDRESS_STATUS, '0, status_read, transfer_edge);
      reg_access(1'b0, ADDRESS_COUNT, '0, count_read, transfer_edge);
      reg_unlock();
      if (status_total == total && core_resets == resets) begin
        registers_checked++;
        if (status_read != status[31:0])
          error($sformatf("STATUS reads %h after status beat %0d, expected %h", status_read, total, status[31:0]));
        check_clean_read(status_read, wanted, $sformatf("after status beat %0d", total));
        if (count_read != {16'h0, count})
          error($sformatf("COUNT reads %h after status beat %0d, expected %h", count_read, total, count));
      end
    end
  endtask

  // SEQUENCE HELPERS
  function automatic string port_state();
    return $sformatf("source %s beat %0d (%0d accepted), llr_tvalid %b llr_tready %b, busy %b, %0d codewords outstanding, dec_tvalid %b dec_tready %b, %0d beats of the current output",
                     source_codeword < 0 ? "idle" : codeword_name[source_codeword], source_beat - (source_codeword < 0 ? 0 : beat_first[source_codeword]),
                     source_accepted, llr_tvalid, llr_tready, busy, expect_codeword.size(), dec_tvalid, dec_tready,
                     output_codeword < 0 ? 0 : output_received);
  endfunction

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_status(input longint total, input int budget);
    longint deadline;
    deadline = clk_cycle + budget;
    while (status_total < total && clk_cycle < deadline)
      @(posedge clk);
    if (status_total < total)
      give_up($sformatf("%0d status beats after %0d cycles, expected %0d: %s", status_total, budget, total, port_state()));
  endtask

  task automatic wait_accepted(input int beats, input int budget);
    longint deadline;
    deadline = clk_cycle + budget;
    while (!(source_codeword >= 0 && source_accepted >= beats) && clk_cycle < deadline)
      @(posedge clk);
    if (source_codeword < 0 || source_accepted < beats)
      give_up($sformatf("%0d beats were not accepted within %0d cycles", beats, budget));
  endtask

  task automatic wait_busy(input int budget);
    longint deadline;
    deadline = clk_cycle + budget;
    while (!busy && clk_cycle < deadline)
      @(posedge clk);
    if (!busy)
      give_up($sformatf("no tlast beat accepted within %0d cycles", budget));
  endtask

  task automatic wait_received(input int beats, input int budget);
    longint deadline;
    deadline = clk_cycle + budget;
    while (!(output_codeword >= 0 && output_received >= beats) && clk_cycle < deadline)
      @(posedge clk);
    if (output_codeword < 0 || output_received < beats)
      give_up($sformatf("%0d decoded beats did not arrive within %0d cycles", beats, budget));
  endtask

  task automatic core_reset_assert();
    core_reset_assert_request = 1'b1;
    wait (!rst_n);
  endtask

  task automatic core_reset_release();
    core_reset_release_request = 1'b1;
    wait (rst_n);
  endtask

  // The first beat waits on the port from the cycle in which rst_n rises and must be accepted on the
  // first edge with llr_tready high. The settings it samples are the register file's.
  task automatic restart_after_core_reset(input int codeword, input string what);
    source_queue.push_back(codeword);
    core_reset_release();
    wait_accepted(1, 128);
    if (ready_wait || first_beat_cycle != ready_from_cycle + 1)
      error($sformatf("%s: first beat accepted %0d cycles after rst_n rose, llr_tready rose after %0d", what,
                      first_beat_cycle - core_release_cycle, ready_from_cycle - core_release_cycle));
  endtask

  // The same for a one-beat frame, which is done once its beat is accepted.
  task automatic restart_with_frame(input int frame, input string what);
    longint total;
    total = status_total;
    source_queue.push_back(frame);
    core_reset_release();
    wait_status(total + 1, 400);
    if (ready_wait || first_beat_cycle != ready_from_cycle + 1)
      error($sformatf("%s: first beat accepted %0d cycles after rst_n rose, llr_tready rose after %0d", what,
                      first_beat_cycle - core_release_cycle, ready_from_cycle - core_release_cycle));
  endtask

  // The codeword after the reset is still loading, so no status beat can have reached STATUS.
  task automatic first_status_read(input string what);
    longint total;
    total = status_total;
    reg_lock();
    expect_status_cleared(what);
    reg_unlock();
    if (status_total != total)
      give_up({what, ": a status beat came before the read ended"});
  endtask

  function automatic int codeword_with(input int first, input logic [4:0] settings, input bit same);
    int chosen;
    chosen = -1;
    for (int i = first; i < first + set_size(first); i++)
      if (meta[i][15:0] != 0 && (settings_of(i) == settings) == same
          && (chosen < 0 || meta[i][15:0] < meta[chosen][15:0]))
        chosen = i;
    if (chosen < 0)
      give_up($sformatf("set %s has no decoded codeword %s settings %h", codeword_name[first],
                        same ? "with" : "without", settings));
    return chosen;
  endfunction

  function automatic int longest_with(input int first, input logic [4:0] settings);
    int chosen;
    chosen = -1;
    for (int i = first; i < first + set_size(first); i++)
      if (meta[i][15:0] != 0 && settings_of(i) == settings && (chosen < 0 || meta[i][15:0] > meta[chosen][15:0]))
        chosen = i;
    if (chosen < 0)
      give_up($sformatf("set %s has no decoded codeword with settings %h", codeword_set[first], settings));
    return chosen;
  endfunction

  function automatic int budget_of(input int codeword);
    return 3 * int'(meta[codeword][15:0]) + 4000;
  endfunction

  task automatic run_set(input string name, input int budget);
    int first;
    int count;
    longint total;
    load_set(name, first);
    count = set_size(first);
    total = status_total + count;
    for (int i = 0; i < count; i++)
      source_queue.push_back(first + i);
    wait_status(total, budget);
  endtask

  // TESTS
  task automatic test_workload();
    int best_codeword;
    longint best_cycles;
    int low;
    int high;
    longint layer_cycles;
    control_managed = 1'b1;
    watch_status = 1'b1;
    back_to_back = 1'b1;
    run_set("workload", 120000);

    best_codeword = -1;
    best_cycles = 0;
    low = -1;
    high = -1;
    for (int i = 0; i < result_codeword.size(); i++) begin
      if (!result_timed[i])
        continue;
      if (result_layers[i] == 4 * LAYERS_PER_ITERATION && result_cycles[i] > best_cycles) begin
        best_codeword = result_codeword[i];
        best_cycles = result_cycles[i];
      end
      if (low < 0 || result_layers[i] < result_layers[low])
        low = i;
      if (high < 0 || result_layers[i] > result_layers[high])
        high = i;
    end
    if (best_codeword < 0)
      give_up("no workload codeword used 32 layers, so codeword_cycles was not measured");
    if (low < 0 || result_layers[low] == result_layers[high])
      give_up("the workload has no two codewords with different layer counts, so layer_cycles was not measured");
    layer_cycles = (result_cycles[high] - result_cycles[low]) / (result_layers[high] - result_layers[low]);
    if (layer_cycles * (result_layers[high] - result_layers[low]) != result_cycles[high] - result_cycles[low])
      error($sformatf("cycle counts %0d and %0d of %0d and %0d layers differ by no whole number of cycles a layer",
                      result_cycles[low], result_cycles[high], result_layers[low], result_layers[high]));
    $display("layer cycles from %s (%0d layers, %0d cycles) and %s (%0d layers, %0d cycles)",
             codeword_name[result_codeword[low]], result_layers[low], result_cycles[low],
             codeword_name[result_codeword[high]], result_layers[high], result_cycles[high]);
    $display("FIGURE codeword_cycles %0d", best_cycles);
    $display("FIGURE layer_cycles %0d", layer_cycles);
    $display("FIGURE iteration_cycles %0d", layer_cycles * LAYERS_PER_ITERATION);
  endtask

  task automatic test_backpressure();
    control_managed = 1'b1;
    watch_status = 1'b1;
    source_gaps = 1'b1;
    sink_stalls = 1'b1;
    run_set("short", 150000);
    run_set("malformed", 80000);
  endtask

  task automatic test_malformed();
    control_managed = 1'b1;
    watch_status = 1'b1;
    run_set("malformed", 60000);
  endtask

  task automatic test_limits();
    int first;
    int base;
    longint total;
    control_managed = 1'b1;
    watch_status = 1'b1;
    run_set("limits", 120000);

    // STOP RULE AT THE LAST ALLOWED LAYER
    load_set("short", first);
    base = -1;
    for (int i = first; i < first + set_size(first); i++)
      if (base < 0 && out_store[output_last[i]][14:8] == LAYERS_PER_ITERATION && out_store[output_last[i]][0])
        base = i;
    if (base < 0)
      give_up("the short set has no codeword that converges after eight layers");
    total = status_total + 2;
    source_queue.push_back(derive_at_limit_one(base, 1'b1));
    source_queue.push_back(derive_at_limit_one(base, 1'b0));
    wait_status(total, 3 * budget_of(base));
    at_limit_matched += 2;
  endtask

  task automatic test_noise();
    control_managed = 1'b1;
    watch_status = 1'b1;
    back_to_back = 1'b1;
    run_set("noise", 120000);
  endtask

  task automatic test_rows();
    control_managed = 1'b1;
    watch_status = 1'b1;
    back_to_back = 1'b1;
    run_set("rows", 120000);
  endtask

  task automatic test_pattern();
    control_managed = 1'b1;
    watch_status = 1'b1;
    run_set("pattern", 30000);
  endtask

  // One codeword at a time, each followed by a STATUS read. The set holds a limit-reached codeword,
  // a short frame, a converged codeword, the late flip and the upper-rows codeword, in that order.
  task automatic test_failures();
    string kinds [5] = '{"limit", "short frame", "early", "late flip", "upper rows"};
    int first;
    int errors;
    int failures;
    bit matched [5];
    string verdict;
    control_managed = 1'b1;
    load_set("failures", first);
    if (set_size(first) != 5)
      give_up($sformatf("the failures set holds %0d codewords, expected 5", set_size(first)));

    for (int i = 0; i < 5; i++) begin
      errors = error_count;
      source_queue.push_back(first + i);
      wait_status(status_total + 1, budget_of(first + i));
      check_status_registers(codeword_name[first + i]);
      failures = int'(out_store[output_last[first + i]][31:21]);
      matched[i] = error_count == errors;
      verdict = matched[i] ? "matched in the status beat and STATUS" : "not matched";
      $display("%s (%s): U %0d %s", codeword_name[first + i], kinds[i], failures, verdict);
    end

    if (out_store[output_last[first]][31:21] == 0 || !out_store[output_last[first + 1]][2])
      give_up("the failures set does not start with a codeword at U > 0 and a length error");
    if (matched[0] && matched[1] && matched[2])
      failures_then_length_error = int'(out_store[output_last[first]][31:21]);
    if (matched[3])
      late_flip_matched = int'(out_store[output_last[first + 3]][31:21]);
    if (matched[4])
      upper_rows_matched = int'(out_store[output_last[first + 4]][31:21]);
  endtask

  task automatic test_registers();
    logic [7:0] unmapped [12] = '{8'h04, 8'h05, 8'h07, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80, 8'h81, 8'h83, 8'hC2, 8'hFF};
    logic [31:0] written [8] = '{32'h0000_0009, 32'hFFFF_FFE3, 32'h0000_0010, 32'h0000_0000,
                                 32'hFFFF_FFFF, 32'h0000_0035, 32'h8000_0014, 32'h0000_0007};
    logic [4:0] stored [8] = '{5'h09, 5'h03, 5'h11, 5'h01, 5'h1F, 5'h15, 5'h14, 5'h07};
    logic [31:0] value;
    longint edges [7];
    int first;
    int running;
    int next;
    longint total;
    load_set("limits", first);

    // RESET VALUES
    reg_lock();
    reg_expect(ADDRESS_ID, ID_VALUE, "ID after reset");
    reg_expect(ADDRESS_CONTROL, {27'h0, CONTROL_RESET}, "CONTROL after reset");
    expect_status_cleared("STATUS after both resets");
    reg_expect(ADDRESS_COUNT, '0, "COUNT after reset");

    // UNMAPPED ADDRESSES
    foreach (unmapped[i])
      reg_expect(unmapped[i], '0, "unmapped address");
    foreach (unmapped[i])
      reg_write_word(unmapped[i], 32'hFFFF_FFFF);
    foreach (unmapped[i])
      reg_expect(unmapped[i], '0, "unmapped address after a write");
    reg_expect(ADDRESS_CONTROL, {27'h0, CONTROL_RESET}, "CONTROL after writes to unmapped addresses");

    // READ-ONLY REGISTERS
    reg_write_word(ADDRESS_ID, 32'h0);
    reg_write_word(ADDRESS_STATUS, 32'hFFFF_FFFF);
    reg_write_word(ADDRESS_COUNT, 32'hFFFF_FFFF);
    reg_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
    expect_status_cleared("STATUS after a write");
    reg_expect(ADDRESS_COUNT, '0, "COUNT after a write");
    reg_expect(ADDRESS_CONTROL, {27'h0, CONTROL_RESET}, "CONTROL after writes to read-only registers");

    // CONTROL FIELDS
    foreach (written[i]) begin
      reg_write_word(ADDRESS_CONTROL, written[i]);
      reg_expect(ADDRESS_CONTROL, {27'h0, stored[i]}, $sformatf("CONTROL after writing %h", written[i]));
    end

    // BACK-TO-BACK TRANSFERS
    reg_access(1'b1, ADDRESS_CONTROL, 32'h0000_000C, value, edges[0], 1'b1);
    reg_access(1'b0, ADDRESS_CONTROL, '0, value, edges[1], 1'b1);
    if (value != 32'h0C)
      error($sformatf("back-to-back read of CONTROL gives %h, expected 0000000c", value));
    reg_access(1'b0, ADDRESS_ID, '0, value, edges[2], 1'b1);
    if (value != ID_VALUE)
      error($sformatf("back-to-back read of ID gives %h", value));
    reg_access(1'b0, 8'h05, '0, value, edges[3], 1'b1);
    if (value != '0)
      error($sformatf("back-to-back read of 0x05 gives %h", value));
    reg_access(1'b1, ADDRESS_CONTROL, 32'h0000_0010, value, edges[4], 1'b1);
    reg_access(1'b0, ADDRESS_CONTROL, '0, value, edges[5], 1'b1);
    if (value != 32'h11)
      error($sformatf("back-to-back read of CONTROL after writing 0x10 gives %h, expected 00000011", value));
    reg_access(1'b0, ADDRESS_COUNT, '0, value, edges[6], 1'b0);
    if (value != '0)
      error($sformatf("back-to-back read of COUNT gives %h", value));
    for (int i = 1; i < 7; i++)
      if (edges[i] != edges[i - 1] + 2)
        error($sformatf("back-to-back transfer %0d came %0d cycles after the one before, expected 2", i, edges[i] - edges[i - 1]));
    reg_unlock();

    // SETTINGS SAMPLED AT THE FIRST BEAT
    // The running codeword takes its limit from a written 0. CONTROL then changes under it twice, in
    // mid-load and in mid-decode, and only the last value may reach the next codeword.
    running = -1;
    for (int i = first; i < first + set_size(first); i++)
      if (running < 0 && meta[i][15:0] != 0 && meta[i][19:16] == 4'd1)
        running = i;
    if (running < 0)
      give_up("the limits set has no decoded codeword with limit 1 for the limit 0 test");
    next = codeword_with(first, settings_of(running), 1'b0);
    write_control({meta[running][20], 4'd0});
    reg_lock();
    reg_expect(ADDRESS_CONTROL, {27'h0, settings_of(running)}, "CONTROL after writing limit 0");
    reg_unlock();
    limit_zero_seen++;
    total = status_total;
    source_queue.push_back(running);
    wait_accepted(100, 4000);
    write_control({~meta[next][20], 4'd2});
    if (busy || source_codeword != running)
      give_up("the codeword was loaded before the CONTROL write during loading was done");
    control_writes_in_flight++;
    wait_busy(4000);
    wait_clk(200);
    if (status_total != total)
      give_up("the codeword ended before the CONTROL write during decoding");
    write_control(settings_of(next));
    reg_lock();
    reg_expect(ADDRESS_CONTROL, {27'h0, settings_of(next)}, "CONTROL written during decoding");
    reg_unlock();
    if (status_total != total)
      give_up("the codeword ended before the CONTROL write during decoding was done");
    control_writes_in_flight++;
    wait_status(total + 1, budget_of(running));
    check_status_registers("after the first codeword");
    source_queue.push_back(next);
    wait_status(total + 2, budget_of(next));
    check_status_registers("after the second codeword");
  endtask

  task automatic test_reset_core();
    longint bypass_release;
    int errors;
    string verdict;
    int short_first;
    int limits_first;
    int plain;
    int limited;
    int frame;
    logic [4:0] handshake_first;
    logic [4:0] handshake_second;
    logic [31:0] value;
    longint first_edge;
    longint second_edge;
    load_set("short", short_first);
    load_set("limits", limits_first);
    plain = longest_with(short_first, CONTROL_RESET);
    limited = codeword_with(limits_first, CONTROL_RESET, 1'b0);

    // ORDINARY CODEWORDS
    // The codeword after each reset runs more than one iteration, so that state left over from the
    // cut codeword in the check records would be read. CONTROL holds settings other than the reset
    // value from here on, so every codeword after a core reset shows that it sampled the register
    // file's settings and not the core's reset copy.
    source_queue.push_back(plain);
    wait_status(1, budget_of(plain));
    check_status_registers("after the first codeword");
    write_control(settings_of(limited));
    source_queue.push_back(limited);
    wait_status(2, budget_of(limited));
    check_status_registers("after the second codeword");

    // RESET IN MID-LOAD
    // The register port must answer during the reset, with STATUS and COUNT at 0 and CONTROL kept.
    source_queue.push_back(limited);
    wait_accepted(200, 2000);
    core_reset_assert();
    resets_mid_load++;
    repeat (4) @(posedge reg_clk);
    reg_lock();
    expect_status_cleared("STATUS during rst_n in mid-load");
    reg_expect(ADDRESS_COUNT, '0, "COUNT during rst_n");
    reg_expect(ADDRESS_ID, ID_VALUE, "ID during rst_n");
    reg_expect(ADDRESS_CONTROL, {27'h0, settings_of(limited)}, "CONTROL during rst_n");
    reg_unlock();
    wait_clk(20);
    restart_after_core_reset(limited, "reset in mid-load");
    first_status_read("STATUS in the first read after rst_n in mid-load");
    wait_status(status_total + 1, budget_of(limited));
    check_status_registers("after the reset in mid-load");

    // RESET IN MID-DECODE
    source_queue.push_back(limited);
    wait_busy(4000);
    wait_clk(600);
    if (!busy)
      give_up("the codeword ended before the reset in mid-decode");
    core_reset_assert();
    resets_mid_decode++;
    repeat (4) @(posedge reg_clk);
    reg_lock();
    expect_status_cleared("STATUS during rst_n in mid-decode");
    reg_expect(ADDRESS_COUNT, '0, "COUNT during rst_n in mid-decode");
    reg_unlock();
    restart_after_core_reset(limited, "reset in mid-decode");
    first_status_read("STATUS in the first read after rst_n in mid-decode");
    wait_status(status_total + 1, budget_of(limited));
    check_status_registers("after the reset in mid-decode");

    // RESET IN MID-UNLOAD
    // The cut codeword stopped with failed rows in the window, which the reset must clear.
    source_queue.push_back(limited);
    wait_received(40, budget_of(limited));
    core_reset_assert();
    resets_mid_unload++;
    write_control(CONTROL_RESET);
    errors = error_count;
    restart_after_core_reset(plain, "reset in mid-unload, CONTROL written during the reset");
    first_status_read("STATUS in the first read after rst_n in mid-unload");
    wait_status(status_total + 1, budget_of(plain));
    check_status_registers("after the reset in mid-unload");
    verdict = error_count == errors ? "matched" : "not matched";
    $display("reset between the stop and the status beat of %s (U %0d), then %s: U %0d %s", codeword_name[limited],
             out_store[output_last[limited]][31:21], codeword_name[plain], out_store[output_last[plain]][31:21],
             verdict);
    if (error_count == errors && out_store[output_last[limited]][31:21] != 0)
      failures_after_unload_reset = int'(out_store[output_last[limited]][31:21]);

    // SHORT RESET BETWEEN REG_CLK EDGES
    // A pulse of three clk cycles that no rising reg_clk edge sees must still have the settings sent
    // again before the next codeword is accepted.
    write_control(settings_of(limited));
    @(posedge reg_clk);
    core_reset_assert();
    wait_clk(2);
    restart_after_core_reset(limited, "short reset between reg_clk edges");
    if (core_release_reg_cycle != core_reset_reg_cycle)
      give_up("the short reset pulse spans a reg_clk edge");
    short_resets++;
    wait_status(status_total + 1, budget_of(limited));
    check_status_registers("after the short reset");

    // SHORT RESET DURING A CONTROL HANDSHAKE
    // Two values are written back to back, and a pulse of two clk cycles starts at each clk cycle of
    // the next two reg_clk cycles, while the first value may still be crossing. The register file
    // holds the second, so the first codeword after each pulse must sample it.
    handshake_second = settings_of(limited);
    handshake_first = handshake_second == 5'h0F ? 5'h0E : 5'h0F;
    frame = one_beat_frame(handshake_second);
    for (int offset = 0; offset < 12; offset++) begin
      errors = error_count;
      write_control(CONTROL_RESET);
      reg_lock();
      reg_access(1'b1, ADDRESS_CONTROL, {27'h0, handshake_first}, value, first_edge, 1'b1);
      reg_access(1'b1, ADDRESS_CONTROL, {27'h0, handshake_second}, value, second_edge);
      reg_unlock();
      control_written = handshake_second;
      control_settled = handshake_second;
      wait_clk(offset);
      core_reset_assert();
      wait_clk(2);
      restart_with_frame(frame, $sformatf("pulse %0d clk cycles after the negative reg_clk edge that follows a CONTROL write", offset));
      if (error_count == errors)
        handshake_resets++;
    end

    // TWO SHORT RESETS IN A ROW
    // A second pulse comes while the register side may still be sending CONTROL again after the
    // first. The first codeword after it must still sample the register file's settings, and its
    // status pair must reach STATUS and COUNT within the specification's 10 reg_clk cycles, because
    // the register side has to have seen the second reset before the codeword could start.
    frame = one_beat_frame(handshake_second);
    for (int gap = 0; gap < 12; gap++) begin
      errors = error_count;
      core_reset_assert();
      wait_clk(10);
      core_reset_release();
      repeat (3) @(posedge reg_clk);
      wait_clk(gap);
      core_reset_assert();
      wait_clk(2);
      restart_with_frame(frame, $sformatf("second pulse 3 reg_clk edges and %0d clk cycles after the first", gap));
      check_status_at_bound($sformatf("after two short resets, the second 3 reg_clk edges and %0d clk cycles after the first", gap));
      if (error_count == errors)
        double_resets++;
    end

    // TEST-MODE RESET BYPASS
    // With test_mode at 1 the synchronisers are bypassed, so the ports close in the cycle in which
    // rst_n falls, and the settings follow within two reg_clk cycles of its release.
    test_mode = 1'b1;
    wait_clk(4);
    core_reset_assert();
    wait_clk(4);
    core_reset_release();
    bypass_release = clk_cycle;
    while (ready_wait && clk_cycle < bypass_release + 64)
      @(posedge clk);
    test_mode = 1'b0;
    wait_clk(4);
    core_reset_assert();
    wait_clk(4);
    restart_after_core_reset(limited, "reset after test mode");
    wait_status(status_total + 1, budget_of(limited));
  endtask

  task automatic test_reset_reg();
    int errors;
    int short_first;
    int limits_first;
    int plain;
    int limited;
    longint total;
    logic [31:0] value;
    longint transfer_edge;
    load_set("short", short_first);
    load_set("limits", limits_first);
    plain = longest_with(short_first, CONTROL_RESET);
    limited = codeword_with(limits_first, CONTROL_RESET, 1'b0);

    write_control(settings_of(limited));
    total = status_total;
    source_queue.push_back(limited);
    wait_busy(4000);
    wait_clk(300);

    // RESET IN MID-DECODE, CUTTING A PENDING REQUEST
    reg_lock();
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDRESS_ID;
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_reset_cycle = reg_cycle;
    reg_resets++;
    reg_ready_from = NEVER;
    reg_resets_mid_decode++;
    repeat (3) @(negedge reg_clk);
    reg_idle();
    repeat (6) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_release_cycle = reg_cycle;
    reg_ready_from = reg_cycle + RESET_RELEASE_EDGES;
    reg_access(1'b0, ADDRESS_STATUS, '0, value, transfer_edge, 1'b0, reg_release_cycle + RESET_RELEASE_EDGES);
    judge_status_cleared(value, "STATUS in the first read after reg_rst_n in mid-decode");
    if (transfer_edge != reg_release_cycle + RESET_RELEASE_EDGES + 2)
      error($sformatf("the request made in the first cycle after reg_rst_n ended was acknowledged at transfer_edge %0d, expected %0d",
                      transfer_edge, reg_release_cycle + RESET_RELEASE_EDGES + 2));
    if (status_total != total)
      give_up("the codeword ended before the register reset was over");
    reg_access(1'b0, ADDRESS_CONTROL, '0, value, transfer_edge);
    if (value != {27'h0, CONTROL_RESET})
      error($sformatf("CONTROL reads %h after reg_rst_n, expected %h", value, CONTROL_RESET));
    reg_expect(ADDRESS_COUNT, '0, "COUNT after reg_rst_n");
    reg_unlock();
    if (status_total != total)
      give_up("the codeword ended before STATUS and COUNT were read after the register reset");

    wait_status(total + 1, budget_of(limited));
    check_status_registers("after the codeword that ran through reg_rst_n");

    // CONTROL SENT AGAIN AFTER THE RESET
    source_queue.push_back(plain);
    wait_status(total + 2, budget_of(plain));
    check_status_registers("after the codeword that needs the reset CONTROL");

    // RESET WITH A PAIR TO LOSE
    // STATUS and COUNT hold the last codeword's pair when the register port alone is reset. They read
    // 0 from the first cycle after the reset ends until the next status beat, whose pair then carries
    // the core's count.
    errors = error_count;
    reg_lock();
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_reset_cycle = reg_cycle;
    reg_resets++;
    reg_ready_from = NEVER;
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_release_cycle = reg_cycle;
    reg_ready_from = reg_cycle + RESET_RELEASE_EDGES;
    reg_access(1'b0, ADDRESS_STATUS, '0, value, transfer_edge, 1'b0, reg_release_cycle + RESET_RELEASE_EDGES);
    judge_status_cleared(value, "STATUS in the first read after reg_rst_n with a pair to lose");
    for (int i = 0; i < 8; i++) begin
      reg_access(1'b0, ADDRESS_STATUS, '0, value, transfer_edge);
      judge_status_cleared(value, $sformatf("STATUS %0d reg_clk cycles after reg_rst_n with a pair to lose",
                                            transfer_edge - reg_release_cycle - RESET_RELEASE_EDGES));
      reg_expect(ADDRESS_COUNT, '0, $sformatf("COUNT %0d reg_clk cycles after reg_rst_n with a pair to lose",
                                             transfer_edge - reg_release_cycle - RESET_RELEASE_EDGES));
    end
    reg_unlock();
    if (status_total != total + 2)
      give_up("a status beat came before the reads after the register reset ended");
    source_queue.push_back(plain);
    wait_status(total + 3, budget_of(plain));
    check_status_registers("after the first codeword that followed the register reset");
    if (error_count == errors)
      reg_resets_with_pair++;
  endtask

  // REVIEW CASES
  // Each design review case and what a run must have seen to cover it:
  //   O1  multi-iteration codewords bit-exact (workload, limits)
  //   O2  the distinct-LLR codeword bit-exact (pattern)
  //   O3  early stops with exact cycle counts (workload, limits)
  //   O4  cycle counts equal to the model (workload, limits, malformed, pattern)
  //   L1  protocol outputs judged through resets of a busy core (reset_core)
  //   L2  resets in mid-stream, a beat in the first cycle after, wrong-length codewords (reset_core, malformed)
  //   L3  CONTROL written during decoding, limit 0, reg_rst_n alone, also with a pair to lose in STATUS
  //       and COUNT (registers, reset_reg)
  //   L4  back-to-back codewords on the project's SRAM model (workload)
  //   L5  decoding start after the last plane, by cycle counts (workload)
  //   R1  codewords after core resets, a short one included, on the register file's settings, also right
  //       after back-to-back CONTROL writes and after two short pulses in a row (reset_core)
  //   R2  handshake outputs change only on clock edges through resets in mid-traffic (reset_core, reset_reg)
  //   E1  U counts a row that read even but flipped a sign in the last layer (failures)
  //   E3  U of a codeword whose failed rows all lie in lane groups 8 to 15 (failures)
  //   E4  U is 0 for a length error after a codeword with U > 0, and the window is cleared by a reset
  //       between the stop and the status beat (failures, malformed, reset_core)
  function automatic void report_cover();
    if (multi_iteration_matched > 0)
      $display("COVER O1 %0d multi-iteration codewords matched the model bit for bit", multi_iteration_matched);
    if (pattern_matched > 0)
      $display("COVER O2 the distinct-LLR codeword matched the model");
    if (early_stops_timed > 0)
      $display("COVER O3 %0d early stops matched, with exact cycle counts", early_stops_timed);
    if (at_limit_matched > 0)
      $display("COVER O3 a codeword clean at its last allowed layer reported converged, and limit reached with the stop off");
    if (cycle_checks > 0)
      $display("COVER O4 %0d codeword cycle counts equal to the model", cycle_checks);
    if (resets_mid_decode + resets_mid_unload > 0 && after_reset_matched > 0)
      $display("COVER L1 rst_n in mid-decode and mid-unload, outputs judged, next codewords matched");
    if ((resets_mid_load > 0 && after_reset_matched > 0) || length_errors_matched > 0)
      $display("COVER L2 %0d resets in mid-stream restarted cleanly, %0d wrong-length codewords framed",
               resets_mid_load + resets_mid_decode + resets_mid_unload, length_errors_matched);
    if (control_writes_in_flight + reg_resets_mid_decode + limit_zero_seen > 0)
      $display("COVER L3 CONTROL writes during decoding %0d, reg_rst_n in mid-decode %0d, limit 0 %0d",
               control_writes_in_flight, reg_resets_mid_decode, limit_zero_seen);
    if (back_to_back_pairs > 0)
      $display("COVER L4 %0d codewords followed the one before back to back", back_to_back_pairs);
    if (back_to_back_pairs > 0 && cycle_checks > 0)
      $display("COVER L5 decoding started on time in %0d timed codewords", cycle_checks);
    if (register_settings_after_reset > 0 && short_resets > 0)
      $display("COVER R1 %0d codewords after core resets used the register file's settings, %0d after a short pulse",
               register_settings_after_reset, short_resets);
    if (handshake_resets > 0 && double_resets > 0)
      $display("COVER R1 %0d pulses right after back-to-back CONTROL writes and %0d double pulses, each first frame on the register file's settings and in STATUS in time",
               handshake_resets, double_resets);
    if (reg_resets_with_pair > 0)
      $display("COVER L3 STATUS and COUNT read 0 after reg_rst_n with a pair to lose, and the next codeword's pair followed");
    if (resets_mid_load + resets_mid_decode + resets_mid_unload + reg_resets > 0)
      $display("COVER R2 handshake outputs judged for changes between clock edges through %0d resets in mid-traffic",
               resets_mid_load + resets_mid_decode + resets_mid_unload + reg_resets);
    if (late_flip_matched > 0)
      $display("COVER E1 the late-flip codeword, every row of its last eight layers even, matched with U %0d",
               late_flip_matched);
    if (upper_rows_matched > 0)
      $display("COVER E3 the codeword failing lanes 64 to 127 alone matched with U %0d", upper_rows_matched);
    if (failures_then_length_error > 0)
      $display("COVER E4 a length error after a codeword with U %0d read U 0, and the converged codeword after it matched",
               failures_then_length_error);
    else if (length_error_after_failures > 0)
      $display("COVER E4 a length error after a codeword with U %0d read U 0", length_error_after_failures);
    if (failures_after_unload_reset > 0)
      $display("COVER E4 a core reset between the stop and the status beat of a codeword with U %0d, the next codeword matched",
               failures_after_unload_reset);
    $display("CLEAN matched: converged %0d, limit reached with U 0 %0d, with U > 0 %0d, U 0 right after U > 0 %0d, length error %0d",
             clean_converged, clean_limit_zero, clean_limit_failures, clean_pairs, clean_length_errors);
    $display("CLEAN STATUS bit 3 compared with the model in %0d reads, %0d of them cleared by a reset", clean_reads,
             clean_reads_cleared);
  endfunction

  // MAIN SEQUENCE
  initial begin
    error_count = 0;
    judge_clk = 1'b0;
    judge_reg = 1'b0;
    clk_cycle = 0;
    reg_cycle = 0;
    llr_used = 0;
    out_used = 0;
    codewords = 0;
    source_codeword = -1;
    source_beat = 0;
    source_accepted = 0;
    source_first_done = 1'b0;
    source_gaps = 1'b0;
    source_gap_left = 0;
    source_start_cycle = 0;
    loading = 1'b0;
    sink_stalls = 1'b0;
    sink_pause_left = 0;
    output_codeword = -1;
    output_beat = 0;
    output_received = 0;
    stall_events = 0;
    busy = 1'b0;
    ready_from_cycle = NEVER;
    back_to_back = 1'b0;
    last_status_valid = 1'b0;
    last_status_cycle = 0;
    first_beat_cycle = 0;
    status_total = 0;
    status_count = '0;
    last_status = '0;
    last_wanted = '0;
    last_status_codeword = "";
    core_resets = 0;
    decoded_matched = 0;
    length_errors_matched = 0;
    cycle_checks = 0;
    early_stops_timed = 0;
    multi_iteration_matched = 0;
    pattern_matched = 0;
    back_to_back_pairs = 0;
    after_reset_matched = 0;
    register_settings_after_reset = 0;
    short_resets = 0;
    handshake_resets = 0;
    double_resets = 0;
    reg_resets_with_pair = 0;
    reg_resets = 0;
    resets_mid_load = 0;
    resets_mid_decode = 0;
    resets_mid_unload = 0;
    reg_resets_mid_decode = 0;
    control_writes_in_flight = 0;
    limit_zero_seen = 0;
    at_limit_matched = 0;
    registers_checked = 0;
    largest_failures = 0;
    largest_failures_codeword = "no codeword";
    late_flip_matched = 0;
    upper_rows_matched = 0;
    length_error_after_failures = 0;
    failures_then_length_error = 0;
    failures_after_unload_reset = 0;
    clean_converged = 0;
    clean_limit_zero = 0;
    clean_limit_failures = 0;
    clean_pairs = 0;
    clean_length_errors = 0;
    clean_reads = 0;
    clean_reads_cleared = 0;
    seen_llr_valid = 1'b0;
    seen_llr_ready = 1'b0;
    seen_dec_valid = 1'b0;
    seen_dec_ready = 1'b0;
    seen_dec_last = 1'b0;
    seen_dec_data = '0;
    seen_rst_n = 1'b0;
    seen_reg_req = 1'b0;
    seen_reg_ack = 1'b0;
    seen_reg_rdata = '0;
    seen_reg_rst_n = 1'b0;
    seen_reg_cycle = 0;
    reg_busy = 1'b0;
    reg_ready_from = NEVER;
    core_reset_assert_request = 1'b0;
    core_reset_release_request = 1'b0;
    core_reset_clear = 1'b0;
    core_reset_cycle = 0;
    core_release_cycle = 0;
    core_reset_reg_cycle = 0;
    core_release_reg_cycle = 0;
    reg_reset_cycle = 0;
    reg_release_cycle = 0;
    ready_wait = 1'b0;
    ready_bound = 0;
    clk_rise_time = 0;
    reg_rise_time = 0;
    control_managed = 1'b0;
    control_wanted = CONTROL_RESET;
    control_written = CONTROL_RESET;
    control_settled = CONTROL_RESET;
    watch_status = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    llr_tvalid = 1'b0;
    dec_tready = 1'b0;
    reg_req = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_folder) || cases_folder.len() == 0)
      cases_folder = "tests/cases/";
    else if (cases_folder[cases_folder.len() - 1] != "/")
      cases_folder = {cases_folder, "/"};
    run_name = test_name;
    begin
      int seed;
      seed = 1;
      if ($value$plusargs("seed=%d", seed))
        run_name = $sformatf("%s-%0d", test_name, seed);
      clk_random = next_random(32'h9E37_79B9 ^ seed);
      reg_random = next_random(32'h7F4A_7C15 ^ seed);
      sink_random = next_random(32'h5A5A_0F0F ^ seed);
    end

    // RESET
    // Outputs are judged once the reset has had three edges to act.
    repeat (3) @(posedge clk);
    judge_clk = 1'b1;
    repeat (3) @(posedge reg_clk);
    judge_reg = 1'b1;
    wait_clk(RESET_CYCLES);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_release_cycle = reg_cycle;
    reg_ready_from = reg_cycle + RESET_RELEASE_EDGES;
    reg_idle();
    core_reset_release();
    wait_clk(40);

    fork
      control_follower();
      status_follower();
    join_none

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "malformed": test_malformed();
      "limits": test_limits();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "pattern": test_pattern();
      "noise": test_noise();
      "rows": test_rows();
      "failures": test_failures();
      default: give_up($sformatf("unknown test %s", test_name));
    endcase

    // QUIET END
    // Nothing may stay outstanding, and no decoded beat may follow.
    wait_clk(200);
    repeat (2 * STATUS_REG_WAIT + 8) @(posedge reg_clk);
    if (source_queue.size() != 0 || source_codeword >= 0 || expect_codeword.size() != 0 || output_codeword >= 0)
      error("codewords still outstanding at the end");
    if (decoded_matched + length_errors_matched == 0)
      error("no codeword matched the model");
    if (registers_checked == 0)
      error("STATUS and COUNT were never compared after a status beat");
    if (clean_reads == 0)
      error("STATUS bit 3 was never compared with the model");
    $display("test %s: %0d codewords decoded and %0d length errors matched, %0d cycle counts checked, %0d register checks, %0d clk cycles",
             test_name, decoded_matched, length_errors_matched, cycle_checks, registers_checked, clk_cycle);
    $display("largest U %0d in run %s (%s)", largest_failures, run_name, largest_failures_codeword);
    report_cover();
    if (error_count != 0) begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule

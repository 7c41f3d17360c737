// Control outputs stay known from reset release through the load and decode of one codeword.
`timescale 1ns/1ps

module reset_x_tb;

  localparam int CODEWORD_BEATS = 576;
  localparam real CLK_PERIOD_NS = 0.94;
  localparam real REG_PERIOD_NS = 5.0;
  localparam real REG_PHASE_NS = 1.3;
  localparam int RESET_REG_CYCLES = 4;             // both resets held this long, about 21 clk cycles
  localparam int IDLE_CYCLES = 40;                 // before the first beat
  localparam int WATCHDOG_CYCLES = 8000;
  localparam int REPORTED_UNKNOWNS = 10;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic [63:0] llr_tdata = '0;
  logic        llr_tvalid = 1'b0;
  logic        llr_tlast = 1'b0;
  logic        llr_tready;
  logic [63:0] dec_tdata;
  logic        dec_tvalid;
  logic        dec_tlast;
  logic        dec_tready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  citadelle_ldpc dut (.*);

  always #(CLK_PERIOD_NS / 2.0) clk = !clk;

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = !reg_clk;
  end

  // UNKNOWN OUTPUT CHECKS
  // Outputs are sampled on the falling edge, where the registered outputs have settled.
  bit  checking = 0;
  int  unknowns = 0;
  int  checked_cycles = 0;
  int  status_beats = 0;
  int  data_beats = 0;
  logic [63:0] status_word = '0;

  task automatic finish_run(string failure);
    $display("reset_x_cycles %0d", checked_cycles);
    $display("reset_x_data_beats %0d", data_beats);
    $display("reset_x_unknowns %0d", unknowns);
    if (failure != "") begin
      $fatal(1, "RESET X FAIL: %s", failure);
    end
    if (unknowns > 0) begin
      $fatal(1, "RESET X FAIL: %0d unknown control outputs", unknowns);
    end
    $display("RESET X PASS: %0d cycles checked, status word %h", checked_cycles, status_word);
    $finish;
  endtask

  task automatic report_unknown(string name, logic [63:0] value);
    if (unknowns < REPORTED_UNKNOWNS) begin
      $display("%0.3f ns: %s is unknown (%h)", $realtime, name, value);
    end
    unknowns++;
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(llr_tready)) report_unknown("llr_tready", 64'(llr_tready));
      if ($isunknown(dec_tvalid)) report_unknown("dec_tvalid", 64'(dec_tvalid));
      if ($isunknown(dec_tlast)) report_unknown("dec_tlast", 64'(dec_tlast));
      if (dec_tvalid === 1'b1) begin
        if (dec_tlast === 1'b1) begin
          status_beats++;
          status_word = dec_tdata;
          if ($isunknown(dec_tdata)) report_unknown("dec_tdata of the status beat", dec_tdata);
        end else begin
          data_beats++;
          if ($isunknown(dec_tdata)) report_unknown("dec_tdata of a data beat", dec_tdata);
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if (checking && $isunknown(reg_ack)) report_unknown("reg_ack", 64'(reg_ack));
  end

  // STIMULUS
  logic [64:0] beats [CODEWORD_BEATS];

  initial begin
    string llr_file;
    int    file;
    int    beat;
    int    cycle;
    bit    ready_seen;

    if (!$value$plusargs("llr=%s", llr_file)) begin
      llr_file = "tests/cases/short.llr.hex";
    end
    file = $fopen(llr_file, "r");
    if (file == 0) begin
      $fatal(1, "RESET X FAIL: cannot open %s", llr_file);
    end
    for (int index = 0; index < CODEWORD_BEATS; index++) begin
      if ($fscanf(file, "%h\n", beats[index]) != 1) begin
        $fatal(1, "RESET X FAIL: %s ends before beat %0d", llr_file, index);
      end
    end
    $fclose(file);
    if (beats[CODEWORD_BEATS - 1][64] !== 1'b1) begin
      $fatal(1, "RESET X FAIL: beat %0d of %s has no tlast", CODEWORD_BEATS - 1, llr_file);
    end

    // Both resets from the start, released together.
    repeat (RESET_REG_CYCLES) @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    checking = 1;
    repeat (IDLE_CYCLES) @(negedge clk);

    // LOAD
    // A beat is taken on the rising edge where llr_tready, seen on the falling edge before, was high.
    beat = 0;
    cycle = 0;
    ready_seen = 1'b0;
    while (beat < CODEWORD_BEATS) begin
      llr_tvalid = 1'b1;
      {llr_tlast, llr_tdata} = beats[beat];
      ready_seen = llr_tready;
      @(negedge clk);
      if (ready_seen === 1'b1) begin
        beat++;
      end
      cycle++;
      if (cycle > WATCHDOG_CYCLES) begin
        finish_run($sformatf("%0d of %0d beats taken after %0d cycles", beat, CODEWORD_BEATS, cycle));
      end
    end
    llr_tvalid = 1'b0;
    llr_tlast = 1'b0;
    llr_tdata = '0;

    // DECODE AND UNLOAD
    while (status_beats == 0) begin
      @(negedge clk);
      cycle++;
      if (cycle > WATCHDOG_CYCLES) begin
        finish_run($sformatf("no status beat within %0d cycles", WATCHDOG_CYCLES));
      end
    end
    repeat (8) @(negedge clk);

    finish_run("");
  end

endmodule

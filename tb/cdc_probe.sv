`timescale 1ns/1ps
// Random probe of the crossing unit (citadelle_cdc) with the block's two reset synchronisers, against
// the rules of the interface's sections Register port and Resets: the first settings after a core
// reset, STATUS and COUNT as a pair, cleared after a core reset and free of beats from before a
// register reset, and a lone status beat shown within 10 reg_clk cycles. It drives CONTROL writes
// one reg_clk cycle apart, short and long core resets, two core pulses in a row, register resets
// with and without status beats around them, and register resets with clk stopped. +seed=N draws
// another run, +fast runs clk at 0.833 ns, +sparse makes status beats rare so that most are judged
// against the bound. The last line is PROBE PASS or PROBE FAIL.
module cdc_probe;
  import citadelle_pkg::*;
  real CP = 0.94;
  real RP = 5.0;
  int unsigned seed = 1;
  logic clk = 0, reg_clk = 0, rst_n = 0, reg_rst_n = 0;
  bit clk_run = 1;
  logic reset_n, reg_reset_n;
  logic [3:0] control_limit = 4;
  logic control_stop_enable = 1;
  logic [3:0] limit_setting; logic stop_enable_setting, settings_valid;
  logic status_valid = 0; logic [31:0] status_word = 0;
  logic [31:0] status_register; logic [15:0] count_register;
  int errors = 0;

  citadelle_reset_sync core_reset (.clk(clk), .reset_in_n(rst_n), .test_mode(1'b0), .reset_out_n(reset_n));
  citadelle_reset_sync register_reset (.clk(reg_clk), .reset_in_n(reg_rst_n), .test_mode(1'b0), .reset_out_n(reg_reset_n));
  citadelle_cdc dut (.clk, .rst_n, .reset_n, .reg_clk, .reg_reset_n, .test_mode(1'b0),
    .control_limit, .control_stop_enable, .limit_setting, .stop_enable_setting, .settings_valid,
    .status_valid, .status_word, .status_register, .count_register);

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($test$plusargs("fast")) CP = 0.833;
    RP = 4.99 + ($urandom(seed) % 20) * 0.001;
  end
  initial forever begin #(CP/2); if (clk_run) clk = !clk; else clk = 0; end
  initial begin #(0.37); forever begin #(RP/2); reg_clk = !reg_clk; end end

  // register value history
  real value_time[$]; logic [4:0] value_hist[$];
  task automatic set_value(logic [4:0] v);
    @(posedge reg_clk); #0.05;
    {control_stop_enable, control_limit} = v;
    value_time.push_back($realtime); value_hist.push_back(v);
  endtask

  // core reset bookkeeping
  real core_fall = -1.0; real core_rise = -1.0; bit core_pulse_seen = 0;
  real reg_fall = -1.0, reg_rise = -1.0;
  real reg_act = -1.0;
  int beats = 0;            // ids of status beats since the start
  int count_of_id[int];     // core count at each beat
  real time_of_id[int];
  int core_count = 0;
  int first_id_after_core_reset = 0;
  logic last_valid = 0;

  // check the settings at each rise of settings_valid
  always @(posedge clk) begin
    if (settings_valid && !last_valid && core_fall >= 0) begin
      // legal: the value at core_fall, or any set later
      bit ok; logic [4:0] v_at;
      ok = 0; v_at = 5'h14;
      foreach (value_time[i]) if (value_time[i] <= core_fall) v_at = value_hist[i];
      if ({stop_enable_setting, limit_setting} == v_at) ok = 1;
      foreach (value_time[i]) if (value_time[i] > core_fall && {stop_enable_setting, limit_setting} == value_hist[i]) ok = 1;
      if ($test$plusargs("trace")) begin
        $display("TRACE %0t settings %h core_fall %0t v_at %h ok %0d", $realtime, {stop_enable_setting, limit_setting}, core_fall, v_at, ok);
        foreach (value_time[i]) if (value_time[i] > core_fall - 50) $display("   value %h at %0t", value_hist[i], value_time[i]);
      end
      if (!ok) begin errors++; $display("ERROR %0t: settings %h after core reset at %0t, register held %h", $realtime, {stop_enable_setting, limit_setting}, core_fall, v_at); end
    end
    last_valid <= settings_valid && reset_n;
  end

  // status beats: only while the core runs with settings
  bit beats_on = 1;
  int beat_gap = 8;
  initial if ($test$plusargs("sparse")) beat_gap = 150;
  always @(posedge clk) begin
    #0.01;
    status_valid = 0;
    if (beats_on && reset_n && settings_valid && ($urandom % beat_gap == 0)) begin
      beats++;
      status_valid = 1;
      status_word = beats;
      core_count++;
      count_of_id[beats] = core_count;
      time_of_id[beats] = $realtime;
    end
  end
  always @(posedge clk) if (!reset_n) core_count <= 0;

  // pair check on every reg_clk edge: never a mix, never an id from before a reset that forbids it
  int last_shown = 0;
  logic [31:0] last_status_seen = 0;
  always @(negedge reg_clk) begin
    if ($test$plusargs("strace") && status_register != last_status_seen) $display("STRACE %0t STATUS %0d COUNT %0d reg_fall %0t reg_act %0t reg_rise %0t", $realtime, status_register, count_register, reg_fall, reg_act, reg_rise);
    last_status_seen = status_register;
    if (status_register != 0) begin
      int id;
      id = status_register;
      if (!count_of_id.exists(id)) begin errors++; $display("ERROR %0t: STATUS %0d is no beat", $realtime, id); end
      else if (count_register != 16'(count_of_id[id])) begin errors++; $display("ERROR %0t: COUNT %0d with STATUS %0d, expected %0d", $realtime, count_register, id, count_of_id[id]); end
      if (reg_fall >= 0 && time_of_id.exists(id) && time_of_id[id] < reg_act && reg_act > 0 && reg_fall > time_of_id[id]) begin
        errors++; $display("ERROR %0t: STATUS shows beat %0d of %0t, before the register reset acted at %0t", $realtime, id, time_of_id[id], reg_act);
      end
      if (core_fall >= 0 && time_of_id.exists(id) && time_of_id[id] < core_fall && $realtime > core_fall + 5*RP + 0.1) begin
        errors++; $display("ERROR %0t: STATUS shows beat %0d of %0t, before the core reset at %0t", $realtime, id, time_of_id[id], core_fall);
      end
    end else if (count_register != 0) begin errors++; $display("ERROR %0t: COUNT %0d with STATUS 0", $realtime, count_register); end
  end
  always @(posedge reg_clk) if (reg_reset_n == 0 && reg_act < reg_fall && reg_fall > 0) reg_act = $realtime;

  // bound: a beat shows within 10 reg_clk edges of the later of its acceptance and the end of a
  // register reset (the fourth reg_clk edge after reg_rst_n rises)
  real reg_end = -1.0;
  bit reg_stopped = 0;
  int max_edges_plain = 0, max_edges_after_reg = 0, max_edges_stopped = 0;
  always @(posedge reg_clk) if (reg_rst_n && reg_rise > 0 && reg_end < reg_rise) begin
    repeat (3) @(posedge reg_clk); reg_end = $realtime;
  end
  task automatic check_bound(int id);
    real t; real fall_at_start; real reg_fall_at_start; int n; bit after_reg; bit stopped;
    t = time_of_id[id];
    fall_at_start = core_fall;
    reg_fall_at_start = reg_fall;
    if (id > 1 && time_of_id.exists(id - 1) && time_of_id[id - 1] > t - 15*RP) return;   // judged alone only
    if (core_fall > t - 4*CP) return;                  // accepted before the core reset acted
    if (reg_fall > 0 && reg_fall <= t && !(reg_act > reg_fall && reg_act <= t)) begin
      wait (reg_act > reg_fall);
      if (reg_act > t) return;                          // accepted before the register reset acted
    end
    if (reg_act > 0 && reg_act <= t && t < reg_act + RP + 4*CP) return;   // may be lost or shown
    n = 0;
    // a beat during a register reset counts from its end
    if (!reg_rst_n || !reg_reset_n || (reg_rise > 0 && reg_end < reg_rise)) begin
      wait (reg_end > reg_rise && reg_rst_n);
    end
    after_reg = reg_end > t - 20*RP && reg_end > 0;
    stopped = reg_stopped;
    while (n < 30) begin
      @(posedge reg_clk); n++; #0.01;
      if (core_fall > t - 4*CP) return;                // a core reset: judged elsewhere
      if (reg_fall > t) return;                        // a later register reset may lose it
      if (status_register >= id) break;
    end
    if (after_reg && stopped) begin if (n > max_edges_stopped) max_edges_stopped = n; end
    else if (after_reg) begin if (n > max_edges_after_reg) max_edges_after_reg = n; end
    else if (n > max_edges_plain) max_edges_plain = n;
    if (n > 10 && !(after_reg && stopped)) begin errors++; $display("ERROR %0t: beat %0d of %0t shown after %0d reg_clk edges%s", $realtime, id, t, n, after_reg ? " near a register reset" : ""); end
  endtask
  always @(posedge clk) if (status_valid) fork automatic int id = status_word; check_bound(id); join_none

  task automatic core_pulse(real width);
    #($urandom % 1000 * 0.001 * RP);
    rst_n = 0; core_fall = $realtime; #(width); rst_n = 1; core_rise = $realtime;
  endtask
  task automatic reg_pulse(real width, bit stop_clk);
    reg_rst_n = 0; reg_fall = $realtime;
    reg_stopped = stop_clk;
    if (stop_clk) clk_run = 0;
    #(width); reg_rst_n = 1; reg_rise = $realtime;
    if (stop_clk) begin #(($urandom % 20) * RP); clk_run = 1; end
  endtask

  initial begin
    #(3*RP); rst_n = 0; reg_rst_n = 0;
    #(20*RP); reg_rst_n = 1; #(2*RP); rst_n = 1; core_fall = 0;
    value_time.push_back(0); value_hist.push_back(5'h14);
    #(30*RP);
    for (int round = 0; round < 400; round++) begin
      int kind;
      kind = $urandom % 6;
      case (kind)
        0: begin set_value(5'($urandom)); set_value(5'($urandom)); core_pulse(0.2 + ($urandom % 30) * 0.1); end
        1: begin core_pulse(0.3); #(($urandom % 40) * 0.25); core_pulse(0.3 + ($urandom % 20) * 0.1); end
        2: begin core_pulse(10 + $urandom % 50); end
        3: begin
             if ($urandom % 2) begin beats_on = 0; #(($urandom % 8) * RP); end
             #(($urandom % 50) * 0.1); reg_pulse(0.5 + ($urandom % 40) * 0.5, 0);
             #(($urandom % 30) * RP); beats_on = 1;
           end
        4: begin reg_pulse(2 + ($urandom % 20), 1); end
        5: begin set_value(5'($urandom)); end
      endcase
      #((40 + $urandom % 60) * RP);
    end
    $display("PROBE edges to STATUS: %0d plain, %0d near a register reset, %0d near one with clk stopped", max_edges_plain, max_edges_after_reg, max_edges_stopped);
    $display("PROBE %s: %0d beats, %0d errors, clk %.3f ns, reg_clk %.3f ns", errors ? "FAIL" : "PASS", beats, errors, CP, RP);
    $finish;
  end
endmodule

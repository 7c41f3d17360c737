diff --git a/model/citadelle_model.py b/model/citadelle_model.py
index 58122dd..44f6807 100644
--- a/model/citadelle_model.py
+++ b/model/citadelle_model.py
@@ -214,9 +214,14 @@ class Code:
         if result.unsatisfied >> c["FAILURES_WIDTH"]:
             raise ValueError(f"U of {result.unsatisfied} does not fit the status field")
         word |= result.unsatisfied << c["STATUS_FAILURES_LSB"]
+        word |= int(clean(result)) << c["STATUS_CLEAN"]
         return word
 
 
+def clean(result):
+    return result.converged or (result.limit_reached and result.unsatisfied == 0)
+
+
 # SELF-TEST
 
 def selftest(code_package):
@@ -267,7 +272,8 @@ def selftest(code_package):
     check("U counts the two rows that read the broken bit before it flipped", result.unsatisfied == 2 == sum(counted),
           f"U = {result.unsatisfied}, failed rows by layer {counted}")
     word = code.status_word(result, limit=1, stop_enable=1)
-    check("status word carries U in bits 31:21", word == 2 << 21 | 1 << 20 | 1 << 16 | 8 << 8 | 1 << 1, f"{word:08x}")
+    check("status word carries U in bits 31:21 and no clean bit at the limit with U > 0",
+          word == 2 << 21 | 1 << 20 | 1 << 16 | 8 << 8 | 1 << 1, f"{word:08x}")
     result = code.decode(strong, limit=4, stop_enable=1)
     check("decoder corrects it within the limit", result.converged and np.array_equal(result.hard, info),
           f"L = {result.layers}")
@@ -280,6 +286,15 @@ def selftest(code_package):
     result = code.decode(noiseless, limit=2, stop_enable=0)
     check("stop enable 0 runs to the limit", result.layers == 16 and result.limit_reached and not result.converged)
     check("stop enable 0 with clean last layers gives U = 0", result.unsatisfied == 0, f"U = {result.unsatisfied}")
+    word = code.status_word(result, limit=2, stop_enable=0)
+    check("limit reached with U = 0 sets the clean bit", word == 16 << 8 | 2 << 16 | 1 << 1 | 1 << 3, f"{word:08x}")
+
+    # CLEAN BIT
+    result = code.decode(noiseless, limit=4, stop_enable=1)
+    word = code.status_word(result, limit=4, stop_enable=1)
+    check("a converged codeword sets the clean bit", word == 8 << 8 | 4 << 16 | 1 << 20 | 1 | 1 << 3, f"{word:08x}")
+    word = code.status_word(limit=4, stop_enable=1, length_error=True)
+    check("a length error leaves the clean bit at 0", word == 4 << 16 | 1 << 20 | 1 << 2, f"{word:08x}")
 
     cycles = (code.codeword_cycles(32), code.codeword_cycles(8))
     check("codeword cycles at L = 32 and 8", cycles == (6271, 2239), f"{cycles}")
diff --git a/model/gen_vectors.py b/model/gen_vectors.py
index a5c129b..496de28 100644
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -311,11 +311,14 @@ def sets(generator):
     out["pattern"] = [generator.pattern_codeword()]
 
     # Far below the code's threshold the posteriors stay small for many iterations, so the
-    # message arithmetic of later iterations is seen without saturation.
+    # message arithmetic of later iterations is seen without saturation. The clean codeword follows
+    # the random LLRs back to back at the same settings. Its seed position is 4 so that the codewords
+    # around it keep their streams.
     out["noise"] = [
         generator.random_codeword(Target("noise", 2.0, 4, 0, limit_reached), 5, 0),
         generator.random_codeword(Target("noise", 3.0, 4, 0, limit_reached), 5, 1),
         generator.random_llr_codeword("random LLR", 5, 2, 4, 0),
+        generator.random_codeword(Target("clean", 11.0, 4, 0, lambda r: limit_reached(r) and r.unsatisfied == 0), 5, 4),
         generator.random_codeword(Target("noise", 3.5, 4, 1, limit_reached), 5, 3),
     ]
 
@@ -360,6 +363,19 @@ def failure_case_problems(kinds, words, window, upper):
     return problems
 
 
+def clean_pair_problems(words):
+    """The noise set must hold two limit-reached codewords in a row at one setting, U > 0 then U = 0."""
+    for before, after in zip(words, words[1:]):
+        if before.length_error or after.length_error:
+            continue
+        if (before.limit, before.stop_enable) != (after.limit, after.stop_enable):
+            continue
+        if (limit_reached(before.result) and limit_reached(after.result)
+                and before.result.unsatisfied > 0 and after.result.unsatisfied == 0):
+            return []
+    return ["no two limit-reached codewords in a row at one setting with U > 0 and then U = 0"]
+
+
 def failure_case_text(words, window):
     lines = []
     for word in words:
@@ -418,7 +434,9 @@ Every set ``SET`` has four files:
 - ``SET.out.hex`` holds the expected decoded stream in the same form, with bit 64 as ``dec_tlast``.
   A decoded codeword gives 128 data beats and its status beat, and a codeword with a length error
   gives its status beat only. The status beat carries U, the failed row tests of the last eight
-  layers, in bits 31 to 21, and the table below gives it for every codeword.
+  layers, in bits 31 to 21, and the table below gives it for every codeword. Bit 3 of the status
+  beat is the clean flag. It is set for a converged codeword and for one that reached the limit
+  with U = 0, and it is 0 for a length error.
 - ``SET.meta.hex`` holds one line per codeword in 8 hex digits. Bits 15 to 0 are the expected
   codeword cycles without stalls (0 for a length error), bits 19 to 16 the iteration limit and
   bit 20 the stop enable to program before the codeword, and bits 31 to 24 the number of data beats.
@@ -443,9 +461,43 @@ iteration, because every message it sends agrees with the signs it read, so the
 limit 3. The ``upper rows`` codeword is an all-zero codeword at +7
 with wrong bits whose rows all lie in lanes 64 to 127, no two in one row. It is kept only if its
 failed rows lie in those lanes alone and in all eight of their lane groups.
+
+The ``noise`` set runs back to back at limit 4 with the stop enable at 0 from its first codeword
+to its fourth. Its ``clean`` codeword comes right after the random LLRs (U above 0) and reaches the
+limit with U = 0, so its clean bit is 1 while the codeword before it has 0. A design that reads the
+previous codeword's U for the clean bit fails on this pair.
+
 ``model/gen_vectors.py --check`` decodes every stream again and prints these properties.
 
 {table}
+
+Fault inputs
+------------
+
+The folder ``faults`` holds the bad inputs with which sign-off shows that each of the project's own
+checks can fail. Three scripts read the final layout and write a damaged copy under
+``build/faults/``, and the patch takes a control register of the RTL off the reset. Each script
+stops with an error if its input is missing or the edit cannot be made. Given their input and output
+paths as arguments (the scan fault also the chain report), the scripts plant the same faults in the
+layout of ECO 1.
+
+======================  =========================================================  ========================  =========================
+Fault                   Change                                                     Check                     Printed on a catch
+======================  =========================================================  ========================  =========================
+``scan_input_tied``     SI of the middle flop of chain 0 tied to 0 in the netlist  ``make scan-shift``       ``SCAN FAIL``
+``loader_ready_reset``  the loader's ``ready`` flag no longer reset                ``make reset-x``          ``RESET X FAIL``
+``withdrawn_sram``      one SRAM of the DEF made a ``fakeram_256x128``             ``make check-withdrawn``  ``withdrawn shape``
+``slvt_share``          RVT and LVT cells of the DEF swapped to SLVT up to 40%     ``make check-slvt``       ``over the limit of 32%``
+======================  =========================================================  ========================  =========================
+
+Without a planted copy the same commands check the built files and must pass, which is how sign-off
+runs them in its clean copy of the project. Delete ``build/faults/`` after planting a fault outside
+sign-off, because a planted copy that is carried into that clean copy makes the clean run fail.
+
+``record_gate_stuck.patch`` is not a sign-off fault. ``make gate-check`` applies it to a copy of the
+RTL under ``build/gate_check/`` and must see the clock-gate activity check fail on it
+(``GATE CHECK FAIL``, record clock without a boundary): it holds every lane group's record gate on,
+which changes only power, as sign-off's surviving mutant 8 does in one group.
 """
 
 
@@ -512,6 +564,8 @@ def check_vectors(folder):
                             f"({len(decoded)} beats stored, {len(expected)} expected)")
         if name == "failures":
             problems += failure_case_problems(FAILURE_KINDS, words, window, upper)
+        if name == "noise" and not problems:
+            problems += clean_pair_problems(words)
         for problem in problems:
             print(f"FAIL {name}: {problem}")
         if not problems:
@@ -519,6 +573,8 @@ def check_vectors(folder):
             if name == "failures":
                 for line in failure_case_text(words, window):
                     print(f"PASS {name}: {line}")
+            if name == "noise":
+                print(f"PASS {name}: limit reached with U > 0 and then U = 0 in a row at one setting")
         faults += len(problems)
     return 1 if faults else 0
 
@@ -539,6 +595,7 @@ def main():
     summary = sets(generator)
     problems = failure_case_problems(FAILURE_KINDS, summary["failures"], generator.code.layers,
                                      generator.code.size // 2)
+    problems += clean_pair_problems(summary["noise"])
     if problems:
         raise RuntimeError("; ".join(problems))
     total = 0
diff --git a/rtl/citadelle_output.sv b/rtl/citadelle_output.sv
index a218924..ef85050 100644
--- a/rtl/citadelle_output.sv
+++ b/rtl/citadelle_output.sv
@@ -197,6 +197,9 @@ module citadelle_output
   // NEXT BEAT
   // What the output register takes when it is free is prepared from registers alone, and
   // dec_tready only selects it, so that the port's path is one multiplexer and its fan-out.
+  // The beat's clean bit reads the sequencer's U, because failures loads on the same edge as the
+  // beat and still holds the previous codeword's U. A length error needs no term of its own: it
+  // reports neither converged nor limit reached.
   logic [7:0]  beats_left;                           // data beats not yet in the output register
   logic        next_valid;
   logic        next_status;
@@ -213,6 +216,7 @@ module citadelle_output
       next_data = unload_read_data[63:0];
     end else if (next_status) begin
       next_data = status_word;
+      next_data[STATUS_CLEAN] = converged || (limit_reached && status_failures == '0);
       next_data[STATUS_FAILURES_LSB +: FAILURES_WIDTH] = failures_taken;
     end
   end
diff --git a/rtl/citadelle_pkg.sv b/rtl/citadelle_pkg.sv
index 16f2e7d..0b35a64 100644
--- a/rtl/citadelle_pkg.sv
+++ b/rtl/citadelle_pkg.sv
@@ -57,6 +57,7 @@ package citadelle_pkg;
   localparam int STATUS_CONVERGED = 0;
   localparam int STATUS_LIMIT_REACHED = 1;
   localparam int STATUS_LENGTH_ERROR = 2;
+  localparam int STATUS_CLEAN = 3;
   localparam int STATUS_LAYERS_LSB = 8;
   localparam int STATUS_LIMIT_LSB = 16;
   localparam int STATUS_STOP_ENABLE = 20;
diff --git a/rtl/citadelle_registers.sv b/rtl/citadelle_registers.sv
index de5e425..ca0666a 100644
--- a/rtl/citadelle_registers.sv
+++ b/rtl/citadelle_registers.sv
@@ -41,6 +41,8 @@ module citadelle_registers
   end
 
   // READ
+  // STATUS carries no clean bit across the crossing. It is formed here from the copy's converged,
+  // limit reached and U bits, which all read 0 after either reset.
   always_comb begin
     read_value = '0;
     case (reg_addr)
@@ -49,7 +51,10 @@ module citadelle_registers
         read_value[LIMIT_WIDTH-1:0] = control_limit;
         read_value[LIMIT_WIDTH] = control_stop_enable;
       end
-      REGISTER_STATUS: read_value = status_register;
+      REGISTER_STATUS: begin
+        read_value = status_register;
+        read_value[STATUS_CLEAN] = status_register[STATUS_CONVERGED] || (status_register[STATUS_LIMIT_REACHED] && status_register[31:STATUS_FAILURES_LSB] == '0);
+      end
       REGISTER_COUNT: read_value[COUNT_WIDTH-1:0] = count_register;
       default: read_value = '0;
     endcase
diff --git a/tb/citadelle_ldpc_tb.sv b/tb/citadelle_ldpc_tb.sv
index d38a225..aa42f1b 100644
--- a/tb/citadelle_ldpc_tb.sv
+++ b/tb/citadelle_ldpc_tb.sv
@@ -142,6 +142,8 @@ module citadelle_ldpc_tb;
   longint status_total;
   logic [15:0] status_count;
   logic [63:0] last_status;
+  logic [63:0] last_wanted;                        // the model's word for last_status
+  string last_status_codeword;
   int core_resets;
 
   // RESULTS
@@ -175,6 +177,13 @@ module citadelle_ldpc_tb;
   int length_error_after_failures;
   int failures_then_length_error;
   int failures_after_unload_reset;
+  int clean_converged;
+  int clean_limit_zero;
+  int clean_limit_failures;
+  int clean_pairs;
+  int clean_length_errors;
+  int clean_reads;
+  int clean_reads_cleared;
 
   // SAMPLES
   logic seen_llr_valid;
@@ -247,13 +256,29 @@ module citadelle_ldpc_tb;
   function automatic string status_text(input logic [63:0] status);
     string outcome;
     if (status[2])
-      return "length error";
+      return $sformatf("length error, clean %b", status[3]);
     outcome = "neither converged nor at the limit";
     if (status[0])
       outcome = "converged";
     else if (status[1])
       outcome = "limit reached";
-    return $sformatf("%0d layers, %s, U %0d", status[14:8], outcome, status[31:21]);
+    return $sformatf("%0d layers, %s, U %0d, clean %b", status[14:8], outcome, status[31:21], status[3]);
+  endfunction
+
+  function automatic bit clean_of(input logic [63:0] status);
+    return status[0] || (status[1] && status[31:21] == 0);
+  endfunction
+
+  function automatic string clean_case(input logic [63:0] status);
+    if (status[2])
+      return "length error";
+    if (status[0])
+      return "converged";
+    if (status[1] && status[31:21] == 0)
+      return "limit reached with U 0";
+    if (status[1])
+      return "limit reached with U > 0";
+    return "neither converged nor at the limit";
   endfunction
 
   // SCAN INPUTS
@@ -352,6 +377,7 @@ module citadelle_ldpc_tb;
     status[19:16] = 4'd1;
     status[20] = stop_enable;
     status[1:0] = stop_enable ? 2'b01 : 2'b10;
+    status[3] = clean_of(status[63:0]);
     beat_first[derived] = beat_first[base];
     output_first[derived] = out_used;
     for (int i = output_first[base]; i < output_last[base]; i++) begin
@@ -479,6 +505,10 @@ module citadelle_ldpc_tb;
     int expected_cycles;
     int failures;
     int failures_before;
+    logic [63:0] previous;
+    bit previous_valid;
+    string previous_codeword;
+    longint previous_cycle;
     received = {seen_dec_last, seen_dec_data};
     if (output_codeword < 0) begin
       if (expect_codeword.size() == 0) begin
@@ -511,7 +541,13 @@ module citadelle_ldpc_tb;
     status_total++;
     status_count++;
     failures_before = last_status_valid ? int'(last_status[31:21]) : 0;
+    previous = last_status;
+    previous_valid = last_status_valid;
+    previous_codeword = last_status_codeword;
+    previous_cycle = last_status_cycle;
     last_status = received[63:0];
+    last_wanted = wanted[63:0];
+    last_status_codeword = codeword_name[codeword];
     last_status_cycle = clk_cycle;
     last_status_valid = 1'b1;
     if (output_beat != output_last[codeword])
@@ -532,6 +568,34 @@ module citadelle_ldpc_tb;
       largest_failures_codeword = codeword_name[codeword];
     end
 
+    // clean bit against the model and against the word's own fields
+    if (received[3] != wanted[3])
+      error($sformatf("%s: status bit 3 (clean) is %b, the model %b", codeword_name[codeword], received[3], wanted[3]));
+    if (received[3] != clean_of(received[63:0]))
+      error($sformatf("%s: status bit 3 (clean) is %b with converged %b, limit reached %b and U %0d", codeword_name[codeword],
+                      received[3], received[0], received[1], failures));
+    $display("CLEAN %s: bit 3 = %b in the status beat of %s", clean_case(received[63:0]), received[3],
+             codeword_name[codeword]);
+    if (received[3] == wanted[3] && received[3] == clean_of(received[63:0])) begin
+      if (received[2])
+        clean_length_errors++;
+      else if (received[0])
+        clean_converged++;
+      else if (received[1] && failures == 0)
+        clean_limit_zero++;
+      else if (received[1])
+        clean_limit_failures++;
+    end
+
+    // A design that took the previous codeword's U would swap the clean bits of this pair.
+    if (previous_valid && previous[1] && previous[31:21] != 0 && received[1] && failures == 0) begin
+      $display("CLEAN limit reached with U 0 right after U %0d: bit 3 = %b in the status beat of %s, first beat %0d cycles after the status beat of %s, no reset between",
+               previous[31:21], received[3], codeword_name[codeword], clk_cycle - cycles + 1 - previous_cycle,
+               previous_codeword);
+      if (received[3] == wanted[3] && wanted[3])
+        clean_pairs++;
+    end
+
     if (timed && expected_cycles != 0) begin
       cycle_checks++;
       if (cycles != expected_cycles)
@@ -603,6 +667,7 @@ module citadelle_ldpc_tb;
       output_codeword = -1;
       status_count = '0;
       last_status = '0;
+      last_wanted = '0;
       last_status_valid = 1'b0;
     end
   endfunction
@@ -817,14 +882,44 @@ module citadelle_ldpc_tb;
       error($sformatf("%s: 0x%02h reads %h, expected %h", what, address, value, wanted));
   endtask
 
+  function automatic void check_clean_read(input logic [31:0] value, input logic [63:0] wanted, input string what);
+    clean_reads++;
+    if (value[3] != wanted[3])
+      error($sformatf("STATUS bit 3 (clean) reads %b %s, the model %b", value[3], what, wanted[3]));
+  endfunction
+
+  // After either reset, and while rst_n is asserted, the whole of STATUS reads 0.
+  function automatic void judge_status_cleared(input logic [31:0] value, input string what);
+    if (value != '0)
+      error($sformatf("%s: 0x%02h reads %h, expected %h", what, ADDRESS_STATUS, value, 32'h0));
+    check_clean_read(value, '0, what);
+    if (value == '0)
+      clean_reads_cleared++;
+    $display("CLEAN %s: bit 3 = %b, STATUS %h", what, value[3], value);
+  endfunction
+
+  task automatic expect_status_cleared(input string what);
+    logic [31:0] value;
+    longint transfer_edge;
+    reg_access(1'b0, ADDRESS_STATUS, '0, value, transfer_edge);
+    judge_status_cleared(value, what);
+  endtask
+
   task automatic check_status_registers(input string what);
     logic [63:0] status;
+    logic [63:0] wanted;
     logic [15:0] count;
+    logic [31:0] value;
+    longint transfer_edge;
     status = last_status;
+    wanted = last_wanted;
     count = status_count;
     repeat (STATUS_REG_WAIT) @(posedge reg_clk);
     reg_lock();
-    reg_expect(ADDRESS_STATUS, status[31:0], {"STATUS ", what});
+    reg_access(1'b0, ADDRESS_STATUS, '0, value, transfer_edge);
+    if (value != status[31:0])
+      error($sformatf("STATUS %s: 0x%02h reads %h, expected %h", what, ADDRESS_STATUS, value, status[31:0]));
+    check_clean_read(value, wanted, what);
     reg_expect(ADDRESS_COUNT, {16'h0, count}, {"COUNT ", what});
     reg_unlock();
     registers_checked++;
@@ -854,6 +949,7 @@ module citadelle_ldpc_tb;
     longint total;
     int resets;
     logic [63:0] status;
+    logic [63:0] wanted;
     logic [15:0] count;
     logic [31:0] status_read;
     logic [31:0] count_read;
@@ -864,6 +960,7 @@ module citadelle_ldpc_tb;
       total = status_total;
       resets = core_resets;
       status = last_status;
+      wanted = last_wanted;
       count = status_count;
       repeat (STATUS_REG_WAIT) @(posedge reg_clk);
       reg_lock();
@@ -874,6 +971,7 @@ module citadelle_ldpc_tb;
         registers_checked++;
         if (status_read != status[31:0])
           error($sformatf("STATUS reads %h after status beat %0d, expected %h", status_read, total, status[31:0]));
+        check_clean_read(status_read, wanted, $sformatf("after status beat %0d", total));
         if (count_read != {16'h0, count})
           error($sformatf("COUNT reads %h after status beat %0d, expected %h", count_read, total, count));
       end
@@ -949,6 +1047,17 @@ module citadelle_ldpc_tb;
                       first_beat_cycle - core_release_cycle, ready_from_cycle - core_release_cycle));
   endtask
 
+  // The codeword after the reset is still loading, so no status beat can have reached STATUS.
+  task automatic first_status_read(input string what);
+    longint total;
+    total = status_total;
+    reg_lock();
+    expect_status_cleared(what);
+    reg_unlock();
+    if (status_total != total)
+      give_up({what, ": a status beat came before the read ended"});
+  endtask
+
   function automatic int codeword_with(input int first, input logic [4:0] settings, input bit same);
     int chosen;
     chosen = -1;
@@ -1143,7 +1252,7 @@ module citadelle_ldpc_tb;
     reg_lock();
     reg_expect(ADDRESS_ID, ID_VALUE, "ID after reset");
     reg_expect(ADDRESS_CONTROL, {27'h0, CONTROL_RESET}, "CONTROL after reset");
-    reg_expect(ADDRESS_STATUS, '0, "STATUS after reset");
+    expect_status_cleared("STATUS after both resets");
     reg_expect(ADDRESS_COUNT, '0, "COUNT after reset");
 
     // UNMAPPED ADDRESSES
@@ -1160,7 +1269,7 @@ module citadelle_ldpc_tb;
     reg_write_word(ADDRESS_STATUS, 32'hFFFF_FFFF);
     reg_write_word(ADDRESS_COUNT, 32'hFFFF_FFFF);
     reg_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
-    reg_expect(ADDRESS_STATUS, '0, "STATUS after a write");
+    expect_status_cleared("STATUS after a write");
     reg_expect(ADDRESS_COUNT, '0, "COUNT after a write");
     reg_expect(ADDRESS_CONTROL, {27'h0, CONTROL_RESET}, "CONTROL after writes to read-only registers");
 
@@ -1267,13 +1376,14 @@ module citadelle_ldpc_tb;
     resets_mid_load++;
     repeat (4) @(posedge reg_clk);
     reg_lock();
-    reg_expect(ADDRESS_STATUS, '0, "STATUS during rst_n");
+    expect_status_cleared("STATUS during rst_n in mid-load");
     reg_expect(ADDRESS_COUNT, '0, "COUNT during rst_n");
     reg_expect(ADDRESS_ID, ID_VALUE, "ID during rst_n");
     reg_expect(ADDRESS_CONTROL, {27'h0, settings_of(limited)}, "CONTROL during rst_n");
     reg_unlock();
     wait_clk(20);
     restart_after_core_reset(limited, "reset in mid-load");
+    first_status_read("STATUS in the first read after rst_n in mid-load");
     wait_status(status_total + 1, budget_of(limited));
     check_status_registers("after the reset in mid-load");
 
@@ -1287,10 +1397,11 @@ module citadelle_ldpc_tb;
     resets_mid_decode++;
     repeat (4) @(posedge reg_clk);
     reg_lock();
-    reg_expect(ADDRESS_STATUS, '0, "STATUS during rst_n in mid-decode");
+    expect_status_cleared("STATUS during rst_n in mid-decode");
     reg_expect(ADDRESS_COUNT, '0, "COUNT during rst_n in mid-decode");
     reg_unlock();
     restart_after_core_reset(limited, "reset in mid-decode");
+    first_status_read("STATUS in the first read after rst_n in mid-decode");
     wait_status(status_total + 1, budget_of(limited));
     check_status_registers("after the reset in mid-decode");
 
@@ -1303,6 +1414,7 @@ module citadelle_ldpc_tb;
     write_control(CONTROL_RESET);
     errors = error_count;
     restart_after_core_reset(plain, "reset in mid-unload, CONTROL written during the reset");
+    first_status_read("STATUS in the first read after rst_n in mid-unload");
     wait_status(status_total + 1, budget_of(plain));
     check_status_registers("after the reset in mid-unload");
     verdict = error_count == errors ? "matched" : "not matched";
@@ -1382,15 +1494,16 @@ module citadelle_ldpc_tb;
     reg_rst_n = 1'b1;
     reg_release_cycle = reg_cycle;
     reg_ready_from = reg_cycle + RESET_RELEASE_EDGES;
-    reg_access(1'b0, ADDRESS_CONTROL, '0, value, transfer_edge, 1'b0, reg_release_cycle + RESET_RELEASE_EDGES);
-    if (value != {27'h0, CONTROL_RESET})
-      error($sformatf("CONTROL reads %h after reg_rst_n, expected %h", value, CONTROL_RESET));
+    reg_access(1'b0, ADDRESS_STATUS, '0, value, transfer_edge, 1'b0, reg_release_cycle + RESET_RELEASE_EDGES);
+    judge_status_cleared(value, "STATUS in the first read after reg_rst_n in mid-decode");
     if (transfer_edge != reg_release_cycle + RESET_RELEASE_EDGES + 2)
       error($sformatf("the request made in the first cycle after reg_rst_n ended was acknowledged at transfer_edge %0d, expected %0d",
                       transfer_edge, reg_release_cycle + RESET_RELEASE_EDGES + 2));
     if (status_total != total)
       give_up("the codeword ended before the register reset was over");
-    reg_expect(ADDRESS_STATUS, '0, "STATUS after reg_rst_n");
+    reg_access(1'b0, ADDRESS_CONTROL, '0, value, transfer_edge);
+    if (value != {27'h0, CONTROL_RESET})
+      error($sformatf("CONTROL reads %h after reg_rst_n, expected %h", value, CONTROL_RESET));
     reg_expect(ADDRESS_COUNT, '0, "COUNT after reg_rst_n");
     reg_unlock();
     if (status_total != total)
@@ -1464,6 +1577,10 @@ module citadelle_ldpc_tb;
     if (failures_after_unload_reset > 0)
       $display("COVER E4 a core reset between the stop and the status beat of a codeword with U %0d, the next codeword matched",
                failures_after_unload_reset);
+    $display("CLEAN matched: converged %0d, limit reached with U 0 %0d, with U > 0 %0d, U 0 right after U > 0 %0d, length error %0d",
+             clean_converged, clean_limit_zero, clean_limit_failures, clean_pairs, clean_length_errors);
+    $display("CLEAN STATUS bit 3 compared with the model in %0d reads, %0d of them cleared by a reset", clean_reads,
+             clean_reads_cleared);
   endfunction
 
   // MAIN SEQUENCE
@@ -1499,6 +1616,8 @@ module citadelle_ldpc_tb;
     status_total = 0;
     status_count = '0;
     last_status = '0;
+    last_wanted = '0;
+    last_status_codeword = "";
     core_resets = 0;
     decoded_matched = 0;
     length_errors_matched = 0;
@@ -1526,6 +1645,13 @@ module citadelle_ldpc_tb;
     length_error_after_failures = 0;
     failures_then_length_error = 0;
     failures_after_unload_reset = 0;
+    clean_converged = 0;
+    clean_limit_zero = 0;
+    clean_limit_failures = 0;
+    clean_pairs = 0;
+    clean_length_errors = 0;
+    clean_reads = 0;
+    clean_reads_cleared = 0;
     seen_llr_valid = 1'b0;
     seen_llr_ready = 1'b0;
     seen_dec_valid = 1'b0;
@@ -1629,6 +1755,8 @@ module citadelle_ldpc_tb;
       error("no codeword matched the model");
     if (registers_checked == 0)
       error("STATUS and COUNT were never compared after a status beat");
+    if (clean_reads == 0)
+      error("STATUS bit 3 was never compared with the model");
     $display("test %s: %0d codewords decoded and %0d length errors matched, %0d cycle counts checked, %0d register checks, %0d clk cycles",
              test_name, decoded_matched, length_errors_matched, cycle_checks, registers_checked, clk_cycle);
     $display("largest U %0d in run %s (%s)", largest_failures, run_name, largest_failures_codeword);
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index ccea28b..234ba69 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -17,7 +17,9 @@ Every set ``SET`` has four files:
 - ``SET.out.hex`` holds the expected decoded stream in the same form, with bit 64 as ``dec_tlast``.
   A decoded codeword gives 128 data beats and its status beat, and a codeword with a length error
   gives its status beat only. The status beat carries U, the failed row tests of the last eight
-  layers, in bits 31 to 21, and the table below gives it for every codeword.
+  layers, in bits 31 to 21, and the table below gives it for every codeword. Bit 3 of the status
+  beat is the clean flag. It is set for a converged codeword and for one that reached the limit
+  with U = 0, and it is 0 for a length error.
 - ``SET.meta.hex`` holds one line per codeword in 8 hex digits. Bits 15 to 0 are the expected
   codeword cycles without stalls (0 for a length error), bits 19 to 16 the iteration limit and
   bit 20 the stop enable to program before the codeword, and bits 31 to 24 the number of data beats.
@@ -42,6 +44,12 @@ iteration, because every message it sends agrees with the signs it read, so the
 limit 3. The ``upper rows`` codeword is an all-zero codeword at +7
 with wrong bits whose rows all lie in lanes 64 to 127, no two in one row. It is kept only if its
 failed rows lie in those lanes alone and in all eight of their lane groups.
+
+The ``noise`` set runs back to back at limit 4 with the stop enable at 0 from its first codeword
+to its fourth. Its ``clean`` codeword comes right after the random LLRs (U above 0) and reaches the
+limit with U = 0, so its clean bit is 1 while the codeword before it has 0. A design that reads the
+previous codeword's U for the clean bit fails on this pair.
+
 ``model/gen_vectors.py --check`` decodes every stream again and prints these properties.
 
 =========  ========  =============  ==========  =====  ====  =============  ===  ======  ===
@@ -68,7 +76,8 @@ pattern    0         pattern        -           1      1     limit reached  8
 noise      0         noise          2.0         4      0     limit reached  32   6271    373
 noise      1         noise          3.0         4      0     limit reached  32   6271    258
 noise      2         random LLR     -           4      0     limit reached  32   6271    498
-noise      3         noise          3.5         4      1     limit reached  32   6271    204
+noise      3         clean          11.0        4      0     limit reached  32   6271    0
+noise      4         noise          3.5         4      1     limit reached  32   6271    204
 rows       0         strong row 44  -           4      1     limit reached  32   6271    420
 rows       1         strong row 44  -           4      0     limit reached  32   6271    405
 rows       2         strong row 81  -           4      1     limit reached  32   6271    396
diff --git a/tests/cases/failures.out.hex b/tests/cases/failures.out.hex
index af5cb8c..95c04c4 100644
--- a/tests/cases/failures.out.hex
+++ b/tests/cases/failures.out.hex
@@ -256,7 +256,7 @@
 0d5a1642f345f89d8
 00c52240f0f3c9f26
 08d0b1a122f1c79fc
-10000000000140c01
+10000000000140c09
 00000000000000000
 00000000000000000
 00000000000000000
diff --git a/tests/cases/limits.out.hex b/tests/cases/limits.out.hex
index 40dd096..2a33032 100644
--- a/tests/cases/limits.out.hex
+++ b/tests/cases/limits.out.hex
@@ -255,7 +255,7 @@
 0d2cce01c481e60a4
 09bc30d03424f2cc3
 0ed90a4a36d490aab
-100000000000f7802
+100000000000f780a
 04489e6fb3b5a9655
 04b7b2e3ee85fdcdf
 061d49f36fb5f6b9b
@@ -384,4 +384,4 @@
 05a6b797589ea45b0
 04f224a738bf534dd
 05a4095262d0a34fb
-100000000001f2a01
+100000000001f2a09
diff --git a/tests/cases/malformed.out.hex b/tests/cases/malformed.out.hex
index 56d6851..fb95498 100644
--- a/tests/cases/malformed.out.hex
+++ b/tests/cases/malformed.out.hex
@@ -128,4 +128,4 @@
 015f4967c7c0c43a7
 06bbe443ccb67df7a
 09b530473e5baf5c6
-10000000000140a01
+10000000000140a09
diff --git a/tests/cases/noise.count.hex b/tests/cases/noise.count.hex
index 5fd34ae..6134cc8 100644
--- a/tests/cases/noise.count.hex
+++ b/tests/cases/noise.count.hex
@@ -1 +1 @@
-00000004
+00000005
diff --git a/tests/cases/noise.llr.hex b/tests/cases/noise.llr.hex
index cc76fb0..9eebc50 100644
--- a/tests/cases/noise.llr.hex
+++ b/tests/cases/noise.llr.hex
@@ -1726,6 +1726,582 @@
 07882e4835c2c4b48
 0360fbfc76ba3c046
 1c2f9d30261dd0f84
+077877577687b8b78
+0876777a877778988
+0886889b887777877
+07877679878897789
+09877786897888887
+07679687c8789787a
+067878777887777a7
+06788b7c877a87748
+067888877788777b7
+08476888777889787
+07597587847887775
+07696779757785687
+08778777787a77887
+06777898978887777
+089978787979b75b7
+08877887876789788
+0778789a778976588
+0679778b77798b8a8
+078978a7c47a77787
+07888888777888887
+07647877778787789
+06a868679787897a8
+08776889768667988
+09778877c78987856
+0988898b66878b7a8
+0497b778878787847
+097768789777a67bb
+0788989c688778797
+068c9a888a78a5597
+07979878686776b58
+07878789777777878
+0877878a76a779878
+07767a88a79869a7a
+078a7788a79b6877a
+07878797878a79787
+067887788666aa876
+07aaa875768887987
+076876887b8689887
+087998777897d7877
+0788788876788b787
+099789788787677a7
+0a779987969898687
+0a78798589878a798
+06a97889978777987
+08877798788587987
+0b886875a4aa87787
+087a6797777977788
+07776879876787887
+0888888788b798787
+074578a778878a687
+0888897778598a888
+0a777787786577788
+07547879888887787
+078a9788788777788
+08a78698887998978
+078788777a7797778
+09b88776878787887
+08789769787787889
+07878a9777a775877
+06977787878a77787
+077b788b978687778
+087b789577878a767
+08787887777a47777
+098c9779878a88968
+05787777797877878
+0a798598678779877
+0898b788779876777
+07587b7ba8a797777
+089887a87a7a9b977
+0a877898a688b9777
+0b7885878778aa78b
+067779887b6877778
+07857857587857777
+05a5877898777877b
+08787987b78779888
+08788787696998968
+06887788878c77a6a
+079977787a777678a
+09878777a897a88b8
+07877877798878987
+07aa87897a7977777
+07aa898677a77777a
+0798977a877577789
+07aa88785977a8876
+058888777769788b8
+0788888ab877a7787
+08978788797877778
+0877a8a988888877b
+07777787785799874
+0877788b698788879
+09589a87878897777
+0787779876a687878
+07988677797ba7877
+07988879798878888
+0867a9897a78678a8
+07795899798877978
+0798a86a885679984
+08787777784889878
+08a888867a7877767
+0796868b896866878
+0876798877b74a788
+0597678889866777b
+088778a8688777778
+0988597879887b778
+087797988a8777787
+0b787a7798857c987
+08977788879777886
+0788b7778a9678788
+03787977987797877
+08b7a987778777977
+08777b84a79676887
+07877978a87677777
+077857b68697878a8
+09777877378877a58
+097aa787687887887
+0889888787587c877
+07a97788889878989
+0787b58788b977787
+087887a7799777897
+09988958c67987a7d
+07878897a87788885
+0879c77789b677787
+07a7ba77898774687
+068c77a9777788787
+077587759a78a7977
+08747697678d87877
+0978877679889877a
+07877b78b687a7878
+0788977a787786977
+0797768b98878977a
+07775689989787766
+07577979b88a78787
+0997777877a8c8b88
+079877c7778787788
+08788877a78886ba7
+07588a78877b67689
+07877877766798978
+0787768c788788777
+087988677877b8778
+08875688798878858
+078886788da777787
+09768778a7887a786
+08796777678767787
+0767a878789789798
+089878787a87a8887
+0887787779a7757a8
+08887778a87777778
+07889878676787a88
+056778a7a77758675
+078888779ba7888a7
+08a578787777768a7
+08a888a7775797687
+08987775877888788
+09578738777885777
+0979779887487ba88
+0777888898877c958
+0877857797868a75c
+07a8884798758a788
+08887879866b8a888
+088777776a6976597
+08777887778767887
+087778877b5a8879c
+087886a888766b8aa
+06887b7799797b777
+08777776977778987
+05798876b88778787
+0877a9785c885c988
+09778767787978787
+07998797878888788
+0a7985877878a86b7
+08895c8b778767778
+08aa7a98996a7d689
+08757776a96877787
+0777b779889777778
+09797777778a87377
+088798767a777a748
+0788a887888798779
+0cb787b837777877a
+07a67777d7787877a
+0a677886768588888
+08879877778795877
+0a787797779777778
+07777796c76877677
+0887b779788786777
+0987977a8957768ab
+07776887684888779
+0b4868986a8577778
+087837747887a797c
+07798767678787877
+077787b7786a87977
+067a788a778678788
+0997678987b88a8a9
+089878767798a7997
+087797d89897888a7
+0659a887787786a88
+07878877888889888
+08778897768977578
+0ac7888775878a787
+06a8a77885a7a9777
+07a78788977788b88
+09a7577488a797879
+07797737787a88788
+079bac888878a88b8
+0887767eb88888787
+08787887b77977779
+08778a7877887b678
+078c8958767878788
+08879558777787967
+09a78788b88879777
+09ba6788977888989
+05777789867777798
+07878657688878789
+0a658977779998b87
+077798898a96a7778
+07b75877888887877
+088787db877597767
+0886788787b878877
+09a987a9777877887
+0a7ba77879a878976
+08776b7967b898988
+078b87a788a8a897a
+08777a87787777b78
+088a9669779988788
+08877977988988877
+0678786877a587b78
+077898987a7748888
+07777a7786878a877
+04878788779798777
+0677958777776b98a
+0888c7ca888898476
+0877954778687879a
+0966787797b777797
+077a87877778887ab
+08876a88777887887
+077788977477a5777
+0aa8b9a8778789998
+0aa57697878747788
+0777987aa78978a98
+08998878878788578
+078776a7779877876
+0887878879778a897
+077879768b7847788
+07775778775879a88
+0776878897aa8b889
+08687b7777787777a
+08876b88baa678789
+07a85877786788966
+088767889578777a7
+06779866899b75757
+07877788877a79878
+06a8b77779b89a888
+09a7787799778a688
+07778776777878778
+08877897888987886
+09989779787679886
+07878978887899397
+079677a78a6ba7897
+06988946699578788
+09979798977987a78
+08787878787977777
+09787885697798b78
+087886877689a7587
+089387877757b7589
+0865878777766767b
+0a7675875485c8a77
+077587a7888878778
+077878677a7ab8778
+09879979798888778
+07878c75667687778
+07766786b77878788
+08a868a7777777878
+087778785768777a8
+07a757773798777a8
+097b889aa77988848
+07975757687787b77
+0869787888878887b
+089b8887788898778
+07777798779777887
+087767767877b6777
+079687b7877787888
+097777887788aaa79
+0a5a787a77778877a
+077a8777678777867
+07799787797797888
+077767a798b8796a9
+087a7a7c8889a9878
+06784775958798a67
+0787788777a747887
+08979c7878a9978aa
+087b75886978879b7
+0798a786976878798
+07766778767747778
+07774778767779977
+08d89978798998479
+0a97885977878a888
+08b777997b8789877
+07978777684898988
+0875898a77779777a
+06967788988898858
+077748787869a7887
+0a8877778a8777779
+0988787898787a887
+0987a777677888878
+078996888a8789887
+09a777b87a78777a7
+06897788c687a8879
+05738787778797887
+06697887887887777
+0979a7877767a79b8
+0776a7868887777a7
+0878977977a77679a
+07785789787877389
+088879776a57b6888
+07678878778866797
+07778a78a7787899a
+078799789878788b7
+0777577788778a88a
+08a87577897755797
+0778788777abc9877
+0a799577a77758898
+0778a7777a9887877
+0897797777887a887
+0ab778977b8c78888
+05877777cc997877a
+076848a8787689487
+06898777778798977
+079788a7876857777
+07887786c977787b7
+0888888b878967878
+0668796a877885777
+0787789778987776a
+08677778586977788
+077b648a99a888a88
+05b787888779e8878
+0778a77aa7888888a
+087686787a4677678
+075987777877778c6
+087877787757a5677
+07978487888577787
+077977787777877a7
+09877788877887878
+0a776779787978787
+08787785787c887a7
+08877777687876778
+087a7887967879878
+06858878878989797
+0887a5a9878768778
+077b777b598a77777
+08777bb6888849887
+07767987988777888
+0777aa8a689737988
+077857878aa777888
+0778a987888778889
+078a7797877878788
+084798977a8877978
+07868887887887878
+08a65777968a77986
+07977858778787888
+07877667a87687888
+0a5678778a8889799
+0877878778a8c8775
+085788b8767c89a8a
+07887878858768858
+08787878877778878
+09877987898a6b778
+07a7788888688588a
+077a7957877787897
+07887878789778698
+07997877779797778
+05a867a7878779778
+0587587665a879786
+0787898a7a78aa877
+07768a788886577a7
+08798988a77988879
+08787a78879979877
+07b76777878898c77
+0987798786b787878
+08788a79989876887
+05777baa94677a686
+078777879a9688478
+077777797c8778758
+088687887a98698a8
+06767785779797877
+07877b77887767888
+077a7c97978688988
+0c7b7677887799798
+0a7b7967877788777
+058777a7887879775
+088a988698668a777
+08767657777877886
+08a6788467a7797a7
+09886787687977689
+07786787d68a588a7
+0697798777678777a
+0778787a778778978
+06778977777778789
+07877797689b5c876
+0777859897a7788b8
+087a767a477877577
+07878998887878788
+07679577a9a748877
+097868898887578a7
+08777a877878576a7
+0c77ba77b78a67777
+0a58768b858888797
+088777a78877776a8
+0978877579a798987
+0778888b8cc887777
+097a7b977868a9867
+0ab88679649778787
+087cb76886787b989
+07777978a5989a79c
+0aba7878788787757
+068767c878a778c6a
+0aa499978776897b8
+08887887869787897
+07877c787777a5a78
+079758a8677798767
+0a787799697889786
+06769868878887787
+07796788787697767
+078798777877a8888
+0976878a787797888
+0878787847a978b57
+09759883a867a7877
+08a8778887787a7a7
+08967a88889878788
+0c87a798877878869
+07777877777778797
+077857b88777867a8
+077a87777898777a8
+05578a68887b87777
+0888788785b788888
+08aa77677779886b9
+0757788888b7a8858
+07888777787aac778
+0a799747788777778
+08897788777897878
+077879a87779777b9
+07789778698787787
+0c666987878887777
+07868975787888888
+07a967b7a768878b8
+0787d678778a67787
+0788769a7a8878778
+047778a8878687869
+09777788a77887867
+067889a68c788a775
+08a577777977a8969
+099787987778c7a7b
+0677888a879a77997
+0867a878777ab789d
+0a7588879797a7897
+07669788888976787
+09797777877877888
+08aa6979b8787b778
+08778767877988888
+08b79867885878aa9
+0875767a8a77a8787
+088887a8878b89678
+088b8777789877788
+0587787779676688a
+07887756877777877
+09987aa78a7797a57
+07789969879457787
+0a78c7b77b767789a
+09778779898768978
+04897687686678757
+0877877a987777878
+07b798a8877c77767
+0796783877888a577
+08775778797878867
+0877a87799988796c
+08787a48977a66787
+0a78787887788888a
+0aac7578467866778
+0987a789916877a88
+07b88778788877797
+077a787b7877b7695
+0778878887878ba77
+08976898797877889
+0757888787c7788b7
+0a7789798878778a6
+0786b89a77a88777b
+08776a68678748787
+079a978987878a8ba
+0777c89779a887888
+0a87778866967688b
+0587b987a87887776
+07788787877898886
+09787778677b78977
+087b7a4889778b97b
+07a67887988977687
+0c86aa78896888889
+07798778887977878
+07978a87758797878
+0b678a767768a7488
+0787687777777767a
+077c5687859787977
+0c5b87a7977a57a78
+09777967a85868677
+08788989887a65785
+0879a88788787977a
+087787888699a7989
+087a8797787777767
+08a77867788a78988
+07777877767b78787
+07768757878898887
+0777778777687787a
+078a9a87578877a78
+087a897869a888857
+0779997d287777797
+0ab9698979777a898
+07978689789999889
+078787656687c8788
+08676688877889788
+097b6836688798577
+07778789877889588
+07987797887887879
+0977599776685a886
+0874b7576b4c78879
+098899a7887577778
+0687a887898988a78
+086787b5897587777
+058787787a7977997
+0888877677867868c
+08767988767777879
+07878787978b77687
+0788a8b7887788786
+0788a868878857896
+07987877697789788
+07888878778898997
+08987797a87777a98
+097876777a7878777
+088a9875798858887
+08c7777785577a787
+06688878a97888878
+09788a77777989869
+07877886988876998
+0687887878788a797
+0a577787677786897
+07677996987a77788
+08887797798877988
+079777597a9a88578
+077779a7988787797
+07a578867b8a98797
+05898987787757577
+08a79897786877777
+07857786867879779
+0788888b887778788
+0778887a578769c88
+0889677778777867a
+07767777877787597
+07777587779a88a98
+087886978b7798895
+07a88977787877c89
+0977787858878a769
+0998a798778787777
+07787886887988777
+07977d69768788788
+08788a7a76b8a6778
+09878799885767778
+087a8976868878988
+098787a8777877789
+08777787769789888
+0a775778787777786
+078777897c7798898
+06aa6898988877784
+0887887878587785c
+0876887a777878896
+08797887748887b78
+088798777ab8a7747
+098777777887b7797
+08b77777777778687
+097c6767976787887
+19877877777d79aa9
 0d77e789778258471
 0848867578d7d2747
 067a61ca77777798b
diff --git a/tests/cases/noise.meta.hex b/tests/cases/noise.meta.hex
index 2f151a7..e2505e5 100644
--- a/tests/cases/noise.meta.hex
+++ b/tests/cases/noise.meta.hex
@@ -1,4 +1,5 @@
 8004187f
 8004187f
 8004187f
+8004187f
 8014187f
diff --git a/tests/cases/noise.out.hex b/tests/cases/noise.out.hex
index a9176df..27dac34 100644
--- a/tests/cases/noise.out.hex
+++ b/tests/cases/noise.out.hex
@@ -385,6 +385,135 @@
 0dfbba90c15b74161
 0f1463b29593c8bc4
 1000000003e442002
+04373df84830f205d
+03b3128c215b5c5be
+0221225308e3a3c62
+0cd1beab20f7090a6
+07e3e6d22263f2e63
+099748e47695b0853
+07eca8b135354fe5b
+0964d56055a857fb2
+0331c556a67690f6d
+06e3ab8d426de7876
+06f46addb9d7adb42
+00b16a423e972c6d6
+08483f8bf0cdafdda
+05891d7bd76c30bf2
+045625c44b297f156
+0f37dac20ac582f51
+02bd0f660b64c20a5
+00ea1b53bcf78f6bc
+0b4bdad4f538948a0
+048eed1df62836765
+07a9c73037c4176a0
+09ff9d6a17f92782f
+04655bd708edd049c
+02ee59ea77aef70b4
+057a5fca0a0bd7b8e
+0eae9cec147c18e4b
+071cbc746a9ce97c2
+04b808d46dc442994
+0fd2cb4b688652557
+0fb35b4c655e267ef
+0661a59c2b1c25d9e
+04b55b0f9847411b4
+00bea07d047d97294
+03b23b9766453c27f
+0c6edb89946d8481d
+01adba042936a73c2
+07a17e381c8c3eade
+0fc12ca0679de0d08
+01fcda72f9230e13b
+0c0a2eb3f799b9159
+069a8b78f8cbb8c46
+090aa9aef39ca810e
+0efabee41b4ba757b
+0d889a07013c181a2
+08c5f4129d6097dd9
+0d2d00520a441d854
+0a0d5aec10cb9d387
+0c77f2e4b14b43054
+059ff3c9797dee876
+0571f7358dc5a9c61
+0c3fa7fbf20bbc1d5
+0d2147a2b9a69ad21
+050eb0703e73fd7e8
+0d71049f41fd1987e
+08a7fb2ecf626cd6c
+0c9fcf27b8c8575fd
+05658095c3e8f2a55
+0894290abf7f8140f
+0fe5f1c10ce36343b
+04464fb591b6fc543
+0177f022f29a3d69e
+0c722689ccfcba821
+0c99b70ff472d19e0
+05bbaf28ecdf61029
+0aaa0d73578cb45b6
+09401d413b472ac9d
+0daf928b915e9845c
+08a23ec05052b5811
+0abdd4094bf3d4063
+0551780900646fcf9
+034973044aa19867d
+04c46215cabfd05eb
+00201752ba6b6daf7
+0c6dcda5ffaf9020c
+00ab647fd9e1150bf
+077ded03debaee1c1
+02db01456675dc6a2
+026a3b24315c2b417
+05bae1b2f1a62e897
+0b10f2c7ce182019f
+041e9ccefc86e30f4
+0658a5d20705c2e9a
+082a34ce12b30ff65
+09281337f573d27ff
+0221255c2a2103086
+0c0a1a4ba82aac735
+022e0d7495b7aad2d
+025c71ec70dc78dee
+05db59ce5652b3dcf
+089fb41974a57c166
+0ab0d6b4d9e3f94f8
+06acb29164fb7cde9
+05ebc486a65496851
+0417cab6cbf3d1bc2
+045d90f0abbe6cd55
+049870454d6ef02c9
+045a8a918a19b2d5f
+0e4a3cc4a8026fd98
+0180b2a4d4c11256e
+05faba220174f44ec
+099608ca2afc611cc
+03ff0b0dec583a77a
+00b7bb32ff24aacbc
+0ed56dd1b46cdead0
+01b72a6ba4e184a15
+0aa6c9697589f2690
+0d72dcfebe72a9d94
+01bb030e32713080a
+070b90fdde03bed5f
+032d22e23e635b0c1
+05262653758bf8d70
+03db887340f5566e9
+09a371f66d635c09d
+0eba9a12717e29d56
+0f779839ad9af913f
+0ed9461044887f0e3
+0648893cdb4873b42
+082ac4a785f209385
+0e221ab3fab2299f5
+0375c2a9272e2d727
+05e719ba61d4ecea7
+0c6471cf7775f8a4a
+0ab9da22c353e5db0
+05c5533a5dbbf4de2
+0b525255448019833
+09777bda9bfa289a8
+0117e082ac8efb480
+03a82bafc7c650425
+1000000000004200a
 07c592607b0d09649
 0093d3f92364d9e05
 01a4e1b7b23b1f4d0
diff --git a/tests/cases/short.out.hex b/tests/cases/short.out.hex
index ba513bf..119796c 100644
--- a/tests/cases/short.out.hex
+++ b/tests/cases/short.out.hex
@@ -126,7 +126,7 @@
 0a97549ad56057c8f
 0e21b49f5a50ee5a7
 0c9e3f27ea5108f9f
-10000000000140801
+10000000000140809
 02f8fb584801e4ad2
 0616f58e1813ebe3b
 03a470a61c72d257e
@@ -255,7 +255,7 @@
 02dcd08351fb7b49b
 07f7497c13a7af235
 081622a741b2102ae
-10000000000140c01
+10000000000140c09
 0fd2a23007e0cd73a
 003fbeefa996b5440
 0fff7bc88a3dd9cb1
@@ -384,4 +384,4 @@
 06ad4478be437621f
 034192fe75d2da17b
 0fda6345f590c58fe
-10000000000140801
+10000000000140809
diff --git a/tests/cases/workload.out.hex b/tests/cases/workload.out.hex
index 18a475c..425e0fd 100644
--- a/tests/cases/workload.out.hex
+++ b/tests/cases/workload.out.hex
@@ -126,7 +126,7 @@
 01a6f9daaf84c36af
 03bd84af5f94d62b8
 0bbe2b100a23f6d47
-10000000000140801
+10000000000140809
 0a66c2d429ffd7560
 06a2bd0620d72b658
 05eb115718838ebba
@@ -255,7 +255,7 @@
 06229f2cd80c50198
 08a600edee2154b61
 015561c43a4d1180e
-10000000000140c01
+10000000000140c09
 064d73a7e31c69d75
 0ed325cd74548ffd2
 00a8f13bf48ad26af
@@ -513,7 +513,7 @@
 07b3bdf367f0a2926
 0922636560a489615
 0516a173c2f5d62ab
-10000000000141101
+10000000000141109
 088a10f27f0187e92
 064f5f73279d4fddd
 0fd1eeb9477e058f0
@@ -642,7 +642,7 @@
 026bf24dbcacbb30a
 097b9020d3fb6dffe
 027092dab3351b904
-10000000000141c01
+10000000000141c09
 08c82c67eaaa5b79d
 05870904b32a6fb41
 06464c5b5a2b6e4be
@@ -900,7 +900,7 @@
 05d6ced6a0e733b97
 0fdff21f074a814a6
 0a8c2d62252f8742e
-10000000000140e01
+10000000000140e09
 021c7fe0ebd1cb716
 08a4a3135e736383e
 014d372da7caf74c4
@@ -1029,4 +1029,4 @@
 0dcbdaab3118025c4
 0932e12ca701cbe34
 02cbc87f5a352d334
-10000000000141401
+10000000000141409

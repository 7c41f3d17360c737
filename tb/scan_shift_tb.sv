// Scan shift through every chain of the stitched netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam real PERIOD_NS = 10.0;                // shift clock of both domains
  localparam int REPORTED_MISMATCHES = 4;          // printed for each chain

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic [63:0] llr_tdata = '0;
  logic        llr_tvalid = 1'b0;
  logic        llr_tlast = 1'b0;
  logic        llr_tready;
  logic [63:0] dec_tdata;
  logic        dec_tvalid;
  logic        dec_tlast;
  logic        dec_tready = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  citadelle_ldpc dut (.*);

  // Both clocks run together, so that all chains shift in the same cycle.
  always #(PERIOD_NS / 2.0) begin
    clk = !clk;
    reg_clk = !reg_clk;
  end

  // CHAIN LENGTHS
  logic [31:0] chain_length [CHAINS];
  int          longest;
  int          cycles;

  // PATTERNS
  // Each chain gets its own 32-bit LFSR, so a chain fed from another chain's input also fails.
  logic [31:0] lfsr [CHAINS];
  bit          sent [];                            // chain * cycles + cycle

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    string  lengths_file;
    int     mismatches [CHAINS];
    int     compared;
    int     failed_chains;
    int     length;
    logic   expected;

    if (!$value$plusargs("chains=%s", lengths_file)) begin
      $fatal(1, "SCAN FAIL: no +chains=FILE with the chain lengths");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_length[chain] = 'x;
    end
    $readmemh(lengths_file, chain_length);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_length[chain]) || chain_length[chain] == 0) begin
        $fatal(1, "SCAN FAIL: no length for chain %0d in %s", chain, lengths_file);
      end
      if (int'(chain_length[chain]) > longest) begin
        longest = chain_length[chain];
      end
    end

    // Every chain is flushed twice over, so each flop carries at least a chain's length of bits.
    cycles = 2 * longest + 8;
    sent = new[CHAINS * cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0101_0101);
      mismatches[chain] = 0;
    end
    compared = 0;

    // SHIFT
    // Inputs change and outputs are sampled on the falling edge, half a period from either side.
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      if (cycle > 0) begin
        @(negedge clk);
        for (int chain = 0; chain < CHAINS; chain++) begin
          length = chain_length[chain];
          if (cycle < length) begin
            continue;
          end
          // Every scan flop has only QN, so a chain of odd length delivers its input inverted.
          expected = sent[chain * cycles + cycle - length] ^ length[0];
          compared++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < REPORTED_MISMATCHES) begin
              $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
      end
      if (cycle < cycles) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          lfsr[chain] = lfsr_step(lfsr[chain]);
          sent[chain * cycles + cycle] = lfsr[chain][0];
          scan_in[chain] = lfsr[chain][0];
        end
      end
    end

    // RESULT
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] > 0) begin
        $display("chain %0d (%0d flops): %0d of %0d bits wrong", chain, chain_length[chain], mismatches[chain],
                 cycles - chain_length[chain] + 1);
        failed_chains++;
      end
    end
    if (failed_chains > 0) begin
      $fatal(1, "SCAN FAIL: %0d of %0d chains broken", failed_chains, CHAINS);
    end
    $display("scan_shift_bits %0d", compared);
    $display("SCAN PASS: %0d chains, longest %0d flops, %0d cycles", CHAINS, longest, cycles);
    $finish;
  end

endmodule

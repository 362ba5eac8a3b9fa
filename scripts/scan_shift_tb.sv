// Scan shift flush through every chain of a gate-level netlist
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 17;
`else
  localparam int CHAINS = 16;
`endif
  localparam int WINDOW = 96;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Shift mode with both resets released; every other input floats, since
  // a scan flop ignores its D pin while scan_en is high.
`ifdef SCAN_TOP
  spindle_top dut (
    .clk(clk),
    .pclk(clk),
    .rst_n(1'b1),
    .presetn(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  spindle_lane dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #(PERIOD / 2) clk = ~clk;

  // Each chain gets its own pseudo-random stream, so that two chains crossed
  // or joined show as a mismatch.
  bit sent [CHAINS][$];
  logic [31:0] lfsr [CHAINS];
  int length [CHAINS];
  int checked [CHAINS];
  int mismatch [CHAINS];
  logic polarity [CHAINS];

  function automatic logic [31:0] lfsr_next(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  int netlist_flops;
  int limit;
  int cycle;
  int done;
  int failed;
  int total;
  logic out_bit;
  bit expected;

  initial begin
    if (!$value$plusargs("flops=%d", netlist_flops)) begin
      $fatal(1, "FAIL scan_flops: no +flops=N with the netlist's scan flop count");
    end
    limit = netlist_flops + WINDOW + 8;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5677 + 32'h9e37_79b9 * chain;
      length[chain] = 0;
      checked[chain] = 0;
      mismatch[chain] = -1;
    end

    // Bit t goes in while the clock is low before rising edge t. Bit t - 1
    // comes out of the lockup latch, which opens at the falling edge, and
    // is read at the same time.
    done = 0;
    #1.0;
    for (cycle = 0; cycle < limit && done < CHAINS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle == 0 || checked[chain] >= WINDOW || mismatch[chain] >= 0) begin
          continue;
        end
        out_bit = scan_out[chain];
        if (length[chain] == 0) begin
          if ($isunknown(out_bit)) begin
            continue;
          end
          // The first known bit is the first one sent, after every flop
          // of the chain has taken it once.
          length[chain] = cycle;
          polarity[chain] = out_bit ^ sent[chain][0];
        end
        expected = sent[chain][cycle - length[chain]] ^ polarity[chain];
        if (out_bit !== expected) begin
          mismatch[chain] = cycle;
          done++;
          continue;
        end
        checked[chain]++;
        if (checked[chain] == WINDOW) begin
          done++;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = lfsr_next(lfsr[chain]);
        sent[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
      end
      #(PERIOD);
    end

    // An SDFH passes its scan input inverted, so a chain inverts once for
    // each flop.
    failed = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total += length[chain];
      if (length[chain] == 0) begin
        $display("FAIL scan_chain %0d: nothing known came out in %0d cycles", chain, cycle);
        failed++;
      end else if (mismatch[chain] >= 0) begin
        $display("FAIL scan_chain %0d: %0d flops, then a wrong bit in cycle %0d after %0d right",
                 chain, length[chain], mismatch[chain], checked[chain]);
        failed++;
      end else if (polarity[chain] != length[chain] % 2) begin
        $display("FAIL scan_chain %0d: %0d flops but %s, so the chain holds an extra inversion",
                 chain, length[chain], polarity[chain] ? "inverting" : "not inverting");
        failed++;
      end else begin
        $display("PASS scan_chain %0d: %0d flops, %0d bits right after the flush",
                 chain, length[chain], checked[chain]);
      end
    end

    if (total == netlist_flops && failed == 0) begin
      $display("PASS scan_flops: %0d on %0d chains, as in the netlist", total, CHAINS);
    end else begin
      $display("FAIL scan_flops: %0d shifted through %0d chains, %0d in the netlist", total, CHAINS, netlist_flops);
      failed++;
    end
    $display("scan shift: %0d chains, %0d failed, %0d cycles", CHAINS, failed, cycle);
    if (failed > 0) begin
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule

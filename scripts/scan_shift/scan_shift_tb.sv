`timescale 1ns/1ps
module scan_shift_tb;

  `include "dut_instance.svh"

  localparam integer CHAINS = 11;
  localparam integer CYCLES = `CYCLES;

  integer length [0:CHAINS-1];
  integer invert [0:CHAINS-1];
  `include "chains.svh"

  reg [CHAINS-1:0] pattern [0:CYCLES-1];
  integer checked [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer early [0:CHAINS-1];
  integer cycle;
  integer chain;
  integer seed;
  integer failures;
  reg expected;

  // FAST CLOCKS
  // They run in shift as well, because the OCC control logic runs on them.
  initial dsp_clk = 1'b0;
  always #0.5 dsp_clk = ~dsp_clk;

  initial mon_clk = 1'b0;
  always #0.625 mon_clk = ~mon_clk;

  initial ring_clk = 1'b0;
  always #5 ring_clk = ~ring_clk;

  // SHIFT
  initial begin
    scan_clk = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    dsp_rst_n = 1'b1;
    mon_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    samp_valid = 1'b0;
    samp_data = '0;
    cap_valid = 1'b0;
    cap_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    rx_in = '0;
    slice_id = '0;

    seed = 7;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      pattern[cycle] = $random(seed);
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
      early[chain] = 0;
    end

    #20;

    // Checks run with scan_clk low, after `cycle` rising edges. Every chain starts unknown, so
    // its output must stay unknown until the first pattern bit has passed all of its flops.
    for (cycle = 0; cycle <= CYCLES; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle < length[chain]) begin
          if (scan_out[chain] !== 1'bx) begin
            early[chain] = early[chain] + 1;
          end
        end else begin
          expected = pattern[cycle - length[chain]][chain] ^ (invert[chain] != 0);
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 3) begin
              $display("ERROR chain %0d cycle %0d scan_out %b expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
      end

      if (cycle < CYCLES) begin
        scan_in = pattern[cycle];
        #5 scan_clk = 1'b1;
        #5 scan_clk = 1'b0;
      end
    end

    // REPORT
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("CHAIN %0d length %0d inverted %0d checked %0d mismatches %0d known early %0d",
               chain, length[chain], invert[chain], checked[chain], mismatches[chain],
               early[chain]);
      if (mismatches[chain] != 0 || early[chain] != 0 || checked[chain] == 0) begin
        failures = failures + 1;
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS %0d chains, %0d shift cycles", CHAINS, CYCLES);
    end else begin
      $display("SCAN SHIFT FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule

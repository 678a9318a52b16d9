`timescale 1ns/1ps
module reset_xcheck_tb;

  `include "dut_instance.svh"

  localparam integer CHAINS = 11;
  localparam integer SHIFT_CYCLES = `SHIFT_CYCLES;

  integer length [0:CHAINS-1];
  integer invert [0:CHAINS-1];
  `include "chains.svh"

  // FUNCTIONAL CLOCKS
  initial dsp_clk = 1'b0;
  always #0.5 dsp_clk = ~dsp_clk;

  initial mon_clk = 1'b0;
  always #0.625 mon_clk = ~mon_clk;

  initial ring_clk = 1'b0;
  always #5 ring_clk = ~ring_clk;

  // OUTPUT MONITORS
  // Outputs are sampled on the falling edge of their own clock while checking is on.
  reg checking;
  integer dsp_samples;
  integer ring_samples;
  integer samp_ready_unknown;
  integer dac_valid_unknown;
  integer ring_out_valid_unknown;
  integer samp_ready_high;
  integer dac_valid_high;
  integer ring_out_valid_high;

  always @(negedge dsp_clk) begin
    if (checking) begin
      dsp_samples = dsp_samples + 1;
      if ($isunknown(samp_ready)) begin
        if (samp_ready_unknown < 3) begin
          $display("ERROR %0t samp_ready unknown", $time);
        end
        samp_ready_unknown = samp_ready_unknown + 1;
      end
      if ($isunknown(dac_valid)) begin
        if (dac_valid_unknown < 3) begin
          $display("ERROR %0t dac_valid unknown", $time);
        end
        dac_valid_unknown = dac_valid_unknown + 1;
      end
      samp_ready_high = samp_ready_high + (samp_ready === 1'b1);
      dac_valid_high = dac_valid_high + (dac_valid === 1'b1);
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_samples = ring_samples + 1;
      if ($isunknown(ring_out_valid)) begin
        if (ring_out_valid_unknown < 3) begin
          $display("ERROR %0t ring_out_valid unknown", $time);
        end
        ring_out_valid_unknown = ring_out_valid_unknown + 1;
      end
      ring_out_valid_high = ring_out_valid_high + (ring_out_valid === 1'b1);
    end
  end

  // SEQUENCE
  integer cycle;
  integer chain;
  integer failures;
  integer ready_cycles;
  integer entry_unknown;
  integer shift_unknown [0:CHAINS-1];
  integer first_known [0:CHAINS-1];

  initial begin
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    dsp_rst_n = 1'b0;
    mon_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    samp_valid = 1'b0;
    samp_data = '0;
    cap_valid = 1'b0;
    cap_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    rx_in = '0;
    slice_id = 6'd5;
    checking = 1'b0;
    failures = 0;
    dsp_samples = 0;
    ring_samples = 0;
    samp_ready_unknown = 0;
    dac_valid_unknown = 0;
    ring_out_valid_unknown = 0;
    samp_ready_high = 0;
    dac_valid_high = 0;
    ring_out_valid_high = 0;

    // RESET
    // The documented power-up reset: all three resets low for three cycles of the slowest clock
    // (ring_clk, 30 ns), then checks from the release on. The release falls on a falling dsp_clk
    // and ring_clk edge, so checking starts just ahead of it and the count of cycles to
    // samp_ready just after it, to avoid a race with the monitors.
    #29.9;
    checking = 1'b1;
    #0.1;
    dsp_rst_n = 1'b1;
    mon_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #0.1;

    // Identity fill, then samp_ready must rise
    ready_cycles = 0;
    while (samp_ready !== 1'b1 && ready_cycles < 400) begin
      @(negedge dsp_clk);
      ready_cycles = ready_cycles + 1;
    end
    if (samp_ready !== 1'b1) begin
      $display("ERROR samp_ready not high within 400 dsp_clk cycles of the reset release");
      failures = failures + 1;
    end
    $display("RESET samp_ready high %0d dsp_clk cycles after the release", ready_cycles);

    // Each reset alone, mid-run, for the documented three cycles of its own clock
    #300;
    dsp_rst_n = 1'b0;
    #3;
    dsp_rst_n = 1'b1;
    #300;
    mon_rst_n = 1'b0;
    #3.75;
    mon_rst_n = 1'b1;
    #300;
    ring_rst_n = 1'b0;
    #30;
    ring_rst_n = 1'b1;
    #300;
    checking = 1'b0;

    $display("FUNCTIONAL %0d dsp_clk and %0d ring_clk samples, unknown samp_ready %0d dac_valid %0d ring_out_valid %0d, high samp_ready %0d dac_valid %0d ring_out_valid %0d",
             dsp_samples, ring_samples, samp_ready_unknown, dac_valid_unknown,
             ring_out_valid_unknown, samp_ready_high, dac_valid_high, ring_out_valid_high);
    if (samp_ready_unknown != 0 || dac_valid_unknown != 0 || ring_out_valid_unknown != 0) begin
      failures = failures + 1;
    end

    // SHIFT
    // Flops without reset (data path, delay lines) still hold unknowns, so a chain's output may
    // be unknown until zeros have passed all of its flops. From then on it must be known.
    // A netlist without scan flops (synthesis) skips this part.
    if (SHIFT_CYCLES > 0) begin
      test_mode = 1'b1;
      scan_en = 1'b1;
      #20;
      entry_unknown = 0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        entry_unknown = entry_unknown + (scan_out[chain] === 1'bx);
        shift_unknown[chain] = 0;
        first_known[chain] = -1;
      end
      for (cycle = 0; cycle <= SHIFT_CYCLES; cycle = cycle + 1) begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
          if ($isunknown(scan_out[chain])) begin
            if (cycle >= length[chain]) begin
              shift_unknown[chain] = shift_unknown[chain] + 1;
            end
          end else if (first_known[chain] < 0) begin
            first_known[chain] = cycle;
          end
        end
        if (cycle < SHIFT_CYCLES) begin
          #5 scan_clk = 1'b1;
          #5 scan_clk = 1'b0;
        end
      end
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        $display("SHIFT chain %0d length %0d first known after %0d shifts, unknown after its length %0d",
                 chain, length[chain], first_known[chain], shift_unknown[chain]);
        if (shift_unknown[chain] != 0 ||
            (first_known[chain] < 0 && length[chain] <= SHIFT_CYCLES)) begin
          failures = failures + 1;
        end
      end
      $display("SHIFT %0d of %0d scan_out unknown on entry to shift, %0d shift cycles", entry_unknown,
               CHAINS, SHIFT_CYCLES);
    end

    if (failures == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL %0d errors", failures);
    end
    $finish;
  end

endmodule

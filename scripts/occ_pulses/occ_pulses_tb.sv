`timescale 1ns/1ps
module occ_pulses_tb;

  `include "dut_instance.svh"

  // OCC outputs, found by name in the netlist
  `include "occ_nets.svh"

  localparam integer CAPTURES = 8;
  localparam real DSP_PERIOD = 1.0;
  localparam real MON_PERIOD = 1.25;

  integer dsp_counts [0:CAPTURES-1];
  integer mon_counts [0:CAPTURES-1];

  integer capture;
  integer bit_index;
  integer failures;
  reg [3:0] program_bits;
  reg [3:0] previous_bits;
  reg [3:0] unloaded_bits;
  reg shifting;
  reg capturing;

  // FAST CLOCKS
  initial dsp_clk = 1'b0;
  always #(DSP_PERIOD / 2) dsp_clk = ~dsp_clk;

  initial mon_clk = 1'b0;
  always #(MON_PERIOD / 2) mon_clk = ~mon_clk;

  initial ring_clk = 1'b0;
  always #5 ring_clk = ~ring_clk;

  // PULSE COUNTERS
  // In shift every OCC edge must be a scan_clk edge. In capture the pulses are counted and their
  // spacing is held to the fast clock period.
  integer dsp_shift_pulses;
  integer mon_shift_pulses;
  integer scan_pulses;
  integer dsp_fast_in_shift;
  integer mon_fast_in_shift;
  integer dsp_capture_pulses;
  integer mon_capture_pulses;
  integer dsp_unknown;
  integer mon_unknown;
  integer dsp_gaps;
  integer mon_gaps;
  realtime dsp_last;
  realtime mon_last;

  always @(posedge scan_clk) begin
    if (shifting) begin
      scan_pulses = scan_pulses + 1;
    end
  end

  always @(posedge dsp_occ_out) begin
    if (shifting) begin
      dsp_shift_pulses = dsp_shift_pulses + 1;
      if (scan_clk !== 1'b1) begin
        dsp_fast_in_shift = dsp_fast_in_shift + 1;
      end
    end
    if (capturing) begin
      if (dsp_capture_pulses > 0 && ($realtime - dsp_last) > DSP_PERIOD * 1.01) begin
        dsp_gaps = dsp_gaps + 1;
      end
      dsp_capture_pulses = dsp_capture_pulses + 1;
      dsp_last = $realtime;
    end
  end

  always @(posedge mon_occ_out) begin
    if (shifting) begin
      mon_shift_pulses = mon_shift_pulses + 1;
      if (scan_clk !== 1'b1) begin
        mon_fast_in_shift = mon_fast_in_shift + 1;
      end
    end
    if (capturing) begin
      if (mon_capture_pulses > 0 && ($realtime - mon_last) > MON_PERIOD * 1.01) begin
        mon_gaps = mon_gaps + 1;
      end
      mon_capture_pulses = mon_capture_pulses + 1;
      mon_last = $realtime;
    end
  end

  always @(dsp_occ_out) begin
    if ((shifting || capturing) && dsp_occ_out === 1'bx) begin
      dsp_unknown = dsp_unknown + 1;
    end
  end

  always @(mon_occ_out) begin
    if ((shifting || capturing) && mon_occ_out === 1'bx) begin
      mon_unknown = mon_unknown + 1;
    end
  end

  // SEQUENCE
  // Pulses per capture on dsp_clk and mon_clk: every count on each OCC, against a different
  // count on the other.
  initial begin
    dsp_counts[0] = 1;  mon_counts[0] = 4;
    dsp_counts[1] = 2;  mon_counts[1] = 3;
    dsp_counts[2] = 3;  mon_counts[2] = 2;
    dsp_counts[3] = 4;  mon_counts[3] = 1;
    dsp_counts[4] = 1;  mon_counts[4] = 1;
    dsp_counts[5] = 2;  mon_counts[5] = 2;
    dsp_counts[6] = 3;  mon_counts[6] = 3;
    dsp_counts[7] = 4;  mon_counts[7] = 4;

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
    shifting = 1'b0;
    capturing = 1'b0;
    failures = 0;
    previous_bits = 4'bxxxx;

    // A few fast cycles with scan_en high clear the OCC control flops
    #20;

    for (capture = 0; capture < CAPTURES; capture = capture + 1) begin
      program_bits = {2'(mon_counts[capture] - 1), 2'(dsp_counts[capture] - 1)};

      // SHIFT
      // Eight shifts, the last four carrying the counts, bit 0 first. The first four unload
      // the counts of the previous capture on scan_out[10].
      dsp_shift_pulses = 0;
      mon_shift_pulses = 0;
      scan_pulses = 0;
      dsp_fast_in_shift = 0;
      mon_fast_in_shift = 0;
      dsp_unknown = 0;
      mon_unknown = 0;
      shifting = 1'b1;
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
        if (bit_index < 4) begin
          unloaded_bits[bit_index] = scan_out[10];
        end
        scan_in[10] = bit_index < 4 ? 1'b0 : program_bits[bit_index - 4];
        #5 scan_clk = 1'b1;
        #5 scan_clk = 1'b0;
      end
      #5;
      shifting = 1'b0;

      if (capture > 0 && unloaded_bits !== previous_bits) begin
        $display("ERROR capture %0d unloaded counts %b, loaded %b", capture, unloaded_bits,
                 previous_bits);
        failures = failures + 1;
      end
      previous_bits = program_bits;

      if (dsp_shift_pulses != scan_pulses || mon_shift_pulses != scan_pulses ||
          dsp_fast_in_shift != 0 || mon_fast_in_shift != 0) begin
        $display("ERROR capture %0d shift: %0d scan_clk, dsp %0d (%0d fast), mon %0d (%0d fast)",
                 capture, scan_pulses, dsp_shift_pulses, dsp_fast_in_shift, mon_shift_pulses,
                 mon_fast_in_shift);
        failures = failures + 1;
      end

      // CAPTURE
      // scan_en falls with scan_clk low, and the window stays open twice as long as the note
      // allows for a burst of four.
      dsp_capture_pulses = 0;
      mon_capture_pulses = 0;
      dsp_gaps = 0;
      mon_gaps = 0;
      capturing = 1'b1;
      scan_en = 1'b0;
      #40;
      capturing = 1'b0;
      scan_en = 1'b1;

      $display("CAPTURE %0d dsp programmed %0d pulses %0d, mon programmed %0d pulses %0d, shift %0d scan_clk pulses, fast pulses in shift %0d %0d",
               capture, dsp_counts[capture], dsp_capture_pulses, mon_counts[capture],
               mon_capture_pulses, scan_pulses, dsp_fast_in_shift, mon_fast_in_shift);
      if (dsp_capture_pulses != dsp_counts[capture] ||
          mon_capture_pulses != mon_counts[capture]) begin
        $display("ERROR capture %0d pulse count", capture);
        failures = failures + 1;
      end
      if (dsp_gaps != 0 || mon_gaps != 0) begin
        $display("ERROR capture %0d pulses not at the fast clock period", capture);
        failures = failures + 1;
      end
      if (dsp_unknown != 0 || mon_unknown != 0) begin
        $display("ERROR capture %0d unknown OCC output", capture);
        failures = failures + 1;
      end
      #10;
    end

    if (failures == 0) begin
      $display("OCC PULSES PASS %0d captures", CAPTURES);
    end else begin
      $display("OCC PULSES FAIL %0d errors", failures);
    end
    $finish;
  end

endmodule

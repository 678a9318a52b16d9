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
  integer flop_index;
  integer seed;
  integer failures;
  reg [3:0] program_bits;
  reg [3:0] previous_bits;
  reg [3:0] unloaded_bits;
  reg shifting;
  reg capturing;

  // Clock gates and scan flops, found by cell name in the netlist
  integer gate_errors;
  `include "gate_monitors.svh"
  `include "pattern_load.svh"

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
    gate_errors = 0;
    previous_bits = 4'bxxxx;
    seed = `SEED;

    // A few fast cycles with scan_en high clear the OCC control flops
    #20;

    for (capture = 0; capture < CAPTURES; capture = capture + 1) begin
      program_bits = {2'(mon_counts[capture] - 1), 2'(dsp_counts[capture] - 1)};

      // SHIFT
      // Eight shifts, the last four carrying the counts, bit 0 first. The first four unload
      // the counts of the previous capture on scan_out[10]. The last edge loads a random
      // pattern into every scan flop, and the data inputs take random values for the capture.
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
        if (bit_index == 7) begin
          for (flop_index = 0; flop_index < PATTERN_FLOPS; flop_index = flop_index + 1) begin
            pattern[flop_index] = $random(seed);
          end
          samp_valid = $random(seed);
          samp_data = {$random(seed), $random(seed)};
          cap_valid = $random(seed);
          cap_data = {$random(seed), $random(seed)};
          ring_in_valid = $random(seed);
          ring_in_data = $random(seed);
          force_pattern();
        end
        #5 scan_clk = 1'b1;
        #5 scan_clk = 1'b0;
        if (bit_index == 7) begin
          release_pattern();
        end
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
      // allows for a burst of four. The ring domain captures on one scan_clk pulse after the
      // fast bursts have ended.
      dsp_capture_pulses = 0;
      mon_capture_pulses = 0;
      dsp_gaps = 0;
      mon_gaps = 0;
      capturing = 1'b1;
      scan_en = 1'b0;
      #25 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      #10;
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

    report_gates();
    if (gate_errors == 0 && GATES > 0) begin
      $display("CLOCK GATES PASS %0d gates", GATES);
    end else begin
      $display("CLOCK GATES FAIL %0d gates, %0d errors", GATES, gate_errors);
    end
    $finish;
  end

endmodule

// Checks one clock gate. In shift every scan_clk pulse must reach CLK and pass to GCLK. In capture
// a CLK rise must pass exactly when ENA or SE was 1 just before it, which is the value that the
// cell's latch holds, and SE must be low.
module clock_gate_monitor #(
  parameter NAME = "",
  parameter REFERENCE = 0
) (
  input wire clk,
  input wire enable,
  input wire test_enable,
  input wire gated_clk,
  input wire reference_enable,  // enable that the macro behind a port gate samples
  input wire reference_clk,     // clock pin of that macro
  input wire scan_clk,
  input wire shifting,
  input wire capturing
);

  localparam integer REPORTED = 4;

  integer scan_pulses = 0;
  integer shift_clk_edges = 0;
  integer shift_gated_edges = 0;
  integer capture_clk_edges = 0;
  integer capture_gated_edges = 0;
  integer capture_expected = 0;
  integer shift_reference_edges = 0;
  integer capture_reference_edges = 0;
  integer matched = 0;
  integer extra = 0;
  integer lost = 0;
  integer unknown = 0;
  integer test_enable_high = 0;
  integer enable_differs = 0;
  integer errors = 0;

  // VALUES BEFORE THE EDGE
  // The inputs are kept as they stood at the end of the previous time step, because flops
  // clocked by the same edge change the enable within the edge's own time step.
  wire [2:0] levels = {reference_enable, test_enable, enable};
  reg [2:0] levels_now;
  reg [2:0] levels_before;
  realtime levels_time = -1.0;

  always @(levels) begin
    if ($realtime != levels_time) begin
      levels_before = levels_now;
      levels_time = $realtime;
    end
    levels_now = levels;
  end

  // EDGES
  reg pending = 1'b0;
  reg pending_expected;
  reg [2:0] held;
  realtime edge_time = -1.0;
  realtime gated_time = -1.0;

  task complain(input string what);
    begin
      errors = errors + 1;
      if (errors <= REPORTED && (shifting || capturing)) begin
        $display("ERROR gate %0s %0s %0d: %0s at %0.3f ns", NAME,
                 capturing ? "capture" : "shift", occ_pulses_tb.capture, what, $realtime);
      end else if (errors <= REPORTED) begin
        $display("ERROR gate %0s: %0s", NAME, what);
      end
    end
  endtask

  // A CLK rise is judged at the next CLK fall, when GCLK has settled for certain
  task judge;
    begin
      if (pending) begin
        pending = 1'b0;
        if (gated_time == edge_time) begin
          matched = matched + 1;
        end
        if (pending_expected === 1'b1 && gated_time != edge_time) begin
          lost = lost + 1;
          complain("pulse lost");
        end
        if (pending_expected === 1'b0 && gated_time == edge_time) begin
          extra = extra + 1;
          complain("pulse passed with the enable low");
        end
      end
    end
  endtask

  always @(posedge scan_clk) begin
    if (shifting) begin
      scan_pulses = scan_pulses + 1;
    end
  end

  always @(clk) begin
    if ((shifting || capturing) && clk !== 1'b0 && clk !== 1'b1) begin
      unknown = unknown + 1;
      complain("CLK unknown");
    end
  end

  always @(gated_clk) begin
    if ((shifting || capturing) && gated_clk !== 1'b0 && gated_clk !== 1'b1) begin
      unknown = unknown + 1;
      complain("GCLK unknown");
    end
  end

  always @(posedge clk) begin
    if (clk === 1'b1 && (shifting || capturing)) begin
      judge();
      pending = 1'b1;
      edge_time = $realtime;
      held = (levels_time == $realtime) ? levels_before : levels_now;
      if (shifting) begin
        shift_clk_edges = shift_clk_edges + 1;
        pending_expected = 1'b1;
      end else begin
        capture_clk_edges = capture_clk_edges + 1;
        pending_expected = held[0] | held[1];
        if (pending_expected === 1'b1) begin
          capture_expected = capture_expected + 1;
        end else if (pending_expected !== 1'b0) begin
          unknown = unknown + 1;
          complain("enable unknown");
        end
        if (held[1] !== 1'b0) begin
          test_enable_high = test_enable_high + 1;
          complain("SE not low");
        end
        if (REFERENCE && held[0] !== held[2]) begin
          enable_differs = enable_differs + 1;
          complain("ENA differs from the macro enable");
        end
      end
    end
  end

  always @(negedge clk) begin
    judge();
  end

  always @(posedge gated_clk) begin
    if (gated_clk === 1'b1 && (shifting || capturing)) begin
      gated_time = $realtime;
      if (shifting) begin
        shift_gated_edges = shift_gated_edges + 1;
      end else begin
        capture_gated_edges = capture_gated_edges + 1;
      end
    end
  end

  always @(posedge reference_clk) begin
    if (reference_clk === 1'b1 && (shifting || capturing)) begin
      if (shifting) begin
        shift_reference_edges = shift_reference_edges + 1;
      end else begin
        capture_reference_edges = capture_reference_edges + 1;
      end
    end
  end

  // SUMMARY
  task report;
    begin
      judge();
      if (shift_gated_edges + capture_gated_edges > matched) begin
        extra = extra + shift_gated_edges + capture_gated_edges - matched;
        complain("GCLK rose without a CLK rise");
      end
      if (shift_clk_edges != scan_pulses) begin
        complain($sformatf("CLK saw %0d of %0d scan_clk pulses in shift", shift_clk_edges,
                           scan_pulses));
      end
      if (shift_gated_edges != shift_clk_edges || capture_gated_edges != capture_expected) begin
        complain("GCLK count differs from the expected count");
      end
      if (REFERENCE && (shift_reference_edges != shift_gated_edges ||
                        capture_reference_edges != capture_gated_edges)) begin
        complain("macro clock pin count differs from GCLK");
      end
      $write("GATE %0s shift CLK %0d GCLK %0d expected %0d, capture CLK %0d GCLK %0d expected %0d",
             NAME, shift_clk_edges, shift_gated_edges, scan_pulses, capture_clk_edges,
             capture_gated_edges, capture_expected);
      $write(" blocked %0d, extra %0d lost %0d unknown %0d SE high %0d",
             capture_clk_edges - capture_expected, extra, lost, unknown, test_enable_high);
      if (REFERENCE) begin
        $write(" ENA against macro enable %0d", enable_differs);
      end
      $display(", errors %0d", errors);
    end
  endtask

endmodule

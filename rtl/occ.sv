// On-chip clock controller giving a fixed number of fast capture pulses.
module occ (
  input  logic       fast_clk,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [1:0] pulse_count,
  output logic       clk_out
);

  // SCAN ENABLE SYNCHRONIZER
  logic scan_enable_synchronized;

  synchronizer #(
    .WIDTH(1),
    .STAGES(2)
  ) u_scan_enable_synchronizer (
    .clk(fast_clk),
    .d(scan_en),
    .q(scan_enable_synchronized)
  );

  // PULSE COUNTER
  // These flops run on the raw fast clock and stay out of the scan chains. pulse_count comes
  // from the program chain, which holds while scan_en is low, so it is static during capture.
  // In functional mode the gate is held open by a flop rather than by a constant, because a
  // clock gate with a constant enable passes no clock edge in static timing.
  logic [1:0] pulse_index;
  logic       gate_open;
  logic       capture_done;

  always_ff @(posedge fast_clk) begin
    if (!test_mode) begin
      pulse_index <= 2'd0;
      gate_open <= 1'b1;
      capture_done <= 1'b0;
    end else if (scan_enable_synchronized) begin
      pulse_index <= 2'd0;
      gate_open <= 1'b0;
      capture_done <= 1'b0;
    end else if (gate_open) begin
      if (pulse_index == pulse_count) begin
        gate_open <= 1'b0;
        capture_done <= 1'b1;
      end else begin
        pulse_index <= pulse_index + 2'd1;
      end
    end else if (!capture_done) begin
      gate_open <= 1'b1;
    end
  end

  // FAST CLOCK GATE
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk(fast_clk),
    .enable(gate_open),
    .test_enable(1'b0),
    .gated_clk(gated_clk)
  );

  // OUTPUT SELECT
  // The select follows the raw scan_en, so the tester must hold scan_clk low around each
  // scan_en edge.
  clock_mux u_clock_mux (
    .clock0(gated_clk),
    .clock1(scan_clk),
    .select(test_mode && scan_en),
    .clock_out(clk_out)
  );

endmodule

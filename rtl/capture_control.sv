// Monitor capture: stores 64 valid beats after a request, optionally aligned to the block-start marker.
module capture_control (
  input  logic        dsp_clk,
  input  logic        dsp_rst,
  input  logic        mon_clk,
  input  logic        mon_rst,
  input  logic        test_enable,

  // DSP SIDE
  input  logic        capture_request,
  input  logic        capture_sequence,
  input  logic [9:0]  capture_delay_held,
  input  logic        capture_wait_marker_held,
  input  logic        launch,
  output logic        capture_done,
  output logic        capture_done_sequence,
  output logic        monitor_in_reset,

  // MONITOR INPUT
  input  logic        cap_valid,
  input  logic [63:0] cap_data,

  // CAPTURE MEMORY WRITE PORT
  output logic        capture_write_enable,
  output logic [5:0]  capture_write_address,
  output logic [63:0] capture_write_data,
  output logic [63:0] capture_write_mask
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_MARKER,
    DELAY,
    STORE
  } state_t;

  // CROSSINGS

  logic request_event;
  logic marker_event;
  logic done_pulse;
  logic done_event;

  event_synchronizer u_request_synchronizer (
    .src_clk(dsp_clk),
    .src_rst(dsp_rst),
    .src_event(capture_request),
    .dst_clk(mon_clk),
    .dst_rst(mon_rst),
    .dst_event(request_event)
  );

  event_synchronizer u_marker_synchronizer (
    .src_clk(dsp_clk),
    .src_rst(dsp_rst),
    .src_event(launch),
    .dst_clk(mon_clk),
    .dst_rst(mon_rst),
    .dst_event(marker_event)
  );

  event_synchronizer u_done_synchronizer (
    .src_clk(mon_clk),
    .src_rst(mon_rst),
    .src_event(done_pulse),
    .dst_clk(dsp_clk),
    .dst_rst(dsp_rst),
    .dst_event(done_event)
  );

  synchronizer #(
    .WIDTH(1),
    .STAGES(2)
  ) u_monitor_reset_synchronizer (
    .clk(dsp_clk),
    .d(mon_rst),
    .q(monitor_in_reset)
  );

  // A dsp_clk reset abandons the capture, so no done of a request made before it can arrive after it.
  logic dsp_in_reset;

  synchronizer #(
    .WIDTH(1),
    .STAGES(2)
  ) u_dsp_reset_synchronizer (
    .clk(mon_clk),
    .d(dsp_rst),
    .q(dsp_in_reset)
  );

  // CLOCK GATE
  // The monitor input and capture sequence registers run on the gated clock, which is open from a
  // request to the end of its capture. The request event and the synchronized reset enter the
  // enable directly, so the edge that registers them passes. The reset term is needed because the
  // registers reset synchronously. The two pulses keep the gate open for the edge that clears them.
  state_t state;
  logic   gated_clk;
  logic   gate_enable;

  assign gate_enable = mon_rst
                    || request_event
                    || (state != IDLE)
                    || done_pulse
                    || capture_write_enable;

  clock_gate u_clock_gate (
    .clk(mon_clk),
    .enable(gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // MONITOR INPUT REGISTERS
  // The beat is read only in STORE, which a cycle of DELAY always precedes with the gate open, so
  // these registers need no edge while the capture is idle.

  logic        beat_valid;
  logic [63:0] beat_data;

  always_ff @(posedge gated_clk) begin
    beat_data <= cap_data;

    if (mon_rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= cap_valid;
    end
  end

  // CAPTURE SEQUENCE
  // The request fields are dsp_clk registers that settle before the request toggle crosses, so
  // they are sampled directly when the event arrives.

  logic       sequence_held;
  logic [9:0] delay_remaining;
  logic [6:0] beat_count;
  logic       done_sequence;

  assign capture_write_mask = {64{1'b1}};

  always_ff @(posedge gated_clk) begin
    done_pulse <= 1'b0;
    capture_write_enable <= 1'b0;
    capture_write_data <= beat_data;
    capture_write_address <= beat_count[5:0];

    if (mon_rst) begin
      state <= IDLE;
      beat_count <= 7'd0;
      capture_write_address <= 6'd0;
      done_sequence <= 1'b0;
    end else if (dsp_in_reset) begin
      state <= IDLE;
    end else if (request_event) begin
      sequence_held <= capture_sequence;
      delay_remaining <= capture_delay_held;
      beat_count <= 7'd0;
      state <= capture_wait_marker_held ? WAIT_MARKER : DELAY;
    end else begin
      case (state)
        WAIT_MARKER: begin
          if (marker_event) begin
            state <= DELAY;
          end
        end

        DELAY: begin
          if (delay_remaining == 10'd0) begin
            state <= STORE;
          end else begin
            delay_remaining <= delay_remaining - 10'd1;
          end
        end

        STORE: begin
          if (beat_valid) begin
            capture_write_enable <= 1'b1;
            beat_count <= beat_count + 7'd1;
            if (beat_count == 7'd63) begin
              done_pulse <= 1'b1;
              done_sequence <= sequence_held;
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // DONE TO DSP_CLK

  always_ff @(posedge dsp_clk) begin
    if (dsp_rst) begin
      capture_done <= 1'b0;
      capture_done_sequence <= 1'b0;
    end else begin
      capture_done <= done_event;
      if (done_event) begin
        capture_done_sequence <= done_sequence;
      end
    end
  end

endmodule

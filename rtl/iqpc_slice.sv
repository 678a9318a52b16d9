// Transmit I/Q skew precompensator slice, top level.
module iqpc_slice (
  input  logic         dsp_clk,
  input  logic         dsp_rst_n,
  input  logic         samp_valid,
  input  logic [39:0]  samp_data,
  output logic         samp_ready,
  output logic         dac_valid,
  output logic [31:0]  dac_data,
  input  logic         mon_clk,
  input  logic         mon_rst_n,
  input  logic         cap_valid,
  input  logic [63:0]  cap_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  input  logic [5:0]   slice_id,
  input  logic [255:0] rx_in,
  output logic [255:0] rx_out,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [10:0]  scan_in,
  output logic [10:0]  scan_out
);

  // CLOCKS
  logic       dsp_core_clk;
  logic       mon_core_clk;
  logic       ring_core_clk;
  logic [1:0] dsp_pulse_count;
  logic [1:0] mon_pulse_count;

  occ_program u_occ_program (
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .scan_in         (scan_in[10]),
    .scan_out        (scan_out[10]),
    .dsp_pulse_count (dsp_pulse_count),
    .mon_pulse_count (mon_pulse_count)
  );

  occ u_occ_dsp (
    .fast_clk    (dsp_clk),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .pulse_count (dsp_pulse_count),
    .clk_out     (dsp_core_clk)
  );

  occ u_occ_mon (
    .fast_clk    (mon_clk),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .pulse_count (mon_pulse_count),
    .clk_out     (mon_core_clk)
  );

  clock_mux u_ring_clock_mux (
    .clock0    (ring_clk),
    .clock1    (scan_clk),
    .select    (test_mode),
    .clock_out (ring_core_clk)
  );

  // Chains 0 to 9 are stitched after placement.
  assign scan_out[9:0] = '0;

  // RESETS
  logic dsp_rst;
  logic mon_rst;
  logic ring_rst;

  reset_synchronizer u_dsp_reset (
    .clk   (dsp_core_clk),
    .rst_n (dsp_rst_n),
    .rst   (dsp_rst)
  );

  reset_synchronizer u_mon_reset (
    .clk   (mon_core_clk),
    .rst_n (mon_rst_n),
    .rst   (mon_rst)
  );

  reset_synchronizer u_ring_reset (
    .clk   (ring_core_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst)
  );

  // RECEIVE PASS-THROUGH
  rx_passthrough u_rx_passthrough (
    .clk    (dsp_core_clk),
    .rx_in  (rx_in),
    .rx_out (rx_out)
  );

  // OVERLAP BUFFER
  logic        fill_done;
  logic        block_valid;
  logic        block_first;
  logic [39:0] block_data;
  logic        launch;

  overlap_buffer u_overlap_buffer (
    .clk           (dsp_core_clk),
    .rst           (dsp_rst),
    .accept_enable (fill_done),
    .samp_valid    (samp_valid),
    .samp_data     (samp_data),
    .samp_ready    (samp_ready),
    .block_valid   (block_valid),
    .block_first   (block_first),
    .block_data    (block_data),
    .launch        (launch),
    .test_enable   (scan_en)
  );

  // FORWARD TRANSFORM
  logic        bin_valid;
  logic        bin_first;
  logic [5:0]  bin_index;
  logic [31:0] bin_low;
  logic [31:0] bin_high;

  fft_forward u_fft_forward (
    .clk       (dsp_core_clk),
    .rst       (dsp_rst),
    .in_valid  (block_valid),
    .in_first  (block_first),
    .in_data   (block_data),
    .bin_valid (bin_valid),
    .bin_first (bin_first),
    .bin_index (bin_index),
    .bin_low   (bin_low),
    .bin_high  (bin_high)
  );

  // BIN BUFFER
  logic        sweep_read;
  logic [5:0]  sweep_index;
  logic        x_valid;
  logic        x_first;
  logic [5:0]  x_index;
  logic [63:0] x_low_word;
  logic [63:0] x_high_word;
  logic        y_valid;
  logic        y_first;
  logic [5:0]  y_index;
  logic [31:0] y_low;
  logic [31:0] y_high;
  logic        spec_valid;
  logic        spec_first;
  logic [5:0]  spec_index;
  logic [31:0] spec_low;
  logic [31:0] spec_high;

  bin_buffer u_bin_buffer (
    .clk         (dsp_core_clk),
    .rst         (dsp_rst),
    .bin_valid   (bin_valid),
    .bin_first   (bin_first),
    .bin_index   (bin_index),
    .bin_low     (bin_low),
    .bin_high    (bin_high),
    .sweep_read  (sweep_read),
    .sweep_index (sweep_index),
    .x_valid     (x_valid),
    .x_first     (x_first),
    .x_index     (x_index),
    .x_low_word  (x_low_word),
    .x_high_word (x_high_word),
    .y_valid     (y_valid),
    .y_first     (y_first),
    .y_index     (y_index),
    .y_low       (y_low),
    .y_high      (y_high),
    .spec_valid  (spec_valid),
    .spec_first  (spec_first),
    .spec_index  (spec_index),
    .spec_low    (spec_low),
    .spec_high   (spec_high)
  );

  // MIRROR PAIRS AND CORRECTION
  logic        pair_valid;
  logic        pair_first;
  logic [5:0]  pair_index;
  logic [31:0] pair_bin_low;
  logic [31:0] pair_mirror_low;
  logic [31:0] pair_bin_high;
  logic [31:0] pair_mirror_high;
  logic [63:0] coef_low;
  logic [63:0] coef_high;

  mirror_crossbar u_mirror_crossbar (
    .in_valid    (x_valid),
    .in_first    (x_first),
    .in_index    (x_index),
    .low_word    (x_low_word),
    .high_word   (x_high_word),
    .out_valid   (pair_valid),
    .out_first   (pair_first),
    .out_index   (pair_index),
    .bin_low     (pair_bin_low),
    .mirror_low  (pair_mirror_low),
    .bin_high    (pair_bin_high),
    .mirror_high (pair_mirror_high)
  );

  correction u_correction (
    .clk         (dsp_core_clk),
    .rst         (dsp_rst),
    .in_valid    (pair_valid),
    .in_first    (pair_first),
    .in_index    (pair_index),
    .bin_low     (pair_bin_low),
    .mirror_low  (pair_mirror_low),
    .bin_high    (pair_bin_high),
    .mirror_high (pair_mirror_high),
    .coef_low    (coef_low),
    .coef_high   (coef_high),
    .out_valid   (y_valid),
    .out_first   (y_first),
    .out_index   (y_index),
    .y_low       (y_low),
    .y_high      (y_high)
  );

  // COEFFICIENT STORE
  logic        coef_request;
  logic        coef_write;
  logic [5:0]  coef_index;
  logic [63:0] coef_write_data_low;
  logic [63:0] coef_write_mask_low;
  logic [63:0] coef_write_data_high;
  logic [63:0] coef_write_mask_high;
  logic        coef_done;
  logic [63:0] coef_read_data_low;
  logic [63:0] coef_read_data_high;

  coefficient_store u_coefficient_store (
    .clk                  (dsp_core_clk),
    .rst                  (dsp_rst),
    .fill_done            (fill_done),
    .sweep_read           (sweep_read),
    .sweep_index          (sweep_index),
    .coef_low             (coef_low),
    .coef_high            (coef_high),
    .coef_request         (coef_request),
    .coef_write           (coef_write),
    .coef_index           (coef_index),
    .coef_write_data_low  (coef_write_data_low),
    .coef_write_mask_low  (coef_write_mask_low),
    .coef_write_data_high (coef_write_data_high),
    .coef_write_mask_high (coef_write_mask_high),
    .coef_done            (coef_done),
    .coef_read_data_low   (coef_read_data_low),
    .coef_read_data_high  (coef_read_data_high),
    .test_enable          (scan_en)
  );

  // INVERSE TRANSFORM AND DAC
  logic        time_valid;
  logic        time_first;
  logic [5:0]  time_index;
  logic [91:0] time_data;

  fft_inverse u_fft_inverse (
    .clk        (dsp_core_clk),
    .rst        (dsp_rst),
    .spec_valid (spec_valid),
    .spec_first (spec_first),
    .spec_index (spec_index),
    .spec_low   (spec_low),
    .spec_high  (spec_high),
    .time_valid (time_valid),
    .time_first (time_first),
    .time_index (time_index),
    .time_data  (time_data)
  );

  logic [2:0]  dac_clip_count;

  dac_output u_dac_output (
    .clk        (dsp_core_clk),
    .rst        (dsp_rst),
    .time_valid (time_valid),
    .time_first (time_first),
    .time_index (time_index),
    .time_data  (time_data),
    .dac_valid  (dac_valid),
    .dac_data   (dac_data),
    .clip_count (dac_clip_count)
  );

  // REGISTER RING
  logic        bridge_request_event;
  logic        bridge_request_write;
  logic [7:0]  bridge_request_address;
  logic [15:0] bridge_request_data;
  logic        bridge_response_event;
  logic        bridge_response_error;
  logic [15:0] bridge_response_data;
  logic        bridge_ready;
  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_address;
  logic [15:0] request_data;
  logic        response_valid;
  logic        response_error;
  logic [15:0] response_data;

  ring_node u_ring_node (
    .ring_clk                 (ring_core_clk),
    .ring_rst                 (ring_rst),
    .slice_id                 (slice_id),
    .ring_in_valid            (ring_in_valid),
    .ring_in_data             (ring_in_data),
    .ring_out_valid           (ring_out_valid),
    .ring_out_data            (ring_out_data),
    .bridge_request_event     (bridge_request_event),
    .bridge_request_write     (bridge_request_write),
    .bridge_request_address   (bridge_request_address),
    .bridge_request_data      (bridge_request_data),
    .dsp_clk                  (dsp_core_clk),
    .dsp_rst                  (dsp_rst),
    .bridge_response_event    (bridge_response_event),
    .bridge_response_error    (bridge_response_error),
    .bridge_response_data     (bridge_response_data),
    .bridge_ready             (bridge_ready)
  );

  ring_port u_ring_port (
    .ring_clk                 (ring_core_clk),
    .ring_rst                 (ring_rst),
    .bridge_request_event     (bridge_request_event),
    .bridge_request_write     (bridge_request_write),
    .bridge_request_address   (bridge_request_address),
    .bridge_request_data      (bridge_request_data),
    .bridge_response_event    (bridge_response_event),
    .bridge_response_error    (bridge_response_error),
    .bridge_response_data     (bridge_response_data),
    .bridge_ready             (bridge_ready),
    .dsp_clk                  (dsp_core_clk),
    .dsp_rst                  (dsp_rst),
    .test_enable              (scan_en),
    .fill_done                (fill_done),
    .request_valid            (request_valid),
    .request_write            (request_write),
    .request_address          (request_address),
    .request_data             (request_data),
    .response_valid           (response_valid),
    .response_error           (response_error),
    .response_data            (response_data)
  );

  logic        engine_start;
  logic        engine_freeze;
  logic [9:0]  capture_delay;
  logic        capture_wait_marker;
  logic [3:0]  step;
  logic        engine_busy;
  logic        engine_frozen;
  logic        engine_pass_b;
  logic        engine_aborted;
  logic        engine_timeout;
  logic        update_done;
  logic [15:0] delay_estimate;
  logic        ref_request;
  logic        ref_write;
  logic [5:0]  ref_word_index;
  logic [63:0] ref_write_data;
  logic        ref_done;
  logic [63:0] ref_read_data;
  logic        engine_coef_request;
  logic        engine_coef_write;
  logic [5:0]  engine_coef_index;
  logic [63:0] engine_coef_write_data_low;
  logic [63:0] engine_coef_write_mask_low;
  logic [63:0] engine_coef_write_data_high;
  logic [63:0] engine_coef_write_mask_high;
  logic        engine_coef_done;
  logic [63:0] engine_coef_read_data_low;
  logic [63:0] engine_coef_read_data_high;

  ring_target u_ring_target (
    .clk                         (dsp_core_clk),
    .rst                         (dsp_rst),
    .test_enable                 (scan_en),
    .request_valid               (request_valid),
    .request_write               (request_write),
    .request_address             (request_address),
    .request_data                (request_data),
    .response_valid              (response_valid),
    .response_error              (response_error),
    .response_data               (response_data),
    .fill_done                   (fill_done),
    .engine_start                (engine_start),
    .engine_freeze               (engine_freeze),
    .capture_delay               (capture_delay),
    .capture_wait_marker         (capture_wait_marker),
    .step                        (step),
    .engine_busy                 (engine_busy),
    .engine_frozen               (engine_frozen),
    .engine_pass_b               (engine_pass_b),
    .engine_aborted              (engine_aborted),
    .engine_timeout              (engine_timeout),
    .update_done                 (update_done),
    .delay_estimate              (delay_estimate),
    .ref_request                 (ref_request),
    .ref_write                   (ref_write),
    .ref_word_index              (ref_word_index),
    .ref_write_data              (ref_write_data),
    .ref_done                    (ref_done),
    .ref_read_data               (ref_read_data),
    .engine_coef_request         (engine_coef_request),
    .engine_coef_write           (engine_coef_write),
    .engine_coef_index           (engine_coef_index),
    .engine_coef_write_data_low  (engine_coef_write_data_low),
    .engine_coef_write_mask_low  (engine_coef_write_mask_low),
    .engine_coef_write_data_high (engine_coef_write_data_high),
    .engine_coef_write_mask_high (engine_coef_write_mask_high),
    .engine_coef_done            (engine_coef_done),
    .engine_coef_read_data_low   (engine_coef_read_data_low),
    .engine_coef_read_data_high  (engine_coef_read_data_high),
    .coef_request                (coef_request),
    .coef_write                  (coef_write),
    .coef_index                  (coef_index),
    .coef_write_data_low         (coef_write_data_low),
    .coef_write_mask_low         (coef_write_mask_low),
    .coef_write_data_high        (coef_write_data_high),
    .coef_write_mask_high        (coef_write_mask_high),
    .coef_done                   (coef_done),
    .coef_read_data_low          (coef_read_data_low),
    .coef_read_data_high         (coef_read_data_high),
    .dac_clip_count              (dac_clip_count)
  );

  // UPDATE ENGINE AND CAPTURE
  logic        capture_request;
  logic        capture_sequence;
  logic [9:0]  capture_delay_held;
  logic        capture_wait_marker_held;
  logic        capture_done;
  logic        capture_done_sequence;
  logic        monitor_in_reset;
  logic        capture_read_enable;
  logic [5:0]  capture_read_address;
  logic [63:0] capture_read_data;
  logic        capture_write_enable;
  logic [5:0]  capture_write_address;
  logic [63:0] capture_write_data;
  logic [63:0] capture_write_mask;

  update_engine u_update_engine (
    .clk                         (dsp_core_clk),
    .rst                         (dsp_rst),
    .test_enable                 (scan_en),
    .engine_start                (engine_start),
    .engine_freeze               (engine_freeze),
    .capture_delay               (capture_delay),
    .capture_wait_marker         (capture_wait_marker),
    .step                        (step),
    .engine_busy                 (engine_busy),
    .engine_frozen               (engine_frozen),
    .engine_pass_b               (engine_pass_b),
    .engine_aborted              (engine_aborted),
    .engine_timeout              (engine_timeout),
    .update_done                 (update_done),
    .delay_estimate              (delay_estimate),
    .ref_request                 (ref_request),
    .ref_write                   (ref_write),
    .ref_word_index              (ref_word_index),
    .ref_write_data              (ref_write_data),
    .ref_done                    (ref_done),
    .ref_read_data               (ref_read_data),
    .engine_coef_request         (engine_coef_request),
    .engine_coef_write           (engine_coef_write),
    .engine_coef_index           (engine_coef_index),
    .engine_coef_write_data_low  (engine_coef_write_data_low),
    .engine_coef_write_mask_low  (engine_coef_write_mask_low),
    .engine_coef_write_data_high (engine_coef_write_data_high),
    .engine_coef_write_mask_high (engine_coef_write_mask_high),
    .engine_coef_done            (engine_coef_done),
    .engine_coef_read_data_low   (engine_coef_read_data_low),
    .engine_coef_read_data_high  (engine_coef_read_data_high),
    .capture_request             (capture_request),
    .capture_sequence            (capture_sequence),
    .capture_delay_held          (capture_delay_held),
    .capture_wait_marker_held    (capture_wait_marker_held),
    .capture_done                (capture_done),
    .capture_done_sequence       (capture_done_sequence),
    .monitor_in_reset            (monitor_in_reset),
    .capture_read_enable         (capture_read_enable),
    .capture_read_address        (capture_read_address),
    .capture_read_data           (capture_read_data)
  );

  capture_control u_capture_control (
    .dsp_clk                  (dsp_core_clk),
    .dsp_rst                  (dsp_rst),
    .mon_clk                  (mon_core_clk),
    .mon_rst                  (mon_rst),
    .test_enable              (scan_en),
    .capture_request          (capture_request),
    .capture_sequence         (capture_sequence),
    .capture_delay_held       (capture_delay_held),
    .capture_wait_marker_held (capture_wait_marker_held),
    .launch                   (launch),
    .capture_done             (capture_done),
    .capture_done_sequence    (capture_done_sequence),
    .monitor_in_reset         (monitor_in_reset),
    .cap_valid                (cap_valid),
    .cap_data                 (cap_data),
    .capture_write_enable     (capture_write_enable),
    .capture_write_address    (capture_write_address),
    .capture_write_data       (capture_write_data),
    .capture_write_mask       (capture_write_mask)
  );

  sram_1r1w_64x64 #(
    .SAME_CLOCK       (1'b0),
    .GATE_WRITE_CLOCK (1'b1),
    .GATE_READ_CLOCK  (1'b1)
  ) u_capture_memory (
    .write_clk     (mon_core_clk),
    .write_enable  (capture_write_enable),
    .write_address (capture_write_address),
    .write_data    (capture_write_data),
    .write_mask    (capture_write_mask),
    .read_clk      (dsp_core_clk),
    .read_enable   (capture_read_enable),
    .read_address  (capture_read_address),
    .read_data     (capture_read_data),
    .test_enable   (scan_en)
  );

endmodule

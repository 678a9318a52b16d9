`timescale 1ns/1ps

module iqpc_slice_gates_tb;

  // RING WORDS
  localparam logic [1:0] OPCODE_READ = 2'b00;
  localparam logic [1:0] OPCODE_WRITE = 2'b01;
  localparam logic [1:0] OPCODE_RESPONSE_OK = 2'b10;
  localparam logic [1:0] OPCODE_RESPONSE_ERROR = 2'b11;

  localparam logic [15:0] ERROR_NOT_READY = 16'd1;
  localparam logic [15:0] ERROR_REFUSED = 16'd2;
  localparam logic [15:0] ERROR_BUSY = 16'd3;

  localparam int RING_LATENCY = 16;
  // The node holds its reset for 15 cycles after its synchronized reset falls, so words entering
  // in the first 16 cycles after ring_rst_n rises are not executed, and one of the next four runs.
  // The first of them may leave invalid, because the synchronized reset still clears the line.
  localparam int RING_HELD_WORDS = 16;
  localparam int RING_EXECUTED_BY = 20;
  localparam int RING_NODE_RESET_CYCLES = 20;
  localparam int RING_QUIET_CYCLES = 40;

  // REGISTER MAP
  localparam logic [7:0] REGISTER_ID = 8'h00;
  localparam logic [7:0] REGISTER_CONTROL = 8'h01;
  localparam logic [7:0] REGISTER_STATUS = 8'h02;
  localparam logic [7:0] REGISTER_CAPTURE_DELAY = 8'h03;
  localparam logic [7:0] REGISTER_CAPTURE_MODE = 8'h04;
  localparam logic [7:0] REGISTER_STEP = 8'h05;
  localparam logic [7:0] REGISTER_COEF_INDEX = 8'h06;
  localparam logic [7:0] REGISTER_COEF_A_I = 8'h07;
  localparam logic [7:0] REGISTER_COEF_A_Q = 8'h08;
  localparam logic [7:0] REGISTER_COEF_B_I = 8'h09;
  localparam logic [7:0] REGISTER_COEF_B_Q = 8'h0A;
  localparam logic [7:0] REGISTER_REF_INDEX = 8'h0B;
  localparam logic [7:0] REGISTER_REF_I = 8'h0C;
  localparam logic [7:0] REGISTER_REF_Q = 8'h0D;
  localparam logic [7:0] REGISTER_DELAY_ESTIMATE = 8'h0E;
  localparam logic [7:0] REGISTER_DAC_CLIPS = 8'h0F;

  localparam logic [15:0] ID_VALUE = 16'h1C01;
  localparam logic [15:0] CONTROL_START = 16'h0001;
  localparam logic [15:0] CONTROL_FREEZE = 16'h0002;
  localparam logic [15:0] CONTROL_CLEAR_ERRORS = 16'h0004;
  localparam logic [15:0] STATUS_READY = 16'h0001;
  localparam logic [15:0] STATUS_BUSY = 16'h0002;
  localparam logic [15:0] STATUS_FROZEN = 16'h0004;
  localparam logic [15:0] STATUS_CAPTURE_ABORTED = 16'h0010;
  localparam logic [15:0] STATUS_WRITE_REFUSED = 16'h0040;
  localparam logic [15:0] STATUS_ONE_UPDATE = 16'h0100;

  // Values that no register holds after reset
  localparam logic [15:0] DIRTY_CAPTURE_DELAY = 16'h02A5;
  localparam logic [15:0] DIRTY_STEP = 16'h000B;
  localparam logic [15:0] DIRTY_COEF_INDEX = 16'h0055;
  localparam logic [15:0] DIRTY_REF_INDEX = 16'h0033;
  localparam logic [31:0] DIRTY_REFERENCE = 32'h5A3C_96E1;

  // LIMITS
  localparam int BLOCK_BEATS = 48;
  localparam int FILL_CYCLES = 64;
  localparam int RESET_CYCLES = 3;
  localparam int FILE_LIMIT = 4096;
  localparam int ERROR_PRINT_LIMIT = 20;
  localparam real CAPTURE_SETTLE_NS = 3000.0;
  localparam int ENGINE_POLLS = 1200;

  localparam int RING_ANY = 0;
  localparam int RING_PASS = 1;
  localparam int RING_RESPONSE = 2;
  localparam int RING_EITHER = 3;

  localparam int OUTCOME_OTHER = 0;
  localparam int OUTCOME_PASSED = 1;
  localparam int OUTCOME_NOT_READY = 2;
  localparam int OUTCOME_BUSY = 3;
  localparam int OUTCOME_EXECUTED = 4;
  localparam int OUTCOME_DROPPED = 5;

  // PORTS
  logic dsp_clk;
  logic dsp_rst_n;
  logic samp_valid;
  logic [39:0] samp_data;
  logic samp_ready;
  logic dac_valid;
  logic [31:0] dac_data;
  logic mon_clk;
  logic mon_rst_n;
  logic cap_valid;
  logic [63:0] cap_data;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic [5:0] slice_id;
  logic [255:0] rx_in;
  logic [255:0] rx_out;
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic [10:0] scan_in;
  logic [10:0] scan_out;

  iqpc_slice dut (
    .dsp_clk        (dsp_clk),
    .dsp_rst_n      (dsp_rst_n),
    .samp_valid     (samp_valid),
    .samp_data      (samp_data),
    .samp_ready     (samp_ready),
    .dac_valid      (dac_valid),
    .dac_data       (dac_data),
    .mon_clk        (mon_clk),
    .mon_rst_n      (mon_rst_n),
    .cap_valid      (cap_valid),
    .cap_data       (cap_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .slice_id       (slice_id),
    .rx_in          (rx_in),
    .rx_out         (rx_out),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  string test_name;
  int error_count;
  real period_scale;

  // CLOCKS
  // Offsets keep every edge of one domain clear of every edge of the others.
  task automatic start_clocks();
    dsp_clk = 1'b0;
    mon_clk = 1'b0;
    ring_clk = 1'b0;
    scan_clk = 1'b0;

    fork
      forever begin
        #(0.5 * period_scale);
        dsp_clk = ~dsp_clk;
      end

      begin
        #(0.37 * period_scale);
        forever begin
          mon_clk = ~mon_clk;
          #(0.625 * period_scale);
        end
      end

      begin
        #(3.3 * period_scale);
        forever begin
          ring_clk = ~ring_clk;
          #(5.0 * period_scale);
        end
      end

      begin
        #(7.1 * period_scale);
        forever begin
          scan_clk = ~scan_clk;
          #(5.0 * period_scale);
        end
      end
    join_none
  endtask

  // ERRORS AND WAITS
  task automatic report_error(input string message);
    error_count = error_count + 1;
    if (error_count <= ERROR_PRINT_LIMIT) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endtask

  task automatic check_equal(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) begin
      report_error($sformatf("%s is %0h, expected %0h", what, seen, expected));
    end
  endtask

  task automatic phase(input string name);
    $display("PHASE at %0.1f ns: %s", $realtime, name);
  endtask

  task automatic wait_dsp(input int cycles);
    repeat (cycles) @(negedge dsp_clk);
  endtask

  task automatic wait_mon(input int cycles);
    repeat (cycles) @(negedge mon_clk);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic wait_ns(input real nanoseconds);
    #(nanoseconds * period_scale);
  endtask

  // VECTOR FILES
  logic [39:0] workload_input [FILE_LIMIT];
  logic [31:0] workload_output [FILE_LIMIT];
  // clipped components per output beat, then per beat of the two zero blocks after the file
  logic [7:0] workload_clips [FILE_LIMIT];
  int workload_beats;
  logic [63:0] engine_capture [64];
  logic [31:0] engine_reference [128];
  logic [63:0] engine_before [128];
  logic [63:0] engine_after_b [128];
  logic [15:0] engine_step;
  logic [15:0] engine_delay_estimate;

  function automatic int read_hex_file(input string name, ref logic [63:0] values [FILE_LIMIT]);
    int handle;
    int count;
    logic [63:0] value;

    handle = $fopen(name, "r");
    if (handle == 0) begin
      return -1;
    end
    count = 0;
    while (count < FILE_LIMIT && $fscanf(handle, "%h", value) == 1) begin
      values[count] = value;
      count = count + 1;
    end
    $fclose(handle);
    return count;
  endfunction

  task automatic load_files();
    logic [63:0] values [FILE_LIMIT];
    int count;

    workload_beats = read_hex_file("tests/cases/workload_input.hex", values);
    for (int beat = 0; beat < workload_beats; beat++) begin
      workload_input[beat] = values[beat][39:0];
    end
    count = read_hex_file("tests/cases/workload_output.hex", values);
    for (int beat = 0; beat < count; beat++) begin
      workload_output[beat] = values[beat][31:0];
    end
    if (workload_beats <= 0 || workload_beats % BLOCK_BEATS != 0 || count != workload_beats) begin
      report_error($sformatf("workload files hold %0d input and %0d output beats", workload_beats, count));
    end
    count = read_hex_file("tests/cases/workload_clips.hex", values);
    for (int beat = 0; beat < count; beat++) begin
      workload_clips[beat] = values[beat][7:0];
    end
    if (count != workload_beats + 2 * BLOCK_BEATS) begin
      report_error($sformatf("workload_clips.hex holds %0d beats", count));
    end

    count = read_hex_file("tests/cases/engine_offset0_capture.hex", values);
    for (int beat = 0; beat < 64; beat++) begin
      engine_capture[beat] = values[beat];
    end
    if (count != 64) begin
      report_error($sformatf("engine_offset0_capture.hex holds %0d beats", count));
    end
    count = read_hex_file("tests/cases/engine_offset0_reference.hex", values);
    for (int bin = 0; bin < 128; bin++) begin
      engine_reference[bin] = values[bin][31:0];
    end
    if (count != 128) begin
      report_error($sformatf("engine_offset0_reference.hex holds %0d bins", count));
    end
    count = read_hex_file("tests/cases/engine_offset0_before.hex", values);
    for (int bin = 0; bin < 128; bin++) begin
      engine_before[bin] = values[bin];
    end
    if (count != 128) begin
      report_error($sformatf("engine_offset0_before.hex holds %0d bins", count));
    end
    count = read_hex_file("tests/cases/engine_offset0_after_b.hex", values);
    for (int bin = 0; bin < 128; bin++) begin
      engine_after_b[bin] = values[bin];
    end
    if (count != 128) begin
      report_error($sformatf("engine_offset0_after_b.hex holds %0d bins", count));
    end
    count = read_hex_file("tests/cases/engine_offset0_registers.hex", values);
    engine_step = values[0][15:0];
    engine_delay_estimate = values[1][15:0];
    if (count != 2) begin
      report_error($sformatf("engine_offset0_registers.hex holds %0d values", count));
    end
  endtask

  // STREAM PLAYER AND DAC CHECKER
  // The stream is a head of the workload file followed by zero blocks. Output beat j belongs to
  // block j / 48, which depends only on that block's own 128 samples, so the file's output holds
  // for a head of whole blocks. The first zero block still carries the file's last samples.
  int file_beats;
  int input_length;
  bit zero_feed;
  bit player_on;
  int in_count;
  int out_count;
  bit transfer_next;
  bit output_check;
  bit dac_run_check;
  int dac_run;
  int dsp_cycle;
  int dsp_reset_cycles;
  int dsp_release_cycles;
  int clips_expected;
  bit clips_unknown;
  int clips_read_sum;
  logic [255:0] rx_history [2];
  int rx_fill;

  function automatic bit output_known(input int beat);
    return beat < file_beats || beat >= file_beats + BLOCK_BEATS;
  endfunction

  function automatic logic [31:0] output_expected(input int beat);
    return (beat < file_beats) ? workload_output[beat] : 32'd0;
  endfunction

  // -1 where the model gives no count
  function automatic int output_clips(input int beat);
    if (beat < file_beats || (file_beats == workload_beats && beat < workload_beats + 2 * BLOCK_BEATS)) begin
      return int'(workload_clips[beat]);
    end
    return (beat < file_beats + BLOCK_BEATS) ? -1 : 0;
  endfunction

  function automatic int output_length();
    return (input_length / BLOCK_BEATS) * BLOCK_BEATS;
  endfunction

  function automatic void stream_start(input int beats_from_file);
    file_beats = beats_from_file;
    input_length = beats_from_file;
    in_count = 0;
    out_count = 0;
    transfer_next = 1'b0;
    dac_run = 0;
    clips_expected = 0;
    clips_unknown = 1'b0;
    clips_read_sum = 0;
  endfunction

  always @(negedge dsp_clk) begin
    int clips;

    dsp_cycle = dsp_cycle + 1;
    if (dsp_rst_n === 1'b0) begin
      dsp_reset_cycles = dsp_reset_cycles + 1;
      dsp_release_cycles = 0;
    end
    else begin
      dsp_reset_cycles = 0;
      dsp_release_cycles = dsp_release_cycles + 1;
    end

    // RESET AND FILL
    if (output_check && dsp_reset_cycles >= RESET_CYCLES && (samp_ready !== 1'b0 || dac_valid !== 1'b0)) begin
      report_error($sformatf("samp_ready %b, dac_valid %b while dsp_rst_n is low", samp_ready, dac_valid));
    end
    if (output_check && dsp_release_cycles >= 1 && dsp_release_cycles <= FILL_CYCLES && samp_ready !== 1'b0) begin
      report_error($sformatf("samp_ready is high %0d cycles after dsp_rst_n rose", dsp_release_cycles));
    end

    // DAC BEATS
    if (output_check) begin
      if (dac_valid === 1'b1) begin
        dac_run = dac_run + 1;
        if (out_count >= output_length()) begin
          report_error($sformatf("DAC beat %0d has no input block behind it (data %08h)", out_count, dac_data));
        end
        else begin
          if (output_known(out_count) && dac_data !== output_expected(out_count)) begin
            report_error($sformatf("DAC beat %0d is %08h, expected %08h", out_count, dac_data,
                                   output_expected(out_count)));
          end
          clips = output_clips(out_count);
          if (clips < 0) begin
            clips_unknown = 1'b1;
          end
          else begin
            clips_expected = clips_expected + clips;
          end
        end
        out_count = out_count + 1;
      end
      else if (dac_valid === 1'b0) begin
        if (dac_run_check && dac_run != 0 && dac_run != BLOCK_BEATS) begin
          report_error($sformatf("DAC burst of %0d beats, a block is %0d consecutive beats", dac_run, BLOCK_BEATS));
        end
        dac_run = 0;
      end
      else begin
        report_error("dac_valid is unknown");
      end
    end

    // INPUT BEATS
    if (transfer_next) begin
      in_count = in_count + 1;
    end
    if (zero_feed && input_length - in_count < 2 * BLOCK_BEATS) begin
      input_length = input_length + BLOCK_BEATS;
    end
    if (player_on && in_count < input_length) begin
      samp_valid = 1'b1;
      samp_data = (in_count < file_beats) ? workload_input[in_count] : 40'd0;
    end
    else begin
      samp_valid = 1'b0;
      samp_data = 40'({$urandom, $urandom});
    end
    transfer_next = samp_valid && (samp_ready === 1'b1);

    // RECEIVE PASS-THROUGH
    if (rx_fill >= 2 && rx_out !== rx_history[1]) begin
      report_error("rx_out differs from rx_in two cycles earlier");
    end
    rx_history[1] = rx_history[0];
    rx_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    rx_history[0] = rx_in;
    if (rx_fill < 2) begin
      rx_fill = rx_fill + 1;
    end
  end

  task automatic wait_stream_done(input int limit_cycles);
    int waited;

    waited = 0;
    while ((in_count < input_length || out_count < output_length()) && waited < limit_cycles) begin
      @(negedge dsp_clk);
      waited = waited + 1;
    end
    if (in_count < input_length || out_count != output_length()) begin
      report_error($sformatf("stream stalled with %0d of %0d beats in and %0d of %0d out", in_count, input_length,
                             out_count, output_length()));
    end

    // nothing more may come out
    wait_dsp(300);
  endtask

  // RING DRIVER AND CHECKER
  // A word driven at one negedge enters at the next posedge and leaves 16 cycles later. Requests
  // of this slice are queued by tasks, and the other slots carry background words that must pass
  // unchanged. While ring_loop is set, each word that leaves enters again in the next cycle.
  int ring_cycle;
  logic [32:0] ring_sent_word [32];
  int ring_sent_cycle [32];
  int ring_expect_kind [32];
  int ring_expect_tag [32];
  logic [32:0] ring_result_word [256];
  bit ring_result_ready [256];
  int ring_entry_cycle [256];
  int ring_next_tag;
  logic [32:0] ring_queue_word [$];
  int ring_queue_kind [$];
  int ring_queue_tag [$];
  bit ring_check;
  bit ring_background;
  bit ring_loop;
  int ring_release_cycles;
  int ring_reset_last_cycle;

  function automatic logic [32:0] ring_background_word();
    logic [31:0] word;
    logic valid;

    word = $urandom;
    valid = ring_background && ($urandom % 2 == 0);

    // requests go to other slices, responses may carry this slice's number
    if (valid && word[31] == 1'b0 && word[29:24] == slice_id) begin
      word[29:24] = slice_id ^ (6'd1 << ($urandom % 6));
    end
    else if (word[31] == 1'b1 && ($urandom % 2 == 0)) begin
      word[29:24] = slice_id;
    end
    return {valid, word};
  endfunction

  always @(negedge ring_clk) begin
    int slot;
    int kind;
    logic [32:0] seen;
    logic [32:0] sent;
    logic [32:0] word;
    bit dropped;

    if (ring_rst_n === 1'b0) begin
      ring_release_cycles = 0;
    end
    else begin
      ring_release_cycles = ring_release_cycles + 1;
    end

    // The node's own reset follows the pin through its synchronizer, up to three cycles late.
    if (ring_rst_n !== 1'b1 || ring_release_cycles <= 3) begin
      ring_reset_last_cycle = ring_cycle;
    end

    // WORD LEAVING NOW
    slot = ring_cycle % 32;
    kind = ring_expect_kind[slot];
    sent = ring_sent_word[slot];
    seen = {ring_out_valid, ring_out_data};
    ring_expect_kind[slot] = RING_ANY;

    // a word that was in the node while its reset acted may leave invalid
    dropped = ring_reset_last_cycle >= ring_sent_cycle[slot] && seen[32] === 1'b0;

    if (ring_check && kind == RING_PASS && !dropped && seen !== sent) begin
      report_error($sformatf("ring word %0d:%08h left as %0d:%08h", sent[32], sent[31:0], seen[32], seen[31:0]));
    end
    if (ring_check && kind == RING_RESPONSE && (seen[32] !== 1'b1 || seen[31] !== 1'b1 || seen[29:16] !== sent[29:16]))
    begin
      report_error($sformatf("request %08h left as %0d:%08h, not as its response", sent[31:0], seen[32], seen[31:0]));
    end
    if (kind != RING_ANY && ring_expect_tag[slot] >= 0) begin
      ring_result_word[ring_expect_tag[slot]] = seen;
      ring_result_ready[ring_expect_tag[slot]] = 1'b1;
    end

    // WORD ENTERING NEXT
    slot = (ring_cycle + RING_LATENCY) % 32;
    if (ring_loop) begin
      word = seen;
      ring_expect_kind[slot] = RING_ANY;
      ring_expect_tag[slot] = -1;
    end
    else if (ring_queue_word.size() > 0) begin
      word = ring_queue_word.pop_front();
      ring_expect_kind[slot] = ring_queue_kind.pop_front();
      ring_expect_tag[slot] = ring_queue_tag.pop_front();
      ring_entry_cycle[ring_expect_tag[slot]] = ring_cycle;
    end
    else begin
      word = ring_background_word();
      ring_expect_kind[slot] = RING_PASS;
      ring_expect_tag[slot] = -1;
    end
    ring_sent_word[slot] = word;
    ring_sent_cycle[slot] = ring_cycle;
    ring_in_valid = word[32];
    ring_in_data = word[31:0];
    ring_cycle = ring_cycle + 1;
  end

  function automatic logic [32:0] ring_request_word(input bit write, input logic [7:0] address,
                                                   input logic [15:0] data);
    return {1'b1, write ? OPCODE_WRITE : OPCODE_READ, slice_id, address, data};
  endfunction

  // queue a word without waiting; words queued together enter in consecutive cycles
  task automatic ring_post(input logic [32:0] word, input int kind, output int tag);
    tag = ring_next_tag;
    ring_next_tag = (ring_next_tag + 1) % 256;
    ring_result_ready[tag] = 1'b0;
    ring_queue_word.push_back(word);
    ring_queue_kind.push_back(kind);
    ring_queue_tag.push_back(tag);
  endtask

  task automatic ring_wait_result(input int tag, output logic [32:0] seen);
    while (!ring_result_ready[tag]) begin
      @(negedge ring_clk);
    end
    seen = ring_result_word[tag];
  endtask

  task automatic ring_transfer(input logic [32:0] word, input int kind, output logic [32:0] seen);
    int tag;

    ring_post(word, kind, tag);
    ring_wait_result(tag, seen);

    // one idle slot before the next request
    @(negedge ring_clk);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    logic [32:0] seen;

    ring_transfer(ring_request_word(1'b0, address, 16'd0), RING_RESPONSE, seen);
    value = seen[15:0];
    if (seen[31:30] !== OPCODE_RESPONSE_OK) begin
      report_error($sformatf("read of register %02h answered %08h", address, seen[31:0]));
    end
  endtask

  task automatic ring_read_expect(input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] value;

    ring_read(address, value);
    if (value !== expected) begin
      report_error($sformatf("register %02h reads %04h, expected %04h", address, value, expected));
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    logic [32:0] seen;

    ring_transfer(ring_request_word(1'b1, address, data), RING_RESPONSE, seen);
    if (seen[31:0] !== {OPCODE_RESPONSE_OK, slice_id, address, data}) begin
      report_error($sformatf("write of %04h to register %02h answered %08h", data, address, seen[31:0]));
    end
  endtask

  task automatic ring_expect_error(input bit write, input logic [7:0] address, input logic [15:0] code);
    logic [32:0] seen;

    ring_transfer(ring_request_word(write, address, 16'h1234), RING_RESPONSE, seen);
    if (seen[31:30] !== OPCODE_RESPONSE_ERROR || seen[15:0] !== code) begin
      report_error($sformatf("access to register %02h answered %08h, expected error %0d", address, seen[31:0], code));
    end
  endtask

  function automatic int ring_outcome(input logic [32:0] word, input logic [32:0] seen);
    if (seen === word) begin
      return OUTCOME_PASSED;
    end
    if (seen === {1'b0, word[31:0]}) begin
      return OUTCOME_DROPPED;
    end
    if (seen[32] !== 1'b1 || seen[29:16] !== word[29:16]) begin
      return OUTCOME_OTHER;
    end
    if (seen[31:30] === OPCODE_RESPONSE_ERROR && seen[15:0] === ERROR_NOT_READY) begin
      return OUTCOME_NOT_READY;
    end
    if (seen[31:30] === OPCODE_RESPONSE_ERROR && seen[15:0] === ERROR_BUSY) begin
      return OUTCOME_BUSY;
    end
    if (seen[31:30] === OPCODE_RESPONSE_OK) begin
      return OUTCOME_EXECUTED;
    end
    return OUTCOME_OTHER;
  endfunction

  // Requests that entered in consecutive cycles, word 0 in the first cycle after a reset ended.
  // Until the first executed one, each must end as 'refused' or 'also', or leave invalid if it
  // entered while the node's reset acted. That one must come at index 'earliest' to 'latest' and
  // return 'value', and every executed request holds off the next 15 as BUSY.
  logic [32:0] run_word [32];
  int run_tag [32];

  task automatic check_request_run(input string what, input int count, input int refused, input int also,
                                   input int earliest, input int latest, input logic [15:0] value);
    logic [32:0] seen;
    int outcome;
    int executed;

    executed = -1;
    for (int index = 0; index < count; index++) begin
      ring_wait_result(run_tag[index], seen);
      outcome = ring_outcome(run_word[index], seen);
      if (executed < 0 && (outcome == refused || outcome == also)) begin
        continue;
      end
      if (executed < 0 && outcome == OUTCOME_DROPPED && ring_entry_cycle[run_tag[index]] <= ring_reset_last_cycle) begin
        continue;
      end
      if (outcome == OUTCOME_EXECUTED && (executed < 0 || index - executed >= RING_LATENCY)) begin
        if (executed < 0 && (index < earliest || index > latest)) begin
          report_error($sformatf("%s: the first request executed entered %0d cycles after the reset ended", what,
                                 index + 1));
        end
        if (seen[15:0] !== value) begin
          report_error($sformatf("%s: request %0d answered %08h, expected data %04h", what, index, seen[31:0],
                                 value));
        end
        if (executed < 0) begin
          $display("%s: the first request executed entered %0d cycles after the reset ended", what, index + 1);
        end
        executed = index;
      end
      else if (executed >= 0 && index - executed < RING_LATENCY && outcome == OUTCOME_BUSY) begin
        continue;
      end
      else begin
        report_error($sformatf("%s: request %0d (%08h) left as %0d:%08h", what, index, run_word[index][31:0],
                               seen[32], seen[31:0]));
      end
    end
    if (executed < 0) begin
      report_error($sformatf("%s: none of %0d requests was executed", what, count));
    end
  endtask

  // REGISTERS, COEFFICIENTS AND REFERENCE
  function automatic logic [63:0] identity_coefficient(input int bin);
    logic [15:0] real_part;
    logic [15:0] imaginary_part;

    // A[k] = W128^(16k), B = 0
    case (bin % 8)
      0: begin real_part = 16'sd16384; imaginary_part = 16'sd0; end
      1: begin real_part = 16'sd11585; imaginary_part = -16'sd11585; end
      2: begin real_part = 16'sd0; imaginary_part = -16'sd16384; end
      3: begin real_part = -16'sd11585; imaginary_part = -16'sd11585; end
      4: begin real_part = -16'sd16384; imaginary_part = 16'sd0; end
      5: begin real_part = -16'sd11585; imaginary_part = 16'sd11585; end
      6: begin real_part = 16'sd0; imaginary_part = 16'sd16384; end
      default: begin real_part = 16'sd11585; imaginary_part = 16'sd11585; end
    endcase
    return {16'd0, 16'd0, imaginary_part, real_part};
  endfunction

  task automatic coefficient_write(input int bin, input logic [63:0] word);
    ring_write(REGISTER_COEF_INDEX, 16'(bin));
    for (int position = 0; position < 4; position++) begin
      ring_write(REGISTER_COEF_A_I + 8'(position), word[16 * position +: 16]);
    end
  endtask

  task automatic coefficient_expect(input string what, input int bin, input logic [63:0] expected);
    logic [63:0] word;
    logic [15:0] field;

    ring_write(REGISTER_COEF_INDEX, 16'(bin));
    for (int position = 0; position < 4; position++) begin
      ring_read(REGISTER_COEF_A_I + 8'(position), field);
      word[16 * position +: 16] = field;
    end
    if (word !== expected) begin
      report_error($sformatf("%s: coefficient of bin %0d reads %016h, expected %016h", what, bin, word, expected));
    end
  endtask

  // leaves COEF_INDEX at its dirty value
  task automatic identity_expect(input string what, input int bin_list [$]);
    foreach (bin_list[index]) begin
      coefficient_expect(what, bin_list[index], identity_coefficient(bin_list[index]));
    end
    ring_write(REGISTER_COEF_INDEX, DIRTY_COEF_INDEX);
  endtask

  task automatic reference_write(input int bin, input logic [31:0] value);
    ring_write(REGISTER_REF_INDEX, 16'(bin));
    ring_write(REGISTER_REF_I, value[15:0]);
    ring_write(REGISTER_REF_Q, value[31:16]);
  endtask

  task automatic reference_expect(input int bin, input logic [31:0] expected);
    logic [15:0] real_part;
    logic [15:0] imaginary_part;

    ring_write(REGISTER_REF_INDEX, 16'(bin));
    ring_read(REGISTER_REF_I, real_part);
    ring_read(REGISTER_REF_Q, imaginary_part);
    if ({imaginary_part, real_part} !== expected) begin
      report_error($sformatf("reference bin %0d reads %08h, expected %08h", bin, {imaginary_part, real_part},
                             expected));
    end
  endtask

  task automatic status_wait(input logic [15:0] mask, input logic [15:0] expected, input int polls,
                             output logic [15:0] status);
    int count;

    count = 0;
    ring_read(REGISTER_STATUS, status);
    while ((status & mask) !== expected && count < polls) begin
      ring_read(REGISTER_STATUS, status);
      count = count + 1;
    end
    if ((status & mask) !== expected) begin
      report_error($sformatf("STATUS stays %04h, waiting for %04h under mask %04h", status, expected, mask));
    end
  endtask

  task automatic clips_read(input string what, output logic [15:0] value);
    ring_read(REGISTER_DAC_CLIPS, value);
    clips_read_sum = clips_read_sum + int'(value);
  endtask

  // With the traffic stopped, the reads since the last dsp_clk reset add up to the model's clips.
  task automatic clips_expect_total(input string what);
    logic [15:0] value;

    clips_read(what, value);
    if (clips_unknown) begin
      report_error($sformatf("%s: the model has no clip count for some beats", what));
    end
    else if (clips_read_sum != clips_expected) begin
      report_error($sformatf("%s: reads of DAC_CLIPS add up to %0d, the model gives %0d", what, clips_read_sum,
                             clips_expected));
    end
    $display("%s: %0d clips", what, clips_expected);
  endtask

  // Writes a value other than its reset value to every writable register, a reference bin and two
  // coefficient words, and leaves FREEZE set when asked.
  task automatic registers_dirty(input bit freeze);
    ring_write(REGISTER_CAPTURE_DELAY, DIRTY_CAPTURE_DELAY);
    ring_write(REGISTER_CAPTURE_MODE, 16'd0);
    ring_write(REGISTER_STEP, DIRTY_STEP);
    reference_write(1, DIRTY_REFERENCE);
    ring_write(REGISTER_REF_INDEX, DIRTY_REF_INDEX);
    ring_write(REGISTER_COEF_INDEX, DIRTY_COEF_INDEX);
    if (freeze) begin
      ring_write(REGISTER_CONTROL, CONTROL_FREEZE);
    end
  endtask

  // After a reset of another domain every register keeps what registers_dirty wrote.
  task automatic registers_expect_dirty(input logic [15:0] status);
    ring_read_expect(REGISTER_ID, ID_VALUE);
    ring_read_expect(REGISTER_STATUS, status);
    ring_read_expect(REGISTER_CONTROL, (status & STATUS_FROZEN) != 0 ? CONTROL_FREEZE : 16'd0);
    ring_read_expect(REGISTER_CAPTURE_DELAY, DIRTY_CAPTURE_DELAY);
    ring_read_expect(REGISTER_CAPTURE_MODE, 16'd0);
    ring_read_expect(REGISTER_STEP, DIRTY_STEP);
    ring_read_expect(REGISTER_COEF_INDEX, DIRTY_COEF_INDEX);
    ring_read_expect(REGISTER_REF_INDEX, DIRTY_REF_INDEX);
    reference_expect(1, DIRTY_REFERENCE);
    ring_write(REGISTER_REF_INDEX, DIRTY_REF_INDEX);
  endtask

  // CAPTURE DRIVER
  logic [63:0] capture_queue [$];
  bit capture_garbage;
  bit capture_flood;

  always @(negedge mon_clk) begin
    if (capture_queue.size() > 0) begin
      cap_valid = 1'b1;
      cap_data = capture_queue.pop_front();
    end
    else if (capture_flood) begin
      cap_valid = 1'b1;
      cap_data = {$urandom, $urandom};
    end
    else if (capture_garbage) begin
      cap_valid = ($urandom % 4 != 0);
      cap_data = {$urandom, $urandom};
    end
    else begin
      cap_valid = 1'b0;
      cap_data = {$urandom, $urandom};
    end
  end

  task automatic capture_wait_sent();
    while (capture_queue.size() > 0) begin
      @(negedge mon_clk);
    end
    @(negedge mon_clk);
  endtask

  // ENGINE
  real start_time;

  task automatic engine_start();
    ring_write(REGISTER_CONTROL, CONTROL_START);
    start_time = $realtime;
  endtask

  task automatic wait_after_start(input real nanoseconds);
    if ($realtime < start_time + nanoseconds * period_scale) begin
      #(start_time + nanoseconds * period_scale - $realtime);
    end
  endtask

  task automatic engine_load_reference();
    for (int bin = 0; bin < 128; bin++) begin
      reference_write(bin, engine_reference[bin]);
    end
  endtask

  // An update whose capture gets the given number of random beats and then none.
  task automatic capture_beats(input int beats, input logic [15:0] delay);
    ring_write(REGISTER_CAPTURE_DELAY, delay);
    engine_start();
    wait_after_start(CAPTURE_SETTLE_NS + 1.25 * real'(delay));
    for (int beat = 0; beat < beats; beat++) begin
      capture_queue.push_back({$urandom, $urandom});
    end
    capture_wait_sent();
    wait_mon(200);
  endtask

  // The same, abandoned by FREEZE. After 64 beats capture control is idle with state that is not
  // its reset state, after fewer it still waits for beats.
  task automatic capture_abandoned(input int beats, input logic [15:0] delay);
    logic [15:0] status;

    capture_beats(beats, delay);
    ring_write(REGISTER_CONTROL, CONTROL_FREEZE);
    status_wait(STATUS_BUSY | STATUS_FROZEN, STATUS_FROZEN, 10, status);
    check_equal($sformatf("STATUS after an update abandoned with %0d capture beats", beats), 64'(status),
                64'(STATUS_READY | STATUS_FROZEN));
    ring_write(REGISTER_CONTROL, 16'd0);
    ring_read_expect(REGISTER_STATUS, STATUS_READY);
  endtask

  // The offset0 case from the model, started from identity coefficients, to its end.
  task automatic engine_offset0_update(input string what, input logic [15:0] status_expected);
    logic [15:0] status;

    ring_write(REGISTER_STEP, engine_step);
    ring_write(REGISTER_CAPTURE_MODE, 16'd0);
    ring_write(REGISTER_CAPTURE_DELAY, 16'd0);
    engine_start();
    wait_after_start(CAPTURE_SETTLE_NS);
    for (int beat = 0; beat < 64; beat++) begin
      capture_queue.push_back(engine_capture[beat]);
    end
    capture_wait_sent();
    status_wait(STATUS_BUSY, 16'd0, ENGINE_POLLS, status);
    check_equal($sformatf("STATUS after %s", what), 64'(status), 64'(status_expected));
    ring_read_expect(REGISTER_DELAY_ESTIMATE, engine_delay_estimate);
  endtask

  // RESET PULSES
  // Each pin is held low for exactly three cycles of its clock, the specification's minimum, and
  // released just after a falling edge.
  task automatic mon_reset_pulse();
    @(negedge mon_clk);
    wait_ns(0.2);
    mon_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge mon_clk);
    wait_ns(0.2);
    mon_rst_n = 1'b1;
  endtask

  task automatic dsp_reset_pulse();
    @(negedge dsp_clk);
    wait_ns(0.2);
    dac_run_check = 1'b0;
    dsp_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge dsp_clk);
    wait_ns(0.2);
    dsp_rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    while (samp_ready !== 1'b1 && dsp_release_cycles < 400) begin
      @(negedge dsp_clk);
    end
    if (samp_ready !== 1'b1) begin
      report_error("samp_ready still low 400 cycles after the dsp_clk reset");
    end

    // the ring node learns of the end of the fill through a synchronizer
    wait_ring(5);
    dac_run_check = 1'b1;
  endtask

  task automatic ring_reset_pulse();
    @(negedge ring_clk);
    wait_ns(0.7);
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge ring_clk);
    wait_ns(0.7);
    ring_rst_n = 1'b1;
  endtask

  // BRING-UP
  task automatic bring_up();
    // resets are held from time zero until every domain has clocked its synchronizer
    wait_ns(52.7);
    ring_rst_n = 1'b1;
    wait_ns(3.1);
    mon_rst_n = 1'b1;
    wait_ns(4.3);
    dsp_rst_n = 1'b1;
    wait_ready();
    output_check = 1'b1;
    ring_check = 1'b1;
    while (ring_release_cycles < RING_NODE_RESET_CYCLES) begin
      @(negedge ring_clk);
    end
  endtask

  // Every register read over the ring after a dsp_clk reset, with COEF_INDEX at 0. The reference
  // memory has no reset and keeps its bins.
  task automatic reset_values_expect();
    ring_read_expect(REGISTER_ID, ID_VALUE);
    ring_read_expect(REGISTER_CONTROL, 16'h0000);
    ring_read_expect(REGISTER_STATUS, STATUS_READY);
    ring_read_expect(REGISTER_CAPTURE_DELAY, 16'h0000);
    ring_read_expect(REGISTER_CAPTURE_MODE, 16'h0001);
    ring_read_expect(REGISTER_STEP, 16'h0004);
    ring_read_expect(REGISTER_COEF_INDEX, 16'h0000);
    ring_read_expect(REGISTER_COEF_A_I, identity_coefficient(0)[15:0]);
    ring_read_expect(REGISTER_COEF_A_Q, identity_coefficient(0)[31:16]);
    ring_read_expect(REGISTER_COEF_B_I, 16'h0000);
    ring_read_expect(REGISTER_COEF_B_Q, 16'h0000);
    ring_read_expect(REGISTER_REF_INDEX, 16'h0000);
    ring_read_expect(REGISTER_DELAY_ESTIMATE, 16'h0000);
    ring_read_expect(REGISTER_REF_I, engine_reference[0][15:0]);
    ring_read_expect(REGISTER_REF_Q, engine_reference[0][31:16]);
    reference_expect(1, DIRTY_REFERENCE);
  endtask

  // TEST: DSP_RESET
  // Traffic, an update of the model's offset0 case, DAC clips and register writes leave the dsp_clk
  // domain away from its reset state. Once the slice has been idle, dsp_rst_n alone is low for three
  // cycles between two ring clock edges, so requests enter from the first ring cycle after it ends,
  // and the input offers a beat from the first dsp_clk cycle after it ends. FREEZE would open the
  // engine's gate as the reset clears it, so it is set only for a second reset.
  task automatic test_dsp_reset();
    logic [15:0] status;
    int bin_list [$];

    capture_garbage = 1'b1;
    bring_up();

    // TRAFFIC
    // ten whole blocks with 454 clips in the model, and 20 beats of a block that never starts
    phase("traffic");
    stream_start(10 * BLOCK_BEATS + 20);
    player_on = 1'b1;
    wait_stream_done(4000);
    check_equal("beats out before the reset", 64'(out_count), 64'(10 * BLOCK_BEATS));
    player_on = 1'b0;

    // UPDATE
    phase("update");
    capture_garbage = 1'b0;
    engine_load_reference();
    ring_write(REGISTER_STEP, engine_step);
    ring_write(REGISTER_CAPTURE_MODE, 16'd0);
    ring_write(REGISTER_CAPTURE_DELAY, 16'd0);
    engine_start();
    ring_expect_error(1'b1, REGISTER_REF_I, ERROR_REFUSED);
    wait_after_start(CAPTURE_SETTLE_NS);
    for (int beat = 0; beat < 64; beat++) begin
      capture_queue.push_back(engine_capture[beat]);
    end
    capture_wait_sent();
    capture_garbage = 1'b1;
    status_wait(STATUS_BUSY, 16'd0, ENGINE_POLLS, status);
    check_equal("STATUS after the update", 64'(status), 64'(STATUS_READY | STATUS_WRITE_REFUSED | STATUS_ONE_UPDATE));
    ring_read_expect(REGISTER_DELAY_ESTIMATE, engine_delay_estimate);
    coefficient_expect("after the update", 5, engine_after_b[5]);

    // REGISTERS
    phase("register writes");
    coefficient_write(64, 64'h0123_4567_89AB_CDEF);
    registers_dirty(1'b0);
    registers_expect_dirty(STATUS_READY | STATUS_WRITE_REFUSED | STATUS_ONE_UPDATE);

    // RESET WITH THE ENGINE IDLE
    // Reads of DAC_CLIPS enter in 24 consecutive ring cycles, the first just after the reset ends.
    phase("dsp_clk reset alone, engine idle");
    wait_ring(30);
    @(negedge ring_clk);
    wait_ns(0.01);
    for (int index = 0; index < 24; index++) begin
      run_word[index] = ring_request_word(1'b0, REGISTER_DAC_CLIPS, 16'd0);
      ring_post(run_word[index], RING_EITHER, run_tag[index]);
    end
    @(negedge ring_clk);
    @(negedge dsp_clk);
    wait_ns(0.2);
    dac_run_check = 1'b0;
    dsp_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge dsp_clk);
    wait_ns(0.2);
    stream_start(8 * BLOCK_BEATS);
    player_on = 1'b1;
    dsp_rst_n = 1'b1;

    // Word 0 enters while the fill runs and must see NOT_READY. Later words also meet the access
    // that word 0 opened, and the specification gives no order of BUSY and NOT_READY for that case.
    check_request_run("DAC_CLIPS reads from the first ring cycle after the reset", 24, OUTCOME_NOT_READY,
                      OUTCOME_BUSY, 1, 20, 16'd0);
    if (ring_outcome(run_word[0], ring_result_word[run_tag[0]]) != OUTCOME_NOT_READY) begin
      report_error("a read entering in the first ring cycle after the reset was not answered NOT_READY");
    end
    @(negedge ring_clk);
    dac_run_check = 1'b1;

    phase("reset values");
    reset_values_expect();

    // every word was rewritten by the identity fill, and the blocks below use all of them
    bin_list = '{5, 123, 64, 127, 1 + int'($urandom % 126)};
    identity_expect("after the dsp_clk reset", bin_list);

    // the first block after the reset uses zeros for its overlap, and no beat from before it comes out
    phase("traffic after the reset");
    wait_stream_done(4000);
    clips_expect_total("eight blocks after the dsp_clk reset");
    player_on = 1'b0;

    // RESET WITH THE ENGINE FROZEN
    phase("dsp_clk reset alone, engine frozen");
    coefficient_write(5, 64'hFEDC_BA98_7654_3210);
    registers_dirty(1'b1);
    registers_expect_dirty(STATUS_READY | STATUS_FROZEN);
    wait_ring(30);
    dsp_reset_pulse();
    stream_start(0);
    wait_ready();
    reset_values_expect();
    bin_list = '{5, 123};
    identity_expect("after a second dsp_clk reset", bin_list);
    clips_expect_total("no traffic after a second dsp_clk reset");
  endtask

  // TEST: MON_RESET
  // Captures leave capture control away from its reset state, the monitor goes idle, and then
  // mon_rst_n alone is low for three cycles while blocks flow, with monitor beats offered from
  // reset entry to 16 cycles after it. First with the engine idle, then with an update waiting for
  // its capture.
  task automatic test_mon_reset();
    logic [15:0] status;
    int bin_list [$];

    capture_garbage = 1'b1;
    bring_up();

    // CAPTURES
    phase("captures");
    capture_garbage = 1'b0;
    ring_write(REGISTER_CAPTURE_MODE, 16'd0);
    capture_abandoned(37, 16'd0);
    capture_abandoned(64, 16'd3);
    registers_dirty(1'b0);

    // MON RESET WITH THE ENGINE IDLE
    // A ring read is in flight across the reset.
    phase("mon_clk reset alone, engine idle");
    stream_start(workload_beats);
    zero_feed = 1'b1;
    player_on = 1'b1;
    wait_dsp(600);
    fork
      ring_read_expect(REGISTER_STEP, DIRTY_STEP);
    join_none
    wait_ring(4);
    capture_flood = 1'b1;
    mon_reset_pulse();
    wait_mon(16);
    capture_flood = 1'b0;
    wait_ring(20);

    // no update ran, so nothing is aborted, and the other domains keep their state
    registers_expect_dirty(STATUS_READY);
    bin_list = '{0, 5, 64, 123};
    identity_expect("after a mon_clk reset", bin_list);

    // MON RESET WHILE AN UPDATE WAITS
    phase("mon_clk reset alone, update waiting for its capture");
    ring_write(REGISTER_CAPTURE_DELAY, 16'd0);
    engine_start();
    wait_after_start(CAPTURE_SETTLE_NS);
    ring_read_expect(REGISTER_STATUS, STATUS_READY | STATUS_BUSY);
    capture_flood = 1'b1;
    mon_reset_pulse();
    wait_mon(16);
    capture_flood = 1'b0;
    status_wait(STATUS_BUSY, 16'd0, 10, status);
    check_equal("STATUS after a mon_clk reset during an update", 64'(status), 64'(STATUS_READY | STATUS_CAPTURE_ABORTED));
    ring_write(REGISTER_CONTROL, CONTROL_CLEAR_ERRORS);
    ring_read_expect(REGISTER_STATUS, STATUS_READY);
    ring_write(REGISTER_CAPTURE_DELAY, DIRTY_CAPTURE_DELAY);
    registers_expect_dirty(STATUS_READY);
    identity_expect("after an aborted update", bin_list);

    // the count of DAC clips is not touched
    phase("traffic end");
    zero_feed = 1'b0;
    wait_stream_done(8000);
    clips_expect_total("workload across two mon_clk resets");
  endtask

  // TEST: RING_RESET
  // Register writes and executed requests leave the node away from its reset state, the last one a
  // DAC_CLIPS read while clipped blocks flow. The ring then carries no valid word for 40 cycles and
  // ring_rst_n alone is low for three cycles. A write enters in the last cycle in reset and another
  // in the first cycle after it, followed by reads in every cycle. A replayed read of DAC_CLIPS
  // would restart the count and break the total at the end.
  task automatic test_ring_reset();
    logic [15:0] value;
    logic [32:0] word;
    logic [32:0] seen;
    int tag;
    int bin_list [$];

    capture_garbage = 1'b1;
    bring_up();

    phase("register writes");
    registers_dirty(1'b1);
    stream_start(workload_beats);
    zero_feed = 1'b1;
    player_on = 1'b1;
    while (out_count < 9 * BLOCK_BEATS) begin
      wait_dsp(10);
    end
    clips_read("read before the ring reset", value);

    // RESET
    phase("ring_clk reset alone");
    ring_background = 1'b0;
    wait_ring(40);
    ring_background = 1'b1;
    @(negedge ring_clk);
    wait_ns(0.7);
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    wait_ns(0.7);
    word = ring_request_word(1'b1, REGISTER_STEP, 16'h000C);
    ring_post(word, RING_PASS, tag);
    run_word[0] = ring_request_word(1'b1, REGISTER_STEP, 16'h000E);
    for (int index = 1; index < 24; index++) begin
      run_word[index] = ring_request_word(1'b0, REGISTER_STEP, 16'd0);
    end
    for (int index = 0; index < 24; index++) begin
      ring_post(run_word[index], RING_EITHER, run_tag[index]);
    end
    @(negedge ring_clk);
    @(negedge ring_clk);
    wait_ns(0.7);
    ring_rst_n = 1'b1;

    check_request_run("STEP requests from the first ring cycle after the reset", 24, OUTCOME_PASSED, OUTCOME_PASSED,
                      RING_HELD_WORDS, RING_EXECUTED_BY - 1, DIRTY_STEP);
    while (ring_release_cycles < RING_NODE_RESET_CYCLES) begin
      @(negedge ring_clk);
    end

    // CHECKS
    phase("state after the ring reset");
    registers_expect_dirty(STATUS_READY | STATUS_FROZEN);
    bin_list = '{0, 5, 64, 123};
    identity_expect("after a ring_clk reset", bin_list);

    // RESET WHILE A WRITE IS SERVED
    // The write leaves the node unchanged, the dsp_clk side completes it, and the next request is
    // served normally.
    phase("ring_clk reset while a write is served");
    word = ring_request_word(1'b1, REGISTER_CAPTURE_DELAY, 16'h0133);
    ring_post(word, RING_PASS, tag);
    wait_ring(3);
    ring_reset_pulse();
    ring_wait_result(tag, seen);
    while (ring_release_cycles < RING_NODE_RESET_CYCLES) begin
      @(negedge ring_clk);
    end
    ring_read_expect(REGISTER_CAPTURE_DELAY, 16'h0133);
    zero_feed = 1'b0;
    wait_stream_done(8000);
    clips_expect_total("workload across two ring_clk resets");
  endtask

  // TEST: MON_CAPTURE
  // An update abandoned after its 64 capture beats, and one whose capture a dsp_clk reset drops
  // after 37 beats, leave capture control idle with its write position part way, and the monitor
  // goes idle. After mon_rst_n alone, with beats offered from reset entry to 16 cycles after it,
  // the next update takes the model's offset0 capture, which must give the model's result, as from
  // power-up. A block stored rotated would give another delay estimate and other coefficients.
  task automatic test_mon_capture();
    logic [15:0] status;

    capture_garbage = 1'b0;
    bring_up();
    engine_load_reference();
    for (int bin = 0; bin < 128; bin++) begin
      if (engine_before[bin] !== identity_coefficient(bin)) begin
        report_error($sformatf("engine case offset0 does not start from the identity at bin %0d", bin));
        break;
      end
    end

    phase("captures before the reset");
    ring_write(REGISTER_STEP, engine_step);
    ring_write(REGISTER_CAPTURE_MODE, 16'd0);
    capture_abandoned(64, 16'h0155);
    capture_beats(37, 16'd0);
    dsp_reset_pulse();
    wait_ready();
    ring_read_expect(REGISTER_STATUS, STATUS_READY);
    wait_mon(200);

    phase("mon_clk reset alone");
    capture_flood = 1'b1;
    mon_reset_pulse();
    wait_mon(16);
    capture_flood = 1'b0;
    ring_read_expect(REGISTER_STATUS, STATUS_READY);

    phase("first capture after the reset");
    engine_offset0_update("the update after a mon_clk reset", STATUS_READY | STATUS_ONE_UPDATE);
    for (int bin = 0; bin < 128; bin++) begin
      if (bin % 4 == 0 || bin == 63 || bin == 127) begin
        coefficient_expect("after the update", bin, engine_after_b[bin]);
      end
    end
  endtask

  // TEST: POWER_UP
  // After the power-up reset, a write of FREEZE to this slice and a write to another slice enter
  // while the node still executes nothing, so they stand in its delay line as any power-up contents
  // would. The three resets are then low together for exactly 30 ns, with the two words in stages
  // 9 and 4 when the node's reset acts. From reset entry to 40 cycles after the release the ring
  // is closed on itself, as if every other node passed every word on, so a word that left would
  // come back and be executed here. No word may leave valid before the next request has entered,
  // that request must leave as its response 16 cycles later, and CONTROL and STATUS must read
  // their reset values.
  int first_entry_cycle;
  bit first_response_seen;

  // Samples 1 ns after each falling edge, when both ring ports are stable, counting cycles from
  // reset entry. The synchronized reset acts at the third rising edge, so earlier words are not
  // judged.
  task automatic ring_first_word_check();
    int cycle;

    first_entry_cycle = -1;
    first_response_seen = 1'b0;
    cycle = 0;
    while (first_entry_cycle < 0 || cycle < first_entry_cycle + RING_LATENCY) begin
      @(negedge ring_clk);
      wait_ns(1.0);
      cycle = cycle + 1;

      if (first_entry_cycle >= 0 && cycle == first_entry_cycle + RING_LATENCY) begin
        first_response_seen = (ring_out_valid === 1'b1);
        if (!first_response_seen) begin
          report_error($sformatf("the first word entered in ring cycle %0d and nothing valid left in cycle %0d",
                                 first_entry_cycle, cycle));
        end
      end
      else if (cycle >= RESET_CYCLES && ring_out_valid !== 1'b0) begin
        if (first_entry_cycle < 0) begin
          report_error($sformatf("word %0b:%08h left in ring cycle %0d before any word entered", ring_out_valid,
                                 ring_out_data, cycle));
        end
        else begin
          report_error($sformatf("word %0b:%08h left in ring cycle %0d, not 16 cycles after the first word entered",
                                 ring_out_valid, ring_out_data, cycle));
        end
      end

      if (first_entry_cycle < 0 && ring_in_valid === 1'b1) begin
        first_entry_cycle = cycle;
      end
    end
  endtask

  task automatic test_power_up();
    int tag;

    // POWER-UP
    ring_background = 1'b0;
    wait_ns(30.0);
    dsp_rst_n = 1'b1;
    mon_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // WORDS IN THE DELAY LINE
    // They enter at the 10th and 15th edges after the release, within the hold-off.
    phase("two writes enter during the hold-off");
    wait_ring(8);
    wait_ns(1.0);
    ring_post({1'b1, OPCODE_WRITE, slice_id, REGISTER_CONTROL, CONTROL_FREEZE}, RING_ANY, tag);
    for (int filler = 0; filler < 4; filler++) begin
      ring_post(33'd0, RING_ANY, tag);
    end
    ring_post({1'b1, OPCODE_WRITE, slice_id ^ 6'd1, REGISTER_CONTROL, CONTROL_FREEZE}, RING_ANY, tag);
    wait_ring(9);
    wait_ns(1.0);

    // RESET
    phase("reset of all three domains for 30 ns, ring closed on itself");
    ring_loop = 1'b1;
    dsp_rst_n = 1'b0;
    mon_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      ring_first_word_check();
    join_none
    wait_ns(30.0);
    dsp_rst_n = 1'b1;
    mon_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // FIRST REQUEST
    wait_ring(RING_QUIET_CYCLES);
    wait_ns(1.0);
    ring_loop = 1'b0;
    ring_check = 1'b1;
    phase("first request");
    ring_read_expect(REGISTER_CONTROL, 16'h0000);
    if (!first_response_seen) begin
      report_error("the first request did not leave in the ring cycle of its response");
    end
    ring_read_expect(REGISTER_STATUS, STATUS_READY);
  endtask

  // MAIN
  task automatic initialise();
    // every bench variable is set here, because netlist runs start them at random values
    error_count = 0;
    dsp_rst_n = 1'b0;
    mon_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    samp_valid = 1'b0;
    samp_data = 40'd0;
    cap_valid = 1'b0;
    cap_data = 64'd0;
    ring_in_valid = 1'b0;
    ring_in_data = 32'd0;
    rx_in = 256'd0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 11'd0;
    slice_id = 6'd41;

    stream_start(0);
    zero_feed = 1'b0;
    player_on = 1'b0;
    output_check = 1'b0;
    dac_run_check = 1'b0;
    dsp_cycle = 0;
    dsp_reset_cycles = 0;
    dsp_release_cycles = 0;
    // the OCC may swallow the first dsp_clk edges from a random start
    rx_fill = -4;

    ring_cycle = 0;
    ring_next_tag = 0;
    ring_check = 1'b0;
    ring_background = 1'b1;
    ring_loop = 1'b0;
    ring_release_cycles = 0;
    ring_reset_last_cycle = 0;
    for (int slot = 0; slot < 32; slot++) begin
      ring_expect_kind[slot] = RING_ANY;
      ring_expect_tag[slot] = -1;
      ring_sent_word[slot] = 33'd0;
      ring_sent_cycle[slot] = 0;
    end
    for (int tag = 0; tag < 256; tag++) begin
      ring_result_ready[tag] = 1'b0;
    end

    capture_garbage = 1'b0;
    capture_flood = 1'b0;
  endtask

  task automatic finish_bench();
    $display("RESULT test=%s errors=%0d dsp_cycles=%0d", test_name, error_count, dsp_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  real watchdog_ns;

  task automatic watchdog();
    #(watchdog_ns * period_scale);
    report_error($sformatf("watchdog expired after %0.0f ns", watchdog_ns * period_scale));
    finish_bench();
  endtask

  initial begin
    int seed;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "dsp_reset";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("period_ns=%f", period_scale)) begin
      period_scale = 1.0;
    end

    initialise();
    load_files();
    start_clocks();

    case (test_name)
      "dsp_reset": watchdog_ns = 400000.0;
      "mon_capture": watchdog_ns = 400000.0;
      default: watchdog_ns = 100000.0;
    endcase
    fork
      watchdog();
    join_none

    case (test_name)
      "dsp_reset": test_dsp_reset();
      "mon_reset": test_mon_reset();
      "ring_reset": test_ring_reset();
      "mon_capture": test_mon_capture();
      "power_up": test_power_up();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule

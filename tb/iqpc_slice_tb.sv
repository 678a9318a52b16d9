`timescale 1ns/1ps

module iqpc_slice_tb;

  // RING WORDS
  localparam logic [1:0] OPCODE_READ = 2'b00;
  localparam logic [1:0] OPCODE_WRITE = 2'b01;
  localparam logic [1:0] OPCODE_RESPONSE_OK = 2'b10;
  localparam logic [1:0] OPCODE_RESPONSE_ERROR = 2'b11;

  localparam logic [15:0] ERROR_NOT_READY = 16'd1;
  localparam logic [15:0] ERROR_REFUSED = 16'd2;
  localparam logic [15:0] ERROR_BUSY = 16'd3;
  localparam logic [15:0] ERROR_BAD_ADDRESS = 16'd4;

  localparam int RING_LATENCY = 16;
  localparam int RING_NODE_RESET_CYCLES = 20;
  // words entering up to this many cycles after release may still see the node in reset
  localparam int RING_RELEASE_CYCLES = 16;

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
  localparam logic [15:0] STATUS_PASS_B = 16'h0008;
  localparam logic [15:0] STATUS_CAPTURE_ABORTED = 16'h0010;
  localparam logic [15:0] STATUS_CAPTURE_TIMEOUT = 16'h0020;
  localparam logic [15:0] STATUS_WRITE_REFUSED = 16'h0040;

  // STREAM LIMITS
  localparam int BLOCK_BEATS = 48;
  localparam int OUTPUT_DELAY_BEATS = 8;
  localparam int LATENCY_BOUND = 420;
  localparam int FILL_CYCLES = 64;
  localparam int STREAM_LIMIT = 1 << 17;
  localparam int FILE_LIMIT = 4096;
  localparam int ERROR_PRINT_LIMIT = 20;
  localparam int GAP_BLOCKS = 2;

  // DAC CLIP COUNT
  localparam int CLIP_LIMIT = 16'hFFFF;
  localparam int CLIP_HISTORY = 4096;
  localparam logic [7:0] CLIPS_UNKNOWN = 8'hFF;

  // EXPECTATION KINDS
  localparam int EXPECT_SKIP = 0;
  localparam int EXPECT_CHECK = 1;

  localparam int RING_ANY = 0;
  localparam int RING_PASS = 1;
  localparam int RING_RESPONSE = 2;
  localparam int RING_EITHER = 3;

  localparam int PLAYER_OFF = 0;
  localparam int PLAYER_FULL = 1;
  localparam int PLAYER_RANDOM = 2;

  localparam int SOURCE_WORKLOAD = 0;
  localparam int SOURCE_LOADED = 1;
  localparam int SOURCE_CLIPPING = 2;

  localparam int READ_PASSED = 0;
  localparam int READ_NOT_READY = 1;
  localparam int READ_BUSY = 2;
  localparam int READ_EXECUTED = 3;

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

  // BENCH STATE
  string test_name;
  int error_count;
  real period_scale;
  bit scan_clock_enable;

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
          if (scan_clock_enable) begin
            scan_clk = ~scan_clk;
          end
          else begin
            scan_clk = 1'b0;
          end
          #(5.0 * period_scale);
        end
      end
    join_none
  endtask

  // ERRORS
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

  // WAITS
  task automatic wait_dsp(input int cycles);
    repeat (cycles) @(negedge dsp_clk);
  endtask

  task automatic wait_mon(input int cycles);
    repeat (cycles) @(negedge mon_clk);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(negedge ring_domain_clock);
  endtask

  task automatic wait_ns(input real nanoseconds);
    #(nanoseconds * period_scale);
  endtask

  // VECTOR FILES
  logic [39:0] workload_input [FILE_LIMIT];
  logic [31:0] workload_output [FILE_LIMIT];
  logic [39:0] loaded_input [FILE_LIMIT];
  logic [31:0] loaded_output [FILE_LIMIT];
  logic [63:0] loaded_coefficients [128];
  logic [39:0] clipping_input [FILE_LIMIT];
  logic [31:0] clipping_output [FILE_LIMIT];
  logic [63:0] clipping_coefficients [128];
  // clipped components per output beat, then per beat of the two zero blocks after the case
  logic [7:0] workload_clips [FILE_LIMIT];
  logic [7:0] loaded_clips [FILE_LIMIT];
  logic [7:0] clipping_clips [FILE_LIMIT];
  int workload_input_count;
  int workload_output_count;
  int loaded_input_count;
  int loaded_output_count;
  int loaded_coefficient_count;
  int clipping_input_count;
  int clipping_output_count;
  int clipping_coefficient_count;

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

  task automatic load_data_path_files();
    logic [63:0] values [FILE_LIMIT];

    workload_input_count = read_hex_file("tests/cases/workload_input.hex", values);
    for (int index = 0; index < workload_input_count; index++) begin
      workload_input[index] = values[index][39:0];
    end

    workload_output_count = read_hex_file("tests/cases/workload_output.hex", values);
    for (int index = 0; index < workload_output_count; index++) begin
      workload_output[index] = values[index][31:0];
    end

    loaded_input_count = read_hex_file("tests/cases/loaded_input.hex", values);
    for (int index = 0; index < loaded_input_count; index++) begin
      loaded_input[index] = values[index][39:0];
    end

    loaded_output_count = read_hex_file("tests/cases/loaded_output.hex", values);
    for (int index = 0; index < loaded_output_count; index++) begin
      loaded_output[index] = values[index][31:0];
    end

    loaded_coefficient_count = read_hex_file("tests/cases/loaded_coefficients.hex", values);
    for (int index = 0; index < 128 && index < loaded_coefficient_count; index++) begin
      loaded_coefficients[index] = values[index];
    end

    clipping_input_count = read_hex_file("tests/cases/clipping_input.hex", values);
    for (int index = 0; index < clipping_input_count; index++) begin
      clipping_input[index] = values[index][39:0];
    end

    clipping_output_count = read_hex_file("tests/cases/clipping_output.hex", values);
    for (int index = 0; index < clipping_output_count; index++) begin
      clipping_output[index] = values[index][31:0];
    end

    clipping_coefficient_count = read_hex_file("tests/cases/clipping_coefficients.hex", values);
    for (int index = 0; index < 128 && index < clipping_coefficient_count; index++) begin
      clipping_coefficients[index] = values[index];
    end

    load_clip_file("workload", workload_output_count, workload_clips);
    load_clip_file("loaded", loaded_output_count, loaded_clips);
    load_clip_file("clipping", clipping_output_count, clipping_clips);

    if (workload_input_count <= 0 || workload_input_count % BLOCK_BEATS != 0) begin
      report_error($sformatf("workload_input.hex holds %0d beats, not whole blocks", workload_input_count));
    end
    if (workload_output_count != workload_input_count) begin
      report_error($sformatf("workload_output.hex holds %0d beats for %0d input beats", workload_output_count,
                             workload_input_count));
    end
    if (loaded_input_count <= 0 || loaded_input_count % BLOCK_BEATS != 0) begin
      report_error($sformatf("loaded_input.hex holds %0d beats, not whole blocks", loaded_input_count));
    end
    if (loaded_output_count != loaded_input_count) begin
      report_error($sformatf("loaded_output.hex holds %0d beats for %0d input beats", loaded_output_count,
                             loaded_input_count));
    end
    if (loaded_coefficient_count != 128) begin
      report_error($sformatf("loaded_coefficients.hex holds %0d words", loaded_coefficient_count));
    end
    if (clipping_input_count < 2 * BLOCK_BEATS || clipping_input_count % BLOCK_BEATS != 0) begin
      report_error($sformatf("clipping_input.hex holds %0d beats, not two or more blocks", clipping_input_count));
    end
    if (clipping_output_count != clipping_input_count) begin
      report_error($sformatf("clipping_output.hex holds %0d beats for %0d input beats", clipping_output_count,
                             clipping_input_count));
    end
    if (clipping_coefficient_count != 128) begin
      report_error($sformatf("clipping_coefficients.hex holds %0d words", clipping_coefficient_count));
    end
  endtask

  task automatic load_clip_file(input string name, input int output_count, ref logic [7:0] clips [FILE_LIMIT]);
    logic [63:0] values [FILE_LIMIT];
    int count;

    count = read_hex_file({"tests/cases/", name, "_clips.hex"}, values);
    if (count != output_count + GAP_BLOCKS * BLOCK_BEATS) begin
      report_error($sformatf("%s_clips.hex holds %0d beats for %0d output beats", name, count, output_count));
    end
    for (int index = 0; index < count; index++) begin
      clips[index] = (values[index] <= 64'd4) ? values[index][7:0] : CLIPS_UNKNOWN;
    end
  endtask

  // INPUT STREAM AND EXPECTED OUTPUT
  // Output beat j belongs to block j / 48, which depends only on that block's own 128 samples, so
  // file blocks are checked wherever the 16 beats before them were zero.
  logic [39:0] stream_data [STREAM_LIMIT];
  logic [31:0] expect_data [STREAM_LIMIT];
  logic [7:0] expect_kind [STREAM_LIMIT];
  logic [7:0] expect_clips [STREAM_LIMIT];
  int stream_length;
  bit stream_tail_zero;
  int stream_tail_source;
  int stream_gap_block;
  bit stream_refill;
  int stream_refill_source;

  function automatic void stream_clear();
    stream_length = 0;
    stream_tail_zero = 1'b1;
    stream_tail_source = -1;
    stream_gap_block = 0;
  endfunction

  function automatic int source_beats(input int source);
    case (source)
      SOURCE_WORKLOAD: return workload_input_count;
      SOURCE_LOADED: return loaded_input_count;
      default: return clipping_input_count;
    endcase
  endfunction

  function automatic logic [39:0] source_input(input int source, input int beat);
    case (source)
      SOURCE_WORKLOAD: return workload_input[beat];
      SOURCE_LOADED: return loaded_input[beat];
      default: return clipping_input[beat];
    endcase
  endfunction

  function automatic logic [31:0] source_output(input int source, input int beat);
    case (source)
      SOURCE_WORKLOAD: return workload_output[beat];
      SOURCE_LOADED: return loaded_output[beat];
      default: return clipping_output[beat];
    endcase
  endfunction

  function automatic logic [7:0] source_clips(input int source, input int beat);
    case (source)
      SOURCE_WORKLOAD: return workload_clips[beat];
      SOURCE_LOADED: return loaded_clips[beat];
      default: return clipping_clips[beat];
    endcase
  endfunction

  // The first zero block after a file still carries the file's last samples, and the clip file
  // gives its clips. Zero blocks after zero samples never clip.
  function automatic void stream_append_zero_blocks(input int blocks);
    for (int block = 0; block < blocks; block++) begin
      for (int beat = 0; beat < BLOCK_BEATS; beat++) begin
        stream_data[stream_length] = 40'd0;
        expect_data[stream_length] = 32'd0;
        expect_kind[stream_length] = stream_tail_zero ? 8'(EXPECT_CHECK) : 8'(EXPECT_SKIP);
        if (stream_tail_source >= 0 && stream_gap_block < GAP_BLOCKS) begin
          expect_clips[stream_length] = source_clips(stream_tail_source, source_beats(stream_tail_source) +
                                                     BLOCK_BEATS * stream_gap_block + beat);
        end
        else begin
          expect_clips[stream_length] = 8'd0;
        end
        stream_length = stream_length + 1;
      end
      stream_tail_zero = 1'b1;
      stream_gap_block = stream_gap_block + 1;
    end
  endfunction

  function automatic void stream_check_tail();
    stream_tail_zero = 1'b1;
    for (int beat = stream_length - 16; beat < stream_length; beat++) begin
      if (stream_data[beat] != 40'd0) begin
        stream_tail_zero = 1'b0;
      end
    end
  endfunction

  function automatic void stream_append_file(input int source);
    int count;

    count = source_beats(source);
    if (!stream_tail_zero) begin
      stream_append_zero_blocks(GAP_BLOCKS);
    end

    for (int beat = 0; beat < count; beat++) begin
      stream_data[stream_length] = source_input(source, beat);
      expect_data[stream_length] = source_output(source, beat);
      expect_kind[stream_length] = 8'(EXPECT_CHECK);
      expect_clips[stream_length] = source_clips(source, beat);
      stream_length = stream_length + 1;
    end

    stream_tail_source = source;
    stream_gap_block = 0;
    stream_check_tail();
  endfunction

  // Every block of the clipping case after its first gives the same beats, so the stream goes on
  // with copies of its last block. Call it only after the clipping case.
  function automatic void stream_append_steady(input int blocks);
    int first;

    first = clipping_input_count - BLOCK_BEATS;
    for (int block = 0; block < blocks; block++) begin
      for (int beat = 0; beat < BLOCK_BEATS; beat++) begin
        stream_data[stream_length] = clipping_input[first + beat];
        expect_data[stream_length] = clipping_output[first + beat];
        expect_kind[stream_length] = 8'(EXPECT_CHECK);
        expect_clips[stream_length] = clipping_clips[first + beat];
        stream_length = stream_length + 1;
      end
    end

    stream_gap_block = 0;
    stream_check_tail();
  endfunction

  // The player stops at a block boundary at least one block ahead, so no beat is taken from past
  // the new end.
  function automatic void stream_end_soon();
    int last;

    last = (in_count / BLOCK_BEATS + 2) * BLOCK_BEATS;
    if (last < stream_length) begin
      stream_length = last;
      stream_check_tail();
    end
  endfunction

  // PLAYER AND DAC CHECKER
  int player_mode;
  int player_burst;
  int in_count;
  int out_count;
  int dsp_cycle;
  int in_cycle [STREAM_LIMIT];
  real in_time [STREAM_LIMIT];
  bit transfer_next;
  bit output_check;
  bit dac_run_check;
  int dac_run;
  bit latency_check;
  int latency_worst;
  int dsp_reset_cycles;
  int dsp_release_cycles;
  bit rx_check;
  logic [255:0] rx_history [2];
  int rx_fill;
  // The OCC opens its gate on the first dsp_clk edge after power-up, so from a random initial
  // state the pass-through may miss the first edges, as a netlist run showed at 2 ns.
  localparam int RX_SETTLE_CYCLES = 4;

  // Clips of the beats sent since the last dsp_clk reset, with each beat that has no count from
  // the model taken as 0 in the low figure and 4 in the high one. The base is the range of clips
  // that reads have already returned.
  int clips_low;
  int clips_high;
  int clips_history_low [CLIP_HISTORY];
  int clips_history_high [CLIP_HISTORY];
  int clips_base_low;
  int clips_base_high;
  int clips_read_sum;
  bit clips_sum_exact;

  bit shift_watch;
  bit scan_edge_seen;
  bit pulse_watch;
  int pulse_changes;
  logic [31:0] rx_tag;
  bit rx_tag_mode;
  logic [255:0] rx_out_last;

  always @(posedge scan_clk) begin
    scan_edge_seen = 1'b1;
  end

  always @(negedge dsp_clk) begin
    dsp_cycle = dsp_cycle + 1;

    // RESET OBSERVATION
    if (dsp_rst_n === 1'b0) begin
      dsp_reset_cycles = dsp_reset_cycles + 1;
      dsp_release_cycles = 0;
      clips_clear();
    end
    else begin
      dsp_reset_cycles = 0;
      dsp_release_cycles = dsp_release_cycles + 1;
    end

    // the identity fill takes 64 cycles after release
    if (dsp_release_cycles >= 1 && dsp_release_cycles <= FILL_CYCLES && samp_ready === 1'b1 && output_check) begin
      report_error($sformatf("samp_ready is high %0d cycles after dsp_rst_n rose", dsp_release_cycles));
    end

    // The OCC opens its gate on the first dsp_clk edge after power-up, so during a reset held from
    // power-up the logic may see one edge fewer, as a netlist run from a random start showed.
    if (dsp_reset_cycles >= (dsp_reset_cycles == dsp_cycle ? 5 : 4)) begin
      if (samp_ready !== 1'b0) begin
        report_error("samp_ready is high while dsp_rst_n is low");
      end
      if (dac_valid !== 1'b0) begin
        report_error("dac_valid is high while dsp_rst_n is low");
      end
    end

    // DAC CLIP COUNT
    if (dsp_rst_n === 1'b1 && dac_valid === 1'b1) begin
      if (output_check && out_count < stream_length && expect_clips[out_count] != CLIPS_UNKNOWN) begin
        clips_low = clips_low + int'(expect_clips[out_count]);
        clips_high = clips_high + int'(expect_clips[out_count]);
      end
      else begin
        clips_high = clips_high + 4;
      end
    end
    clips_history_low[dsp_cycle % CLIP_HISTORY] = clips_low;
    clips_history_high[dsp_cycle % CLIP_HISTORY] = clips_high;

    // DAC BEATS
    if (output_check) begin
      if (dac_valid === 1'b1) begin
        dac_run = dac_run + 1;
        if (out_count >= stream_length) begin
          report_error($sformatf("DAC beat %0d has no input block behind it (data %08h)", out_count, dac_data));
        end
        else if (expect_kind[out_count] == 8'(EXPECT_CHECK) && dac_data !== expect_data[out_count]) begin
          report_error($sformatf("DAC beat %0d is %08h, expected %08h", out_count, dac_data,
                                 expect_data[out_count]));
        end

        if (latency_check && out_count >= OUTPUT_DELAY_BEATS && out_count < stream_length) begin
          int latency;

          latency = dsp_cycle - in_cycle[out_count - OUTPUT_DELAY_BEATS];
          if (latency > latency_worst) begin
            latency_worst = latency;
          end
          if (latency > LATENCY_BOUND) begin
            report_error($sformatf("input beat %0d reached the DAC after %0d cycles", out_count -
                                   OUTPUT_DELAY_BEATS, latency));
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

    // INPUT TRANSFER AT THE LAST EDGE
    if (transfer_next) begin
      in_cycle[in_count] = dsp_cycle;
      in_time[in_count] = $realtime;
      in_count = in_count + 1;
    end

    // NEXT INPUT BEAT
    if (player_mode == PLAYER_OFF || in_count >= stream_length) begin
      samp_valid = 1'b0;
      samp_data = 40'({$urandom, $urandom});
    end
    else if (player_mode == PLAYER_FULL) begin
      samp_valid = 1'b1;
      samp_data = stream_data[in_count];
    end
    else begin
      // a pending beat stays offered until it is taken
      if (!(samp_valid === 1'b1 && !transfer_next)) begin
        if (player_burst > 0) begin
          player_burst = player_burst - 1;
          samp_valid = 1'b1;
        end
        else if (player_burst < 0) begin
          player_burst = player_burst + 1;
          samp_valid = 1'b0;
        end
        else begin
          player_burst = ($urandom % 2 == 0) ? int'($urandom % 120) : -int'($urandom % 90);
          samp_valid = ($urandom % 4 != 0);
        end
      end
      samp_data = samp_valid ? stream_data[in_count] : 40'({$urandom, $urandom});
    end

    transfer_next = samp_valid && (samp_ready === 1'b1);

    // RECEIVE PASS-THROUGH
    if (rx_check && rx_fill >= 2 && rx_out !== rx_history[1]) begin
      report_error($sformatf("rx_out %064h differs from rx_in two cycles earlier %064h", rx_out, rx_history[1]));
    end

    // in test modes rx_out shows which clock edges reached the dsp_clk registers
    if (shift_watch && rx_out !== rx_out_last && !scan_edge_seen) begin
      report_error("rx_out changed in shift without a scan_clk edge");
    end
    if (pulse_watch && rx_out !== rx_out_last && rx_out[255:224] == rx_tag) begin
      pulse_changes = pulse_changes + 1;
    end
    rx_out_last = rx_out;
    scan_edge_seen = 1'b0;

    rx_history[1] = rx_history[0];
    rx_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    if (rx_tag_mode) begin
      rx_in[255:192] = {rx_tag, 32'(dsp_cycle)};
    end
    rx_history[0] = rx_in;
    if (rx_fill < 2) begin
      rx_fill = rx_fill + 1;
    end

    // STREAM REFILL
    if (stream_refill && stream_length - in_count < 2 * BLOCK_BEATS && stream_length + 4096 < STREAM_LIMIT) begin
      stream_append_file(stream_refill_source);
    end
  end

  function automatic void clips_clear();
    clips_low = 0;
    clips_high = 0;
    clips_base_low = 0;
    clips_base_high = 0;
    clips_read_sum = 0;
    clips_sum_exact = 1'b1;
  endfunction

  task automatic stream_restart();
    in_count = 0;
    out_count = 0;
    transfer_next = 1'b0;
    dac_run = 0;
  endtask

  task automatic wait_stream_done(input int limit_cycles);
    int waited;

    waited = 0;
    while ((in_count < stream_length || out_count < stream_length) && waited < limit_cycles) begin
      @(negedge dsp_clk);
      waited = waited + 1;
    end

    if (in_count < stream_length || out_count < stream_length) begin
      report_error($sformatf("stream stalled with %0d of %0d beats in and %0d out", in_count, stream_length,
                             out_count));
    end

    // nothing more may come out
    wait_dsp(300);
  endtask

  // RING DRIVER AND CHECKER
  // A word driven at one negedge leaves 16 ring clock cycles later. Requests of this slice are
  // queued by tasks, and the other slots carry background words that must pass unchanged outside
  // a ring reset.
  wire ring_domain_clock = test_mode ? scan_clk : ring_clk;

  int ring_cycle;
  logic [32:0] ring_sent_word [32];
  int ring_sent_cycle [32];
  int ring_shift_cycle;
  int ring_expect_kind [32];
  int ring_expect_tag [32];
  logic [32:0] ring_result_word [256];
  bit ring_result_ready [256];
  int ring_entry_cycle [256];
  int ring_entry_dsp_cycle [256];
  int ring_entering_tag;
  int ring_next_tag;
  logic [32:0] ring_queue_word [$];
  int ring_queue_kind [$];
  int ring_queue_tag [$];
  bit ring_check;
  bit ring_background;
  int ring_reset_cycles;
  int ring_release_cycles;
  int ring_reset_last_cycle;

  function automatic logic [32:0] ring_background_word();
    logic [31:0] word;
    logic valid;

    word = $urandom;
    valid = ring_background && ($urandom % 2 == 0);

    // valid requests go to other slices, most of them one bit away from this one
    if (valid && word[31] == 1'b0 && word[29:24] == slice_id) begin
      word[29:24] = slice_id ^ (6'd1 << ($urandom % 6));
    end
    else if (valid && word[31] == 1'b0 && ($urandom % 2 == 0)) begin
      word[29:24] = slice_id ^ (6'd1 << ($urandom % 6));
    end
    else if (word[31] == 1'b1 && ($urandom % 2 == 0)) begin
      word[29:24] = slice_id;
    end

    return {valid, word};
  endfunction

  // The node's delay line is on scan chain 9, so a shift clock replaces every word in it with chain
  // data. Words that were in the line at a shift clock are not compared when they leave.
  always @(posedge ring_domain_clock) begin
    if (test_mode === 1'b1 && scan_en === 1'b1) begin
      ring_shift_cycle = ring_cycle;
    end
  end

  always @(negedge ring_domain_clock) begin
    int slot;
    int kind;
    logic [32:0] seen;
    logic [32:0] sent;
    logic [32:0] word;
    bit shifted;
    bit dropped;

    if (ring_rst_n === 1'b0) begin
      ring_reset_cycles = ring_reset_cycles + 1;
      ring_release_cycles = 0;
    end
    else begin
      ring_reset_cycles = 0;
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
    shifted = ring_shift_cycle > ring_sent_cycle[slot];

    // a word that was in the node while its reset acted may leave invalid
    dropped = ring_reset_last_cycle >= ring_sent_cycle[slot] && seen[32] === 1'b0;

    if (kind == RING_PASS && ring_check && !shifted && !dropped && seen !== sent) begin
      report_error($sformatf("ring word %0d:%08h left as %0d:%08h", sent[32], sent[31:0], seen[32], seen[31:0]));
    end

    if (kind == RING_RESPONSE && ring_check && !shifted) begin
      if (seen[32] !== 1'b1 || seen[31] !== 1'b1 || seen[29:16] !== sent[29:16]) begin
        report_error($sformatf("request %08h left as %0d:%08h, not as its response", sent[31:0], seen[32],
                               seen[31:0]));
      end
    end

    if (kind != RING_ANY && ring_expect_tag[slot] >= 0) begin
      ring_result_word[ring_expect_tag[slot]] = seen;
      ring_result_ready[ring_expect_tag[slot]] = 1'b1;
    end

    // WORD ENTERING NOW
    slot = (ring_cycle + RING_LATENCY) % 32;
    if (ring_queue_word.size() > 0) begin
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
    ring_entering_tag = ring_expect_tag[slot];

    ring_sent_word[slot] = word;
    ring_sent_cycle[slot] = ring_cycle;
    ring_in_valid = word[32];
    ring_in_data = word[31:0];
    ring_cycle = ring_cycle + 1;
  end

  // The ring edge at which a word enters falls between a dsp_clk falling edge and the next rising
  // edge, so the DAC beat launched at the k-th dsp_clk edge after it is seen at dsp_cycle entry + k.
  always @(posedge ring_domain_clock) begin
    if (ring_entering_tag >= 0) begin
      ring_entry_dsp_cycle[ring_entering_tag] = dsp_cycle;
    end
    ring_entering_tag = -1;
  end

  // queue a word and wait until its slot comes back
  task automatic ring_transfer(input logic [32:0] word, input int kind, output logic [32:0] seen);
    int tag;

    tag = ring_next_tag;
    ring_next_tag = (ring_next_tag + 1) % 256;
    ring_result_ready[tag] = 1'b0;
    ring_queue_word.push_back(word);
    ring_queue_kind.push_back(kind);
    ring_queue_tag.push_back(tag);

    while (!ring_result_ready[tag]) begin
      @(negedge ring_domain_clock);
    end

    seen = ring_result_word[tag];

    // one idle slot before the next request
    @(negedge ring_domain_clock);
  endtask

  // queue a word to enter the node at the given ring cycle, without waiting for it
  task automatic ring_post_at(input logic [32:0] word, input int kind, input int entry, output int tag);
    tag = ring_next_tag;
    ring_next_tag = (ring_next_tag + 1) % 256;
    ring_result_ready[tag] = 1'b0;
    if (ring_cycle > entry) begin
      report_error($sformatf("ring cycle %0d has passed", entry));
    end
    wait (ring_cycle == entry);
    ring_queue_word.push_back(word);
    ring_queue_kind.push_back(kind);
    ring_queue_tag.push_back(tag);
  endtask

  task automatic ring_wait_result(input int tag, output logic [32:0] seen);
    while (!ring_result_ready[tag]) begin
      @(negedge ring_domain_clock);
    end
    seen = ring_result_word[tag];
  endtask

  // the word enters the node at the given ring cycle
  task automatic ring_transfer_at(input logic [32:0] word, input int entry, output logic [32:0] seen);
    if (ring_cycle > entry || ring_queue_word.size() > 0) begin
      report_error($sformatf("ring cycle %0d has passed or is taken", entry));
    end
    wait (ring_cycle == entry);
    ring_transfer(word, RING_RESPONSE, seen);
  endtask

  function automatic logic [32:0] ring_request_word(input bit write, input logic [7:0] address,
                                                   input logic [15:0] data);
    return {1'b1, write ? OPCODE_WRITE : OPCODE_READ, slice_id, address, data};
  endfunction

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                             output logic [1:0] opcode, output logic [15:0] result);
    logic [32:0] seen;

    ring_transfer(ring_request_word(write, address, data), RING_RESPONSE, seen);
    opcode = seen[31:30];
    result = seen[15:0];
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    logic [1:0] opcode;

    ring_access(1'b0, address, 16'd0, opcode, value);
    if (opcode !== OPCODE_RESPONSE_OK) begin
      report_error($sformatf("read of register %02h answered with opcode %0d code %0d", address, opcode, value));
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
    logic [1:0] opcode;
    logic [15:0] result;

    ring_access(1'b1, address, data, opcode, result);
    if (opcode !== OPCODE_RESPONSE_OK || result !== data) begin
      report_error($sformatf("write of %04h to register %02h answered with opcode %0d data %04h", data, address,
                             opcode, result));
    end
  endtask

  task automatic ring_write_at(input logic [7:0] address, input logic [15:0] data, input int entry);
    logic [32:0] seen;

    ring_transfer_at(ring_request_word(1'b1, address, data), entry, seen);
    if (seen[31:0] !== {OPCODE_RESPONSE_OK, slice_id, address, data}) begin
      report_error($sformatf("write of %04h to register %02h answered %08h", data, address, seen[31:0]));
    end
  endtask

  task automatic ring_expect_error(input bit write, input logic [7:0] address, input logic [15:0] data,
                                   input logic [15:0] code);
    logic [1:0] opcode;
    logic [15:0] result;

    ring_access(write, address, data, opcode, result);
    if (opcode !== OPCODE_RESPONSE_ERROR || result !== code) begin
      report_error($sformatf("%s of register %02h answered with opcode %0d data %04h, expected error %0d",
                             write ? "write" : "read", address, opcode, result, code));
    end
  endtask

  // COEFFICIENTS AND REFERENCE
  function automatic logic [63:0] identity_coefficient(input int bin);
    logic [15:0] real_part;
    logic [15:0] imaginary_part;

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

  task automatic coefficient_read(input int bin, output logic [63:0] word);
    logic [15:0] field;

    ring_write(REGISTER_COEF_INDEX, 16'(bin));
    for (int position = 0; position < 4; position++) begin
      ring_read(REGISTER_COEF_A_I + 8'(position), field);
      word[16 * position +: 16] = field;
    end
  endtask

  task automatic coefficient_expect(input int bin, input logic [63:0] expected);
    logic [63:0] word;

    coefficient_read(bin, word);
    if (word !== expected) begin
      report_error($sformatf("coefficient of bin %0d reads %016h, expected %016h", bin, word, expected));
    end
  endtask

  task automatic coefficient_write(input int bin, input logic [63:0] word);
    ring_write(REGISTER_COEF_INDEX, 16'(bin));
    for (int position = 0; position < 4; position++) begin
      ring_write(REGISTER_COEF_A_I + 8'(position), word[16 * position +: 16]);
    end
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

  task automatic status_read(output logic [15:0] status);
    ring_read(REGISTER_STATUS, status);
  endtask

  // poll STATUS until the masked bits match
  task automatic status_wait(input logic [15:0] mask, input logic [15:0] expected, input int polls,
                             output logic [15:0] status);
    int count;

    count = 0;
    status_read(status);
    while ((status & mask) !== expected && count < polls) begin
      status_read(status);
      count = count + 1;
    end

    if ((status & mask) !== expected) begin
      report_error($sformatf("STATUS stays %04h, waiting for %04h under mask %04h", status, expected, mask));
    end
  endtask

  // DAC CLIP READS
  // A read of DAC_CLIPS is taken 5 to 7 dsp_clk cycles after the ring edge at which it enters and
  // returns the clips of the beats sent three or more cycles earlier. Beats sent up to two cycles
  // after that edge are therefore in it and beats sent five or more cycles after it are not, which
  // bounds where each read cuts the stream.
  function automatic int larger(input int first, input int second);
    return (first > second) ? first : second;
  endfunction

  function automatic int smaller(input int first, input int second);
    return (first < second) ? first : second;
  endfunction

  function automatic int clips_cut_low(input int tag);
    return clips_history_low[(ring_entry_dsp_cycle[tag] + 2) % CLIP_HISTORY];
  endfunction

  function automatic int clips_cut_high(input int tag);
    return clips_history_high[(ring_entry_dsp_cycle[tag] + 4) % CLIP_HISTORY];
  endfunction

  // The value must fit a cut inside the read's bounds and after the previous cut, and the count
  // stops at 0xFFFF.
  task automatic clips_check(input int tag, input logic [15:0] value, input string what);
    int low;
    int high;
    int first;
    int last;

    low = clips_cut_low(tag);
    high = clips_cut_high(tag);
    if (int'(value) == CLIP_LIMIT) begin
      first = larger(clips_base_low + CLIP_LIMIT, low);
      last = high;
      clips_sum_exact = 1'b0;
    end
    else begin
      first = larger(clips_base_low + int'(value), low);
      last = smaller(clips_base_high + int'(value), high);
    end

    if (first > last) begin
      report_error($sformatf("%s: DAC_CLIPS reads %04h, the model gives %0d to %0d", what, value,
                             smaller(larger(low - clips_base_high, 0), CLIP_LIMIT),
                             smaller(larger(high - clips_base_low, 0), CLIP_LIMIT)));
      first = low;
      last = high;
    end

    clips_base_low = first;
    clips_base_high = last;
    clips_read_sum = clips_read_sum + int'(value);
  endtask

  // a read taken on the dsp_clk side whose response never came back
  task automatic clips_lost(input int tag);
    clips_base_low = larger(clips_base_low, clips_cut_low(tag));
    clips_base_high = larger(clips_base_high, clips_cut_high(tag));
    clips_sum_exact = 1'b0;
  endtask

  task automatic clips_read(input string what, output logic [15:0] value);
    logic [32:0] seen;

    ring_transfer(ring_request_word(1'b0, REGISTER_DAC_CLIPS, 16'd0), RING_RESPONSE, seen);
    value = seen[15:0];
    if (seen[31:30] !== OPCODE_RESPONSE_OK) begin
      report_error($sformatf("%s: read of DAC_CLIPS answered %08h", what, seen[31:0]));
    end
    else begin
      clips_check((ring_next_tag + 255) % 256, value, what);
    end
  endtask

  // Once traffic has stopped, one more read must bring the reads to the model's total.
  task automatic clips_expect_total(input string what);
    logic [15:0] value;

    clips_read(what, value);
    if (clips_low != clips_high) begin
      report_error($sformatf("%s: the model has no clip count for some beats", what));
    end
    else if (clips_sum_exact && clips_read_sum != clips_low) begin
      report_error($sformatf("%s: reads of DAC_CLIPS add up to %0d, the model gives %0d", what, clips_read_sum,
                             clips_low));
    end
    $display("%s: %0d clips in all", what, clips_low);
  endtask

  // Reads of DAC_CLIPS entering in consecutive ring cycles. Those that enter before the slice
  // executes requests again must all be passed or refused in one way, and after each executed read
  // the next 15 must be answered BUSY. Returns the value of the first executed read.
  task automatic clips_read_run(input int first_entry, input int reads, input int refused_kind, input string what,
                                output logic [15:0] first_value);
    logic [32:0] word;
    logic [32:0] seen;
    int tags [32];
    int kind;
    int refused;
    int executed;

    word = ring_request_word(1'b0, REGISTER_DAC_CLIPS, 16'd0);
    for (int index = 0; index < reads; index++) begin
      ring_post_at(word, RING_EITHER, first_entry + index, tags[index]);
    end

    refused = 0;
    executed = -1;
    first_value = 16'hXXXX;
    for (int index = 0; index < reads; index++) begin
      ring_wait_result(tags[index], seen);
      if (seen === word) begin
        kind = READ_PASSED;
      end
      else if (seen[32] !== 1'b1 || seen[29:16] !== word[29:16]) begin
        kind = -1;
      end
      else if (seen[31:30] === OPCODE_RESPONSE_ERROR && seen[15:0] === ERROR_NOT_READY) begin
        kind = READ_NOT_READY;
      end
      else if (seen[31:30] === OPCODE_RESPONSE_ERROR && seen[15:0] === ERROR_BUSY) begin
        kind = READ_BUSY;
      end
      else if (seen[31:30] === OPCODE_RESPONSE_OK) begin
        kind = READ_EXECUTED;
      end
      else begin
        kind = -1;
      end

      if (executed < 0 && kind == refused_kind) begin
        refused = refused + 1;
      end
      else if (executed < 0 && kind == READ_EXECUTED) begin
        executed = index;
        first_value = seen[15:0];
        clips_check(tags[index], seen[15:0], $sformatf("%s, first executed read", what));
      end
      else if (executed >= 0 && index - executed < RING_LATENCY && kind == READ_BUSY) begin
        continue;
      end
      else if (executed >= 0 && index - executed >= RING_LATENCY && kind == READ_EXECUTED) begin
        executed = index;
        clips_check(tags[index], seen[15:0], $sformatf("%s, read %0d", what, index));
      end
      else begin
        report_error($sformatf("%s: read %0d of DAC_CLIPS left as %0d:%08h", what, index, seen[32], seen[31:0]));
      end
    end

    if (refused == 0 || executed < 0) begin
      report_error($sformatf("%s: %0d reads refused before the first executed one at %0d", what, refused, executed));
    end
  endtask

  // CAPTURE DRIVER
  logic [63:0] capture_queue [$];
  int capture_gap_percent;
  bit capture_garbage;
  int mon_reset_cycles;

  always @(negedge mon_clk) begin
    if (mon_rst_n === 1'b0) begin
      mon_reset_cycles = mon_reset_cycles + 1;
    end
    else begin
      mon_reset_cycles = 0;
    end

    if (capture_queue.size() > 0 && int'($urandom % 100) >= capture_gap_percent) begin
      cap_valid = 1'b1;
      cap_data = capture_queue.pop_front();
    end
    else if (capture_queue.size() == 0 && capture_garbage) begin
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

  // The engine asks for its capture some time after START, so beats meant for the capture are
  // sent only once that has surely happened.
  localparam real CAPTURE_SETTLE_NS = 3000.0;
  // an update takes about 156,000 dsp_clk cycles, and a STATUS poll 18 ring cycles
  localparam int ENGINE_POLLS = 1200;
  real start_time;

  // With the input idle a STATUS read entering 6,654 ring cycles after the START word still sees
  // BUSY, and one entering a cycle later sees the time-out. This was measured, and it covers the
  // 885-cycle coefficient slope, the crossings and the 65,536 cycles.
  localparam int TIMEOUT_LAST_BUSY = 6654;

  task automatic engine_start();
    ring_write(REGISTER_CONTROL, CONTROL_START);
    start_time = $realtime;
  endtask

  task automatic wait_after_start(input real nanoseconds);
    if ($realtime < start_time + nanoseconds * period_scale) begin
      #(start_time + nanoseconds * period_scale - $realtime);
    end
  endtask

  // an update that has been started runs to its end
  task automatic engine_wait_idle(output logic [15:0] status);
    status_wait(STATUS_BUSY, 16'd0, ENGINE_POLLS, status);
  endtask

  // BRING-UP
  task automatic release_resets();
    // resets are held from time zero until every domain has clocked its synchronizer
    wait_ns(52.7);
    ring_rst_n = 1'b1;
    wait_ns(3.1);
    mon_rst_n = 1'b1;
    wait_ns(4.3);
    stream_restart();
    dsp_rst_n = 1'b1;
  endtask

  task automatic wait_ready(input int limit_cycles);
    int waited;

    waited = 0;
    while (samp_ready !== 1'b1 && waited < limit_cycles) begin
      @(negedge dsp_clk);
      waited = waited + 1;
    end

    if (samp_ready !== 1'b1) begin
      report_error($sformatf("samp_ready still low %0d cycles after the dsp_clk reset", limit_cycles));
    end

    // the ring node learns of the end of the fill through a synchronizer
    wait_ring(5);
  endtask

  // the ring node holds its own reset for 15 cycles after the synchronized ring reset falls
  task automatic wait_ring_node();
    while (ring_release_cycles < RING_NODE_RESET_CYCLES) begin
      @(negedge ring_domain_clock);
    end
  endtask

  task automatic bring_up();
    release_resets();
    wait_ready(2000);
    output_check = 1'b1;
    dac_run_check = 1'b1;
    ring_check = 1'b1;
    wait_ring_node();
  endtask

  // RESET PULSES
  // The stream restarts two cycles after release, when the slice is either in reset or filling.
  task automatic dsp_reset_pulse(input real length_ns);
    dac_run_check = 1'b0;
    dsp_rst_n = 1'b0;
    wait_ns(length_ns);
    dsp_rst_n = 1'b1;
    wait_dsp(2);
    stream_restart();
    dac_run_check = 1'b1;
  endtask

  // released just after a ring negedge, so the first word after release is known
  task automatic ring_reset_pulse(input int cycles);
    @(negedge ring_domain_clock);
    wait_ns(0.7);
    ring_rst_n = 1'b0;
    wait_ring(cycles);
    wait_ns(0.7);
    ring_rst_n = 1'b1;
  endtask

  task automatic mon_reset_pulse(input real length_ns);
    mon_rst_n = 1'b0;
    wait_ns(length_ns);
    mon_rst_n = 1'b1;
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    int first_beat;
    int last_beat;
    real samples_per_cycle;

    scan_clock_enable = 1'b0;
    ring_background = 1'b1;
    capture_garbage = 1'b1;
    latency_check = 1'b1;
    stream_clear();
    stream_append_file(0);
    player_mode = PLAYER_FULL;
    bring_up();
    wait_stream_done(8 * stream_length);

    // whole blocks after the first four
    first_beat = 4 * BLOCK_BEATS;
    last_beat = stream_length - BLOCK_BEATS;
    samples_per_cycle = real'(2 * (last_beat - first_beat)) / real'(in_cycle[last_beat] - in_cycle[first_beat]);

    $display("FIGURE samples_per_cycle %0.4f", samples_per_cycle);
    $display("FIGURE latency_cycles %0d", latency_worst);
    $display("FIGURE steady_start_ns %0.1f", in_time[first_beat]);
    $display("FIGURE steady_end_ns %0.1f", in_time[last_beat]);

    if (samples_per_cycle < 1.5) begin
      report_error($sformatf("sustained input rate %0.4f samples per cycle is below 1.5", samples_per_cycle));
    end
    if (latency_worst == 0) begin
      report_error("no latency was measured");
    end

    clips_expect_total("workload");
  endtask

  // TEST: STALLS
  task automatic test_stalls();
    scan_clock_enable = 1'b1;
    ring_background = 1'b1;
    capture_garbage = 1'b1;
    stream_clear();
    stream_append_file(0);
    player_mode = PLAYER_RANDOM;
    bring_up();

    // a long pause in the middle
    while (in_count < stream_length / 2) begin
      wait_dsp(1);
    end
    player_mode = PLAYER_OFF;
    wait_dsp(700);
    player_mode = PLAYER_RANDOM;

    wait_stream_done(20 * stream_length);
  endtask

  // TEST: LOADED
  // Zero blocks flow while the coefficients load, because zero input gives zero output with any
  // coefficients. The loaded vectors then start on a block boundary after zero samples.
  bit zero_feed;

  task automatic zero_feeder();
    while (zero_feed) begin
      if (stream_length - in_count < 2 * BLOCK_BEATS) begin
        stream_append_zero_blocks(1);
      end
      wait_dsp(8);
    end
  endtask

  task automatic test_loaded();
    logic [15:0] value;

    scan_clock_enable = 1'b1;
    ring_background = 1'b1;
    capture_garbage = 1'b1;
    stream_clear();
    stream_append_zero_blocks(2);
    player_mode = PLAYER_FULL;
    bring_up();

    zero_feed = 1'b1;
    fork
      zero_feeder();
    join_none

    for (int bin = 0; bin < 128; bin++) begin
      coefficient_write(bin, loaded_coefficients[bin]);
    end

    zero_feed = 1'b0;
    wait_dsp(10);
    clips_read("zero blocks during the load", value);
    stream_append_file(1);
    stream_refill_source = 1;
    stream_refill = 1'b1;

    // read back while the loaded blocks flow, with DAC_CLIPS read often enough to stay below 0xFFFF
    for (int bin = 0; bin < 128; bin++) begin
      coefficient_expect(bin, loaded_coefficients[bin]);
      if (bin % 8 == 7) begin
        clips_read($sformatf("loaded blocks up to the read-back of bin %0d", bin), value);
      end
    end

    stream_refill = 1'b0;
    wait_stream_done(8 * stream_length);
    clips_expect_total("loaded");
  endtask

  // TEST: RING
  task automatic ring_back_to_back();
    logic [32:0] first_seen;
    logic [32:0] second_seen;
    logic [32:0] other_seen;
    logic [32:0] other_word;
    int first_tag;
    int second_tag;
    int other_tag;
    int entry;

    ring_write(REGISTER_STEP, 16'd4);

    // two requests of this slice in consecutive cycles, another slice's request between two more
    first_tag = ring_next_tag;
    second_tag = (ring_next_tag + 1) % 256;
    other_tag = (ring_next_tag + 2) % 256;
    ring_next_tag = (ring_next_tag + 3) % 256;
    ring_result_ready[first_tag] = 1'b0;
    ring_result_ready[second_tag] = 1'b0;
    ring_result_ready[other_tag] = 1'b0;
    other_word = ring_request_word(1'b1, REGISTER_STEP, 16'd2);
    other_word[29:24] = slice_id ^ 6'd1;

    ring_queue_word.push_back(ring_request_word(1'b1, REGISTER_STEP, 16'd7));
    ring_queue_kind.push_back(RING_RESPONSE);
    ring_queue_tag.push_back(first_tag);
    ring_queue_word.push_back(ring_request_word(1'b1, REGISTER_STEP, 16'd9));
    ring_queue_kind.push_back(RING_RESPONSE);
    ring_queue_tag.push_back(second_tag);
    ring_queue_word.push_back(other_word);
    ring_queue_kind.push_back(RING_EITHER);
    ring_queue_tag.push_back(other_tag);

    while (!ring_result_ready[other_tag]) begin
      @(negedge ring_domain_clock);
    end
    @(negedge ring_domain_clock);

    first_seen = ring_result_word[first_tag];
    second_seen = ring_result_word[second_tag];
    other_seen = ring_result_word[other_tag];
    check_equal("response to the first of two back-to-back requests", 64'(first_seen[31:0]),
                64'({OPCODE_RESPONSE_OK, slice_id, REGISTER_STEP, 16'd7}));
    check_equal("response to the second of two back-to-back requests", 64'(second_seen[31:0]),
                64'({OPCODE_RESPONSE_ERROR, slice_id, REGISTER_STEP, ERROR_BUSY}));
    check_equal("another slice's request after them", 64'(other_seen), 64'(other_word));
    ring_read_expect(REGISTER_STEP, 16'd7);

    // a read followed at once by a write
    first_tag = ring_next_tag;
    second_tag = (ring_next_tag + 1) % 256;
    ring_next_tag = (ring_next_tag + 2) % 256;
    ring_result_ready[first_tag] = 1'b0;
    ring_result_ready[second_tag] = 1'b0;
    ring_queue_word.push_back(ring_request_word(1'b0, REGISTER_ID, 16'd0));
    ring_queue_kind.push_back(RING_RESPONSE);
    ring_queue_tag.push_back(first_tag);
    ring_queue_word.push_back(ring_request_word(1'b1, REGISTER_STEP, 16'd3));
    ring_queue_kind.push_back(RING_RESPONSE);
    ring_queue_tag.push_back(second_tag);

    while (!ring_result_ready[second_tag]) begin
      @(negedge ring_domain_clock);
    end
    @(negedge ring_domain_clock);

    check_equal("read of ID before a back-to-back write", 64'(ring_result_word[first_tag][31:0]),
                64'({OPCODE_RESPONSE_OK, slice_id, REGISTER_ID, ID_VALUE}));
    check_equal("back-to-back write after a read", 64'(ring_result_word[second_tag][31:0]),
                64'({OPCODE_RESPONSE_ERROR, slice_id, REGISTER_STEP, ERROR_BUSY}));
    ring_read_expect(REGISTER_STEP, 16'd7);

    // the first access is outstanding for 15 cycles after it entered, not 16
    entry = ring_cycle + 2;
    ring_post_at(ring_request_word(1'b1, REGISTER_STEP, 16'd5), RING_RESPONSE, entry, first_tag);
    ring_post_at(ring_request_word(1'b1, REGISTER_STEP, 16'd6), RING_RESPONSE, entry + 15, second_tag);
    ring_post_at(ring_request_word(1'b1, REGISTER_STEP, 16'd8), RING_RESPONSE, entry + 16, other_tag);
    ring_wait_result(other_tag, other_seen);
    ring_wait_result(first_tag, first_seen);
    ring_wait_result(second_tag, second_seen);
    @(negedge ring_domain_clock);
    check_equal("write of STEP", 64'(first_seen[31:0]), 64'({OPCODE_RESPONSE_OK, slice_id, REGISTER_STEP, 16'd5}));
    check_equal("write of STEP 15 cycles after another", 64'(second_seen[31:0]),
                64'({OPCODE_RESPONSE_ERROR, slice_id, REGISTER_STEP, ERROR_BUSY}));
    check_equal("write of STEP 16 cycles after another", 64'(other_seen[31:0]),
                64'({OPCODE_RESPONSE_OK, slice_id, REGISTER_STEP, 16'd8}));
    ring_read_expect(REGISTER_STEP, 16'd8);
    ring_write(REGISTER_STEP, 16'd4);
  endtask

  task automatic ring_register_pass(input bit flowing);
    logic [15:0] estimate;
    logic [15:0] clips;
    logic [15:0] values [4];
    logic [63:0] pattern;
    int bin_list [8];

    // IDENTIFICATION AND STATUS
    phase("identification and status");
    ring_read_expect(REGISTER_ID, ID_VALUE);
    ring_write(REGISTER_ID, 16'hFFFF);
    ring_read_expect(REGISTER_ID, ID_VALUE);
    ring_read_expect(REGISTER_STATUS, STATUS_READY);
    ring_write(REGISTER_STATUS, 16'hFFFF);
    ring_read_expect(REGISTER_STATUS, STATUS_READY);
    ring_read(REGISTER_DELAY_ESTIMATE, estimate);
    ring_write(REGISTER_DELAY_ESTIMATE, ~estimate);
    ring_read_expect(REGISTER_DELAY_ESTIMATE, estimate);
    clips_read("register pass", clips);
    ring_write(REGISTER_DAC_CLIPS, 16'hFFFF);
    ring_write(REGISTER_DAC_CLIPS, 16'h0000);
    clips_read("register pass after two writes", clips);

    // DEFAULTS
    phase("defaults");
    ring_read_expect(REGISTER_CONTROL, 16'h0000);
    ring_read_expect(REGISTER_CAPTURE_DELAY, 16'd0);
    ring_read_expect(REGISTER_CAPTURE_MODE, 16'd1);
    ring_read_expect(REGISTER_STEP, 16'd4);
    if (flowing) begin
      ring_read_expect(REGISTER_COEF_INDEX, 16'd0);
      ring_read_expect(REGISTER_REF_INDEX, 16'd0);
      ring_read_expect(REGISTER_DELAY_ESTIMATE, 16'd0);
    end

    // UNUSED BITS
    phase("unused bits");
    ring_write(REGISTER_CAPTURE_DELAY, 16'hFFFF);
    ring_read_expect(REGISTER_CAPTURE_DELAY, 16'h03FF);
    ring_write(REGISTER_CAPTURE_MODE, 16'hFFFE);
    ring_read_expect(REGISTER_CAPTURE_MODE, 16'h0000);
    ring_write(REGISTER_CAPTURE_MODE, 16'hFFFF);
    ring_read_expect(REGISTER_CAPTURE_MODE, 16'h0001);
    ring_write(REGISTER_STEP, 16'hFFF3);
    ring_read_expect(REGISTER_STEP, 16'h0003);
    ring_write(REGISTER_COEF_INDEX, 16'hFF80);
    ring_read_expect(REGISTER_COEF_INDEX, 16'h0000);
    ring_write(REGISTER_REF_INDEX, 16'hFFFF);
    ring_read_expect(REGISTER_REF_INDEX, 16'h007F);
    ring_write(REGISTER_CONTROL, 16'hFFF8);
    ring_read_expect(REGISTER_CONTROL, 16'h0000);
    ring_read_expect(REGISTER_STATUS, STATUS_READY);

    // CONFIGURATION REGISTERS
    phase("configuration registers");
    values = '{16'h03FF, 16'h0155, 16'h02AA, 16'h0000};
    foreach (values[index]) begin
      ring_write(REGISTER_CAPTURE_DELAY, values[index]);
      ring_read_expect(REGISTER_CAPTURE_DELAY, values[index]);
    end

    ring_write(REGISTER_CAPTURE_MODE, 16'd0);
    ring_read_expect(REGISTER_CAPTURE_MODE, 16'd0);
    ring_write(REGISTER_CAPTURE_MODE, 16'd1);
    ring_read_expect(REGISTER_CAPTURE_MODE, 16'd1);

    values = '{16'h000F, 16'h000A, 16'h0005, 16'h0004};
    foreach (values[index]) begin
      ring_write(REGISTER_STEP, values[index]);
      ring_read_expect(REGISTER_STEP, values[index]);
    end

    values = '{16'h007F, 16'h0055, 16'h002A, 16'h0000};
    foreach (values[index]) begin
      ring_write(REGISTER_COEF_INDEX, values[index]);
      ring_read_expect(REGISTER_COEF_INDEX, values[index]);
      ring_write(REGISTER_REF_INDEX, values[index] ^ 16'h007F);
      ring_read_expect(REGISTER_REF_INDEX, values[index] ^ 16'h007F);
    end

    // CONTROL
    phase("control");
    ring_write(REGISTER_CONTROL, CONTROL_FREEZE);
    ring_read_expect(REGISTER_CONTROL, CONTROL_FREEZE);
    ring_read_expect(REGISTER_STATUS, STATUS_READY | STATUS_FROZEN);
    ring_write(REGISTER_CONTROL, CONTROL_FREEZE | CONTROL_START);
    ring_read_expect(REGISTER_CONTROL, CONTROL_FREEZE);
    ring_write(REGISTER_CONTROL, CONTROL_FREEZE | CONTROL_CLEAR_ERRORS);
    ring_read_expect(REGISTER_CONTROL, CONTROL_FREEZE);
    ring_read_expect(REGISTER_STATUS, STATUS_READY | STATUS_FROZEN);
    ring_write(REGISTER_CONTROL, 16'h0000);
    ring_read_expect(REGISTER_CONTROL, 16'h0000);
    ring_read_expect(REGISTER_STATUS, STATUS_READY);

    // COEFFICIENTS
    phase("coefficients");
    bin_list = '{0, 1, 63, 64, 65, 127, 0, 0};
    bin_list[6] = 2 + int'($urandom % 61);
    bin_list[7] = 66 + int'($urandom % 61);
    foreach (bin_list[index]) begin
      coefficient_expect(bin_list[index], identity_coefficient(bin_list[index]));
    end

    // rewriting the reset values must leave the blocks unchanged
    for (int index = 0; index < 4; index++) begin
      coefficient_write(bin_list[index], identity_coefficient(bin_list[index]));
      coefficient_expect(bin_list[index], identity_coefficient(bin_list[index]));
    end

    if (!flowing) begin
      // bins 5 and 123 share word pair 5, bins 0 and 64 share word pair 0
      pattern = {$urandom, $urandom};
      coefficient_write(5, pattern);
      coefficient_expect(5, pattern);
      coefficient_expect(123, identity_coefficient(123));
      coefficient_write(123, ~pattern);
      coefficient_expect(123, ~pattern);
      coefficient_expect(5, pattern);
      coefficient_write(64, pattern ^ 64'h5555);
      coefficient_expect(0, identity_coefficient(0));
      coefficient_expect(64, pattern ^ 64'h5555);

      // one field alone
      ring_write(REGISTER_COEF_INDEX, 16'd9);
      ring_write(REGISTER_COEF_A_Q, 16'h8001);
      coefficient_expect(9, {identity_coefficient(9)[63:32], 16'h8001, identity_coefficient(9)[15:0]});

      coefficient_write(5, identity_coefficient(5));
      coefficient_write(123, identity_coefficient(123));
      coefficient_write(64, identity_coefficient(64));
      coefficient_write(9, identity_coefficient(9));
      coefficient_expect(9, identity_coefficient(9));
    end

    // REFERENCE
    phase("reference");
    // bins 0 and 1 share a reference word
    pattern = {$urandom, $urandom};
    reference_write(0, pattern[31:0]);
    reference_write(1, pattern[63:32]);
    reference_write(77, ~pattern[31:0]);
    reference_write(127, pattern[47:16]);
    reference_expect(0, pattern[31:0]);
    reference_expect(1, pattern[63:32]);
    reference_expect(77, ~pattern[31:0]);
    reference_expect(127, pattern[47:16]);
    ring_write(REGISTER_REF_INDEX, 16'd1);
    ring_write(REGISTER_REF_Q, 16'h7FFF);
    reference_expect(1, {16'h7FFF, pattern[47:32]});
    reference_expect(0, pattern[31:0]);

    // BAD ADDRESSES
    phase("bad addresses");
    values = '{16'h0010, 16'h001F, 16'h0080, 16'h00FF};
    foreach (values[index]) begin
      ring_expect_error(1'b0, values[index][7:0], 16'd0, ERROR_BAD_ADDRESS);
      ring_expect_error(1'b1, values[index][7:0], 16'hA5A5, ERROR_BAD_ADDRESS);
    end
    ring_expect_error(1'b0, 8'h40 | 8'($urandom % 64), 16'd0, ERROR_BAD_ADDRESS);

    // BACK-TO-BACK REQUESTS
    phase("back-to-back requests");
    ring_back_to_back();
  endtask

  task automatic test_ring();
    logic [15:0] status;

    scan_clock_enable = 1'b1;
    ring_background = 1'b1;
    capture_garbage = 1'b1;
    latency_check = 1'b1;
    stream_clear();
    stream_append_file(0);
    stream_refill_source = 0;
    stream_refill = 1'b1;
    player_mode = PLAYER_FULL;
    bring_up();

    // INPUT AT FULL RATE
    phase("input at full rate");
    wait_dsp(400);
    ring_register_pass(1'b1);
    stream_refill = 1'b0;
    wait_stream_done(8 * stream_length);

    // INPUT IDLE
    phase("input idle");
    ring_register_pass(1'b0);

    // REFUSED ACCESSES WHILE AN UPDATE WAITS FOR ITS CAPTURE
    phase("refused accesses while an update waits for its capture");
    capture_garbage = 1'b0;
    ring_write(REGISTER_CAPTURE_MODE, 16'd0);
    ring_write(REGISTER_COEF_INDEX, 16'd3);
    reference_write(3, 32'h1357_9BDF);
    engine_start();
    status_wait(STATUS_BUSY, STATUS_BUSY, 3, status);
    ring_expect_error(1'b1, REGISTER_COEF_A_I, 16'h1234, ERROR_REFUSED);
    ring_expect_error(1'b1, REGISTER_COEF_B_Q, 16'h1234, ERROR_REFUSED);
    ring_expect_error(1'b1, REGISTER_REF_I, 16'h1234, ERROR_REFUSED);
    ring_read_expect(REGISTER_STATUS, STATUS_READY | STATUS_BUSY | STATUS_WRITE_REFUSED);
    ring_write(REGISTER_CONTROL, CONTROL_START);
    ring_write(REGISTER_CONTROL, CONTROL_CLEAR_ERRORS);
    ring_read_expect(REGISTER_STATUS, STATUS_READY | STATUS_BUSY);

    // refused coefficient reads set no error bit, reference reads are served
    ring_expect_error(1'b0, REGISTER_COEF_A_I, 16'd0, ERROR_REFUSED);
    ring_expect_error(1'b0, REGISTER_COEF_B_Q, 16'd0, ERROR_REFUSED);
    reference_expect(3, 32'h1357_9BDF);
    ring_read_expect(REGISTER_STATUS, STATUS_READY | STATUS_BUSY);

    // FREEZE abandons the waiting update, and the fields open again while frozen
    ring_write(REGISTER_CONTROL, CONTROL_FREEZE);
    ring_read_expect(REGISTER_STATUS, STATUS_READY | STATUS_FROZEN);
    ring_write(REGISTER_COEF_A_I, 16'h1234);
    ring_read_expect(REGISTER_COEF_A_I, 16'h1234);
    reference_write(3, 32'h2468_ACE0);
    reference_expect(3, 32'h2468_ACE0);
    ring_write(REGISTER_CONTROL, 16'd0);
    ring_read_expect(REGISTER_STATUS, STATUS_READY);
  endtask

  // TEST: RESETS
  task automatic ring_request_during_dsp_reset();
    logic [1:0] opcode;
    logic [15:0] result;

    dac_run_check = 1'b0;
    dsp_rst_n = 1'b0;
    wait_ns(25.0);
    ring_access(1'b0, REGISTER_ID, 16'd0, opcode, result);
    if (opcode !== OPCODE_RESPONSE_ERROR || result !== ERROR_NOT_READY) begin
      report_error($sformatf("read during a dsp_clk reset answered with opcode %0d data %04h", opcode, result));
    end
    dsp_rst_n = 1'b1;
    wait_dsp(2);
    stream_restart();
    dac_run_check = 1'b1;
  endtask

  real pulse_offset_ns;
  bit pulse_done;

  task automatic reset_after_request();
    while (ring_queue_word.size() > 0) begin
      @(negedge ring_domain_clock);
    end
    wait_ns(pulse_offset_ns);
    dsp_reset_pulse(3.4);
    pulse_done = 1'b1;
  endtask

  task automatic ring_reset_during_request();
    while (ring_queue_word.size() > 0) begin
      @(negedge ring_domain_clock);
    end
    wait_ring(2);
    ring_reset_pulse(4);
    pulse_done = 1'b1;
  endtask

  // A short dsp_clk reset at several points of a write. The reset clears the register, and a
  // replayed request would set it again.
  task automatic short_reset_during_request(input real offset_ns);
    logic [1:0] opcode;
    logic [15:0] result;

    pulse_offset_ns = offset_ns;
    pulse_done = 1'b0;
    fork
      reset_after_request();
    join_none
    ring_access(1'b1, REGISTER_CAPTURE_DELAY, 16'h0155, opcode, result);
    while (!pulse_done) begin
      wait_dsp(1);
    end

    if (opcode !== OPCODE_RESPONSE_ERROR || result !== ERROR_NOT_READY) begin
      report_error($sformatf("write across a short reset answered with opcode %0d data %04h", opcode, result));
    end

    wait_ready(400);
    ring_read_expect(REGISTER_CAPTURE_DELAY, 16'd0);
  endtask

  // A short dsp_clk reset that ends just before a write enters the node. The node still sees the
  // domain ready, so the request reaches the dsp_clk side during the fill.
  task automatic short_reset_before_request(input real lead_ns);
    logic [32:0] seen;
    int tag;

    @(negedge ring_domain_clock);
    wait_ns(0.001);
    ring_post_at(ring_request_word(1'b1, REGISTER_CAPTURE_DELAY, 16'h0133), RING_RESPONSE, ring_cycle, tag);
    wait_ns(10.0 - lead_ns - 0.001);
    dsp_reset_pulse(3.4);
    ring_wait_result(tag, seen);
    @(negedge ring_domain_clock);

    if (seen[31:30] !== OPCODE_RESPONSE_ERROR || seen[15:0] !== ERROR_NOT_READY) begin
      report_error($sformatf("write entering %0.1f ns after a short reset began answered %08h", lead_ns,
                             seen[31:0]));
    end

    wait_ready(400);
    ring_read_expect(REGISTER_CAPTURE_DELAY, 16'd0);
  endtask

  // a coefficient write at several points of the identity fill
  task automatic write_during_fill(input real offset_ns);
    logic [1:0] opcode;
    logic [15:0] result;
    logic [15:0] bin;

    dsp_reset_pulse(20.0);
    wait_ns(offset_ns);
    ring_access(1'b1, REGISTER_COEF_A_I, 16'h5A5A, opcode, result);
    wait_ready(400);
    ring_read(REGISTER_COEF_INDEX, bin);

    if (opcode === OPCODE_RESPONSE_OK && result === 16'h5A5A) begin
      ring_read_expect(REGISTER_COEF_A_I, 16'h5A5A);
      ring_write(REGISTER_COEF_A_I, identity_coefficient(int'(bin[6:0]))[15:0]);
    end
    else if (opcode === OPCODE_RESPONSE_ERROR && result === ERROR_NOT_READY) begin
      ring_read_expect(REGISTER_COEF_A_I, identity_coefficient(int'(bin[6:0]))[15:0]);
    end
    else begin
      report_error($sformatf("write %0.1f ns after a dsp_clk reset answered with opcode %0d data %04h",
                             offset_ns, opcode, result));
    end
  endtask

  // a read of ID entering the node a given number of ring cycles after ring_rst_n rises
  task automatic request_after_ring_reset(input int cycles);
    logic [32:0] word;
    logic [32:0] seen;

    word = ring_request_word(1'b0, REGISTER_ID, 16'd0);
    ring_reset_pulse(5);
    wait_ring(cycles);
    ring_transfer(word, RING_EITHER, seen);

    if (seen === word && cycles <= RING_RELEASE_CYCLES) begin
      return;
    end

    if (cycles < RING_RELEASE_CYCLES) begin
      report_error($sformatf("read of ID %0d cycles after a ring reset was executed", cycles));
    end

    if (seen[31:0] !== {OPCODE_RESPONSE_OK, slice_id, REGISTER_ID, ID_VALUE} || seen[32] !== 1'b1) begin
      report_error($sformatf("read of ID %0d cycles after a ring reset left as %0d:%08h", cycles, seen[32],
                             seen[31:0]));
    end
  endtask

  task automatic test_resets();
    logic [15:0] status;
    logic [32:0] seen;
    logic [32:0] word;
    int start_entry;
    int before_tag;
    int after_tag;

    scan_clock_enable = 1'b1;
    ring_background = 1'b1;
    capture_garbage = 1'b1;
    latency_check = 1'b1;
    stream_clear();
    stream_append_file(0);
    stream_refill_source = 0;
    stream_refill = 1'b1;
    player_mode = PLAYER_FULL;
    bring_up();
    wait_dsp(1200);

    // DSP RESET IN MID-TRAFFIC
    phase("dsp reset in mid-traffic");
    ring_request_during_dsp_reset();
    wait_ready(400);
    wait_dsp(900);
    short_reset_during_request(0.0);
    short_reset_during_request(7.0);
    short_reset_during_request(16.0);
    short_reset_before_request(2.0);
    short_reset_before_request(6.0);
    short_reset_before_request(9.0);
    wait_dsp(600);

    // MON RESET IN MID-TRAFFIC
    phase("mon reset in mid-traffic");
    mon_reset_pulse(23.0);
    capture_queue.push_back({$urandom, $urandom});
    ring_read_expect(REGISTER_STATUS, STATUS_READY);

    // RING RESET IN MID-TRAFFIC
    phase("ring reset in mid-traffic");
    ring_reset_pulse(3);
    wait_ring(2);
    ring_reset_pulse(12);
    wait_ring_node();
    ring_read_expect(REGISTER_ID, ID_VALUE);

    // a request of this slice that enters while the node is in reset is not executed
    ring_rst_n = 1'b0;
    wait_ring(4);
    word = ring_request_word(1'b1, REGISTER_STEP, 16'd12);
    ring_transfer(word, RING_PASS, seen);
    ring_rst_n = 1'b1;
    wait_ring_node();
    ring_read_expect(REGISTER_STEP, 16'd4);

    // a write caught in the node by a ring reset leaves invalid, and the dsp_clk side completes it
    word = ring_request_word(1'b1, REGISTER_STEP, 16'd13);
    pulse_done = 1'b0;
    fork
      ring_reset_during_request();
    join_none
    ring_transfer(word, RING_PASS, seen);
    while (!pulse_done) begin
      wait_ring(1);
    end
    wait_ring_node();
    ring_read_expect(REGISTER_STEP, 16'd13);
    ring_write(REGISTER_STEP, 16'd4);

    for (int cycles = RING_RELEASE_CYCLES - 2; cycles <= RING_RELEASE_CYCLES + 1; cycles++) begin
      request_after_ring_reset(cycles);
    end

    // RING RESET AFTER ODD AND EVEN REQUEST COUNTS
    phase("ring reset after odd and even request counts");
    ring_reset_pulse(4);
    wait_ring_node();
    ring_write(REGISTER_CAPTURE_DELAY, 16'h02A5);
    dsp_reset_pulse(20.0);
    wait_ready(400);
    ring_reset_pulse(4);
    wait_ring_node();
    ring_read_expect(REGISTER_CAPTURE_DELAY, 16'd0);
    ring_write(REGISTER_CAPTURE_DELAY, 16'h02A5);
    dsp_reset_pulse(20.0);
    wait_ready(400);
    ring_reset_pulse(4);
    wait_ring_node();
    ring_read_expect(REGISTER_CAPTURE_DELAY, 16'd0);
    ring_read_expect(REGISTER_STEP, 16'd4);
    ring_write(REGISTER_STEP, 16'd11);
    dsp_reset_pulse(20.0);
    wait_ready(400);
    ring_reset_pulse(4);
    wait_ring_node();
    ring_read_expect(REGISTER_STEP, 16'd4);
    wait_dsp(300);

    // MON RESET DURING AN UPDATE
    phase("mon reset during an update");
    capture_garbage = 1'b0;
    ring_write(REGISTER_CAPTURE_MODE, 16'd0);
    engine_start();
    status_wait(STATUS_BUSY, STATUS_BUSY, 3, status);
    wait_after_start(CAPTURE_SETTLE_NS);
    mon_reset_pulse(31.0);
    capture_garbage = 1'b1;
    status_wait(STATUS_BUSY, 16'd0, 10, status);
    check_equal("STATUS after a mon_clk reset during an update", 64'(status),
                64'(STATUS_READY | STATUS_CAPTURE_ABORTED));
    coefficient_expect(2, identity_coefficient(2));
    ring_write(REGISTER_CONTROL, CONTROL_CLEAR_ERRORS);
    ring_read_expect(REGISTER_STATUS, STATUS_READY);

    // traffic stops before the coefficients change
    stream_refill = 1'b0;
    player_mode = PLAYER_OFF;
    wait_dsp(800);

    // CAPTURE TIME-OUT
    // No monitor beat comes, so the engine gives up 65,536 cycles after its request. With the
    // input idle the request comes a fixed time after START, so one poll lands just before the
    // time-out and the next one 16 ring cycles later.
    phase("capture time-out");
    capture_garbage = 1'b0;
    ring_transfer(ring_request_word(1'b1, REGISTER_CONTROL, CONTROL_START), RING_RESPONSE, seen);
    start_entry = ring_entry_cycle[(ring_next_tag + 255) % 256];
    check_equal("response to START", 64'(seen[31:0]),
                64'({OPCODE_RESPONSE_OK, slice_id, REGISTER_CONTROL, CONTROL_START}));
    ring_read_expect(REGISTER_STATUS, STATUS_READY | STATUS_BUSY);
    ring_post_at(ring_request_word(1'b0, REGISTER_STATUS, 16'd0), RING_RESPONSE, start_entry + TIMEOUT_LAST_BUSY,
                 before_tag);
    ring_post_at(ring_request_word(1'b0, REGISTER_STATUS, 16'd0), RING_RESPONSE,
                 start_entry + TIMEOUT_LAST_BUSY + RING_LATENCY, after_tag);
    ring_wait_result(before_tag, seen);
    check_equal("STATUS just before the capture time-out", 64'(seen[31:0]),
                64'({OPCODE_RESPONSE_OK, slice_id, REGISTER_STATUS, STATUS_READY | STATUS_BUSY}));
    ring_wait_result(after_tag, seen);
    check_equal("STATUS just after the capture time-out", 64'(seen[31:0]),
                64'({OPCODE_RESPONSE_OK, slice_id, REGISTER_STATUS, STATUS_READY | STATUS_CAPTURE_TIMEOUT}));
    @(negedge ring_domain_clock);
    ring_write(REGISTER_CONTROL, CONTROL_CLEAR_ERRORS);
    ring_read_expect(REGISTER_STATUS, STATUS_READY);

    // an update after the abort and the time-out takes its capture and reaches pass B
    ring_write(REGISTER_CAPTURE_MODE, 16'd0);
    engine_start();
    wait_after_start(CAPTURE_SETTLE_NS);
    for (int beat = 0; beat < 64; beat++) begin
      capture_queue.push_back({$urandom, $urandom});
    end
    capture_wait_sent();
    status_wait(STATUS_PASS_B, STATUS_PASS_B, ENGINE_POLLS, status);
    check_equal("STATUS in pass B of an update that follows a time-out", 64'(status),
                64'(STATUS_READY | STATUS_BUSY | STATUS_PASS_B));
    ring_write(REGISTER_CONTROL, CONTROL_FREEZE);
    ring_read_expect(REGISTER_STATUS, STATUS_READY | STATUS_FROZEN);
    ring_write(REGISTER_CONTROL, 16'd0);
    ring_read_expect(REGISTER_STATUS, STATUS_READY);
    capture_garbage = 1'b1;

    // WRITES DURING THE IDENTITY FILL
    phase("writes during the identity fill");
    // the offsets cross the end of the fill as the ring node sees it
    for (int offset = 0; offset <= 140; offset += 10) begin
      write_during_fill(real'(offset));
    end
  endtask

  // TEST: PASSTHROUGH
  task automatic test_passthrough();
    scan_clock_enable = 1'b1;
    ring_background = 1'b1;
    capture_garbage = 1'b1;
    stream_clear();
    stream_append_file(0);
    stream_refill_source = 0;
    stream_refill = 1'b1;
    player_mode = PLAYER_FULL;
    bring_up();
    wait_dsp(700);

    // rx_out is checked every cycle, so each reset length only has to happen
    dsp_reset_pulse(3.3);
    wait_ready(400);
    wait_dsp(300);
    dsp_reset_pulse(57.0);
    wait_ready(400);
    wait_dsp(900);
    stream_refill = 1'b0;
    wait_stream_done(8 * stream_length);
  endtask

  // ENGINE VECTORS
  logic [63:0] engine_capture [64];
  logic [31:0] engine_reference [128];
  logic [63:0] engine_before [128];
  logic [63:0] engine_after_a [128];
  logic [63:0] engine_after_b [128];
  logic [15:0] engine_step;
  logic [15:0] engine_delay_estimate;

  task automatic load_engine_case(input string name);
    logic [63:0] values [FILE_LIMIT];
    string prefix;
    int count;

    prefix = {"tests/cases/engine_", name, "_"};

    count = read_hex_file({prefix, "capture.hex"}, values);
    if (count != 64) begin
      report_error($sformatf("engine case %s has %0d capture beats", name, count));
    end
    for (int beat = 0; beat < 64; beat++) begin
      engine_capture[beat] = values[beat];
    end

    count = read_hex_file({prefix, "reference.hex"}, values);
    if (count != 128) begin
      report_error($sformatf("engine case %s has %0d reference bins", name, count));
    end
    for (int bin = 0; bin < 128; bin++) begin
      engine_reference[bin] = values[bin][31:0];
    end

    count = read_hex_file({prefix, "before.hex"}, values);
    if (count != 128) begin
      report_error($sformatf("engine case %s has %0d starting coefficients", name, count));
    end
    for (int bin = 0; bin < 128; bin++) begin
      engine_before[bin] = values[bin];
    end

    count = read_hex_file({prefix, "after_a.hex"}, values);
    if (count != 128) begin
      report_error($sformatf("engine case %s has %0d coefficients after pass A", name, count));
    end
    for (int bin = 0; bin < 128; bin++) begin
      engine_after_a[bin] = values[bin];
    end

    count = read_hex_file({prefix, "after_b.hex"}, values);
    if (count != 128) begin
      report_error($sformatf("engine case %s has %0d coefficients after pass B", name, count));
    end
    for (int bin = 0; bin < 128; bin++) begin
      engine_after_b[bin] = values[bin];
    end

    count = read_hex_file({prefix, "registers.hex"}, values);
    if (count != 2) begin
      report_error($sformatf("engine case %s has %0d register values", name, count));
    end
    engine_step = values[0][15:0];
    engine_delay_estimate = values[1][15:0];
  endtask

  task automatic engine_load_reference();
    for (int bin = 0; bin < 128; bin++) begin
      reference_write(bin, engine_reference[bin]);
    end
  endtask

  task automatic engine_load_before();
    for (int bin = 0; bin < 128; bin++) begin
      if (engine_before[bin] !== identity_coefficient(bin)) begin
        coefficient_write(bin, engine_before[bin]);
      end
    end
  endtask

  task automatic engine_expect_coefficients(input string what, ref logic [63:0] expected [128]);
    logic [63:0] word;
    int mismatches;

    mismatches = 0;
    for (int bin = 0; bin < 128; bin++) begin
      coefficient_read(bin, word);
      if (word !== expected[bin]) begin
        mismatches = mismatches + 1;
        if (mismatches <= 4) begin
          report_error($sformatf("%s: bin %0d reads %016h, expected %016h", what, bin, word, expected[bin]));
        end
      end
    end

    if (mismatches > 0) begin
      report_error($sformatf("%s: %0d of 128 bins differ", what, mismatches));
    end
  endtask

  task automatic engine_send_capture(input int gap_percent);
    capture_gap_percent = gap_percent;
    for (int beat = 0; beat < 64; beat++) begin
      capture_queue.push_back(engine_capture[beat]);
    end
    capture_wait_sent();
    capture_gap_percent = 0;
  endtask

  // TEST: UPDATE
  // The input is idle while the engine reads its coefficient slope, so it asks for the capture
  // about 885 cycles after START and the CAPTURE_DELAY window of 1023 mon_clk cycles starts
  // then. Zero blocks flow from the end of the capture, so both sweeps follow the correction's
  // reads while the DAC output stays zero.
  task automatic test_update();
    logic [15:0] status;
    int bin_list [6];

    scan_clock_enable = 1'b1;
    ring_background = 1'b1;
    capture_garbage = 1'b0;
    load_engine_case("offset0");
    stream_clear();
    player_mode = PLAYER_OFF;
    bring_up();

    engine_load_reference();
    ring_write(REGISTER_STEP, engine_step);
    ring_write(REGISTER_CAPTURE_MODE, 16'd0);
    ring_write(REGISTER_CAPTURE_DELAY, 16'd1023);
    ring_read_expect(REGISTER_STATUS, STATUS_READY);

    // beats before the delay has run out are not stored
    engine_start();
    capture_garbage = 1'b1;
    wait_after_start(1023.0 * 1.25 + 500.0);
    capture_garbage = 1'b0;
    status_read(status);
    check_equal("STATUS while the capture waits", 64'(status), 64'(STATUS_READY | STATUS_BUSY));
    wait_after_start(CAPTURE_SETTLE_NS + 1023.0 * 1.25 + 200.0);
    engine_send_capture(25);
    capture_garbage = 1'b1;

    stream_append_zero_blocks(2);
    player_mode = PLAYER_FULL;
    zero_feed = 1'b1;
    fork
      zero_feeder();
    join_none

    engine_wait_idle(status);
    check_equal("STATUS after the update", 64'(status), 64'(STATUS_READY | 16'h0100));
    ring_read_expect(REGISTER_DELAY_ESTIMATE, engine_delay_estimate);
    engine_expect_coefficients("coefficients after both passes", engine_after_b);

    // the reference words are not scratch
    bin_list = '{0, 1, 63, 64, 101, 127};
    foreach (bin_list[index]) begin
      reference_expect(bin_list[index], engine_reference[bin_list[index]]);
    end

    zero_feed = 1'b0;
    wait_stream_done(8 * stream_length);
  endtask

  // TEST: CAPTURE
  // A case whose capture is late by a fraction of a sample, from coefficients left by earlier
  // updates. The capture waits for a marker while the input is idle.
  task automatic test_capture();
    logic [15:0] status;

    scan_clock_enable = 1'b1;
    ring_background = 1'b1;
    capture_garbage = 1'b1;
    load_engine_case("fraction");
    stream_clear();
    player_mode = PLAYER_OFF;
    bring_up();

    engine_load_before();
    engine_load_reference();
    ring_write(REGISTER_STEP, engine_step);
    ring_read_expect(REGISTER_CAPTURE_MODE, 16'd1);

    // no marker comes while the input is idle, so beats are not stored
    ring_write(REGISTER_CAPTURE_DELAY, 16'd700);
    engine_start();
    wait_after_start(CAPTURE_SETTLE_NS);
    ring_read_expect(REGISTER_STATUS, STATUS_READY | STATUS_BUSY);

    // the first block gives the marker, and beats within CAPTURE_DELAY of it are not stored
    stream_append_zero_blocks(4);
    player_mode = PLAYER_FULL;
    zero_feed = 1'b1;
    fork
      zero_feeder();
    join_none

    // the waits below count from the first beat of traffic
    start_time = $realtime;
    wait_after_start(700.0 * 1.25 - 150.0);
    capture_garbage = 1'b0;
    wait_after_start(700.0 * 1.25 + 600.0);
    engine_send_capture(0);
    capture_garbage = 1'b1;

    engine_wait_idle(status);
    check_equal("STATUS after the update", 64'(status), 64'(STATUS_READY | 16'h0100));
    ring_read_expect(REGISTER_DELAY_ESTIMATE, engine_delay_estimate);
    zero_feed = 1'b0;
    player_mode = PLAYER_OFF;
    engine_expect_coefficients("coefficients after both passes", engine_after_b);
  endtask

  // TEST: FREEZE
  // Clocks repeat every ring cycle, so an update started at a ring negedge with the input idle
  // runs the same way each time. A first update finds the ring cycle at which PASS_B is first
  // seen. The pass A sweep ends just before that and lasts about 83 ring cycles, so a FREEZE 30
  // cycles ahead of the last poll without PASS_B lands inside it.
  localparam int FREEZE_LEAD = 30;

  task automatic engine_aligned_start(output int start_entry);
    logic [32:0] seen;

    ring_transfer(ring_request_word(1'b1, REGISTER_CONTROL, CONTROL_START), RING_RESPONSE, seen);
    start_entry = ring_entry_cycle[(ring_next_tag + 255) % 256];
    check_equal("response to START", 64'(seen[31:0]),
                64'({OPCODE_RESPONSE_OK, slice_id, REGISTER_CONTROL, CONTROL_START}));
    wait_ring(int'(CAPTURE_SETTLE_NS / 10.0));
    for (int beat = 0; beat < 64; beat++) begin
      capture_queue.push_back(engine_capture[beat]);
    end
  endtask

  // A from pass A in every bin, and B as it was before the update. Pass B of this case rewrites B
  // in every bin, so every fourth bin shows whether it ran.
  task automatic engine_expect_pass_a(input string what, ref logic [63:0] after_a [128],
                                      ref logic [63:0] starting [128]);
    logic [63:0] word;
    logic [63:0] expected;
    logic [15:0] field;
    int mismatches;

    mismatches = 0;
    for (int bin = 0; bin < 128; bin++) begin
      expected = {starting[bin][63:32], after_a[bin][31:0]};
      word = expected;
      ring_write(REGISTER_COEF_INDEX, 16'(bin));
      for (int position = 0; position < ((bin % 4 == 0) ? 4 : 2); position++) begin
        ring_read(REGISTER_COEF_A_I + 8'(position), field);
        word[16 * position +: 16] = field;
      end
      if (word !== expected) begin
        mismatches = mismatches + 1;
        if (mismatches <= 4) begin
          report_error($sformatf("%s: bin %0d reads %016h, expected %016h", what, bin, word, expected));
        end
      end
    end

    if (mismatches > 0) begin
      report_error($sformatf("%s: %0d of 128 bins differ", what, mismatches));
    end
  endtask

  task automatic test_freeze();
    logic [15:0] status;
    logic [15:0] clips;
    int start_entry;
    int last_without;
    int polls;

    scan_clock_enable = 1'b1;
    ring_background = 1'b1;
    capture_garbage = 1'b0;
    load_engine_case("offset0");
    stream_clear();
    player_mode = PLAYER_OFF;
    bring_up();
    engine_load_reference();
    ring_write(REGISTER_STEP, engine_step);
    ring_write(REGISTER_CAPTURE_MODE, 16'd0);

    // FREEZE BETWEEN THE SWEEPS
    // polls until PASS_B shows, then FREEZE abandons pass B long before its sweep
    engine_aligned_start(start_entry);
    last_without = -1;
    status = 16'd0;
    polls = 0;
    while ((status & STATUS_PASS_B) == 0 && polls < ENGINE_POLLS) begin
      status_read(status);
      if ((status & STATUS_PASS_B) == 0) begin
        last_without = ring_entry_cycle[(ring_next_tag + 255) % 256] - start_entry;
      end
      polls = polls + 1;
    end

    if ((status & STATUS_PASS_B) == 0) begin
      report_error("PASS_B was never seen during an update");
      return;
    end

    ring_write(REGISTER_CONTROL, CONTROL_FREEZE);
    engine_wait_idle(status);
    check_equal("STATUS after a freeze between the sweeps", 64'(status), 64'(STATUS_READY | STATUS_FROZEN));
    for (int bin = 0; bin < 128; bin += 7) begin
      coefficient_expect(bin, engine_after_a[bin]);
    end

    // START while frozen is ignored
    ring_write(REGISTER_CONTROL, CONTROL_FREEZE | CONTROL_START);
    wait_ring(30);
    ring_read_expect(REGISTER_STATUS, STATUS_READY | STATUS_FROZEN);
    ring_write(REGISTER_CONTROL, 16'd0);
    ring_read_expect(REGISTER_STATUS, STATUS_READY);

    // FREEZE INSIDE THE PASS A SWEEP
    // the reference memory has no reset and keeps its bins through a dsp_clk reset
    dsp_reset_pulse(20.0);
    wait_ready(400);
    ring_write(REGISTER_STEP, engine_step);
    ring_write(REGISTER_CAPTURE_MODE, 16'd0);
    engine_aligned_start(start_entry);
    ring_write_at(REGISTER_CONTROL, CONTROL_FREEZE, start_entry + last_without - FREEZE_LEAD);
    engine_wait_idle(status);
    check_equal("STATUS after a freeze in the pass A sweep", 64'(status), 64'(STATUS_READY | STATUS_FROZEN));

    // a DAC_CLIPS read touches no CONTROL bit, so the engine stays frozen and pass B never runs
    clips_read("frozen in the pass A sweep", clips);
    ring_read_expect(REGISTER_STATUS, STATUS_READY | STATUS_FROZEN);
    engine_expect_pass_a("coefficients after a freeze in the pass A sweep", engine_after_a, engine_before);
    ring_read_expect(REGISTER_STATUS, STATUS_READY | STATUS_FROZEN);
    ring_write(REGISTER_CONTROL, 16'd0);

    // FREEZE BEFORE THE PASS A SWEEP
    dsp_reset_pulse(20.0);
    wait_ready(400);
    ring_write(REGISTER_STEP, engine_step);
    ring_write(REGISTER_CAPTURE_MODE, 16'd0);
    engine_aligned_start(start_entry);
    ring_write_at(REGISTER_CONTROL, CONTROL_FREEZE, start_entry + last_without / 2);
    engine_wait_idle(status);
    check_equal("STATUS after a freeze before any sweep", 64'(status), 64'(STATUS_READY | STATUS_FROZEN));
    for (int bin = 0; bin < 128; bin += 9) begin
      coefficient_expect(bin, identity_coefficient(bin));
    end
    ring_write(REGISTER_CONTROL, 16'd0);
    ring_read_expect(REGISTER_STATUS, STATUS_READY);
  endtask

  // TEST: CLIPS
  // Bin 0 with a gain just below 2 and a constant input clip all four components of every beat
  // after the first block, three clips per cycle at the full input rate. The count therefore
  // reaches 0xFFFF about 21,850 cycles after a read.
  localparam int CLIPPING_BLOCKS = 200;
  localparam int SATURATION_BLOCKS = 480;
  localparam int BACK_TO_BACK_READS = 20;
  localparam int SATURATION_MARGIN = 6000;

  task automatic test_clips();
    logic [15:0] value;
    logic [32:0] word;
    logic [32:0] seen;
    int tags [BACK_TO_BACK_READS];
    int entry;
    int tag;

    scan_clock_enable = 1'b1;
    ring_background = 1'b1;
    capture_garbage = 1'b1;
    stream_clear();
    player_mode = PLAYER_OFF;
    bring_up();

    // GAIN ABOVE ONE
    phase("gain above one");
    for (int bin = 0; bin < 128; bin++) begin
      if (clipping_coefficients[bin] !== identity_coefficient(bin)) begin
        coefficient_write(bin, clipping_coefficients[bin]);
        coefficient_expect(bin, clipping_coefficients[bin]);
      end
    end
    clips_read("no traffic", value);

    // BACK-TO-BACK READS
    // each read enters 16 ring cycles after the one before, the first cycle in which it is not BUSY
    phase("back-to-back reads at full clipping");
    stream_append_file(SOURCE_CLIPPING);
    stream_append_steady(CLIPPING_BLOCKS);
    player_mode = PLAYER_FULL;
    wait_dsp(600);
    entry = ring_cycle + 2;
    for (int index = 0; index < BACK_TO_BACK_READS; index++) begin
      ring_post_at(ring_request_word(1'b0, REGISTER_DAC_CLIPS, 16'd0), RING_RESPONSE, entry + RING_LATENCY * index,
                   tags[index]);
    end
    for (int index = 0; index < BACK_TO_BACK_READS; index++) begin
      ring_wait_result(tags[index], seen);
      if (seen[31:30] !== OPCODE_RESPONSE_OK) begin
        report_error($sformatf("back-to-back read %0d of DAC_CLIPS answered %08h", index, seen[31:0]));
      end
      else begin
        clips_check(tags[index], seen[15:0], $sformatf("back-to-back read %0d", index));
      end
    end
    @(negedge ring_domain_clock);

    // WRITES
    phase("writes at full clipping");
    ring_write(REGISTER_DAC_CLIPS, 16'h0000);
    ring_write(REGISTER_DAC_CLIPS, 16'hFFFF);
    clips_read("after two writes", value);

    // RING RESET IN MID-TRAFFIC
    // Reads enter in every ring cycle from while the node still holds its reset, so the first one
    // that it executes finds every clip since the read before the reset.
    phase("ring reset at full clipping");
    ring_reset_pulse(5);
    clips_read_run(ring_cycle + RING_RELEASE_CYCLES - 4, 22, READ_PASSED, "after a ring reset", value);

    // TOTAL
    phase("total after the traffic");
    stream_end_soon();
    wait_stream_done(4000);
    clips_expect_total("clipping stream");

    // READ LOST TO A RING RESET
    phase("read lost to a ring reset");
    stream_append_file(SOURCE_CLIPPING);
    wait_stream_done(4000);
    if (clips_low == clips_base_high) begin
      report_error("no clips to lose before the ring reset");
    end
    word = ring_request_word(1'b0, REGISTER_DAC_CLIPS, 16'd0);
    pulse_done = 1'b0;
    fork
      ring_reset_during_request();
    join_none
    ring_transfer(word, RING_PASS, seen);
    tag = (ring_next_tag + 255) % 256;
    while (!pulse_done) begin
      wait_ring(1);
    end
    wait_ring_node();
    clips_lost(tag);
    clips_read("after a read lost to a ring reset", value);
    check_equal("DAC_CLIPS after a read lost to a ring reset", 64'(value), 64'd0);

    // SATURATION
    phase("saturation at full clipping");
    stream_append_file(SOURCE_CLIPPING);
    stream_append_steady(SATURATION_BLOCKS);
    while (clips_low - clips_base_high < CLIP_LIMIT + SATURATION_MARGIN) begin
      wait_dsp(100);
    end
    clips_read("after the count reached 0xFFFF", value);
    check_equal("DAC_CLIPS well after it reached 0xFFFF", 64'(value), 64'(CLIP_LIMIT));
    clips_read("after a read at 0xFFFF", value);

    // DSP RESET IN MID-TRAFFIC
    // Reads enter in every ring cycle once the node has seen the reset. Those before the end of
    // the identity fill are answered NOT_READY, and the first executed one finds 0.
    phase("dsp reset at full clipping");
    wait_dsp(500);
    player_mode = PLAYER_OFF;
    fork
      dsp_reset_pulse(25.0);
    join_none
    wait_ring(5);
    clips_read_run(ring_cycle + 1, 24, READ_NOT_READY, "after a dsp_clk reset", value);
    check_equal("first DAC_CLIPS read executed after a dsp_clk reset", 64'(value), 64'd0);
    coefficient_expect(0, identity_coefficient(0));
    clips_read("input idle after the dsp_clk reset", value);
  endtask

  // TEST: OCC
  // The receive pass-through registers sit on the dsp_clk controller's output, so rx_out moves
  // once per clock pulse that reaches them. rx_in carries a tag per capture and the cycle number,
  // so each pulse after the first moves a tagged word to rx_out.
  logic [3:0] occ_previous;

  task automatic occ_shift(input int dsp_count, input int mon_count);
    logic [7:0] bits;
    logic [7:0] seen;

    bits[3:0] = 4'($urandom);
    bits[4] = dsp_count[0];
    bits[5] = dsp_count[1];
    bits[6] = mon_count[0];
    bits[7] = mon_count[1];

    for (int shift = 0; shift < 8; shift++) begin
      @(negedge scan_clk);
      seen[shift] = scan_out[10];
      scan_in[10] = bits[shift];
      if (shift == 0) begin
        scan_en = 1'b1;
        shift_watch = 1'b1;
      end
    end

    // unload gives the previous counts, then the bits shifted four edges earlier
    @(negedge scan_clk);
    check_equal("previous counts unloaded from chain 10", 64'(seen[3:0]), 64'(occ_previous));
    check_equal("chain 10 four shifts after scan_in", 64'(seen[7:4]), 64'(bits[3:0]));
    occ_previous = bits[7:4];
  endtask

  // scan_en falls with scan_clk low, and rises again 30 ns later
  task automatic occ_capture(input int dsp_count, input int scan_cycles);
    shift_watch = 1'b0;
    rx_tag = rx_tag + 32'd1;
    pulse_changes = 0;
    pulse_watch = 1'b1;
    scan_en = 1'b0;
    wait_dsp(25);
    pulse_watch = 1'b0;
    check_equal($sformatf("dsp_clk pulses after the first, for count %0d", dsp_count), 64'(pulse_changes),
                64'(dsp_count));
    repeat (scan_cycles) @(negedge scan_clk);
  endtask

  task automatic test_occ();
    scan_clock_enable = 1'b1;
    ring_background = 1'b1;
    capture_garbage = 1'b1;
    stream_clear();
    stream_append_file(0);
    player_mode = PLAYER_FULL;
    bring_up();
    wait_dsp(300);

    // SHIFT AND CAPTURE
    phase("shift and capture");
    player_mode = PLAYER_OFF;
    output_check = 1'b0;
    ring_check = 1'b0;
    rx_check = 1'b0;
    rx_tag_mode = 1'b1;
    rx_tag = 32'hA5000000;
    @(negedge scan_clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    wait_dsp(2);
    shift_watch = 1'b1;

    // unknown counts from power-up are shifted out first
    for (int shift = 0; shift < 4; shift++) begin
      @(negedge scan_clk);
      scan_in[10] = 1'b0;
    end
    occ_previous = 4'd0;

    occ_shift(1, 2);
    occ_capture(1, 3);
    occ_shift(3, 0);
    occ_capture(3, 3);
    occ_shift(2, 3);
    occ_capture(2, 3);
    occ_shift(0, 1);
    occ_capture(0, 3);

    // ring domain on scan_clk in capture, node held in reset
    ring_rst_n = 1'b0;
    occ_shift(1, 1);
    occ_capture(1, 18);
    ring_check = 1'b1;
    repeat (24) @(negedge scan_clk);
    ring_check = 1'b0;
    occ_shift(0, 0);

    // BACK TO FUNCTIONAL MODE
    phase("back to functional mode");
    @(negedge scan_clk);
    shift_watch = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    rx_tag_mode = 1'b0;
    dsp_rst_n = 1'b0;
    mon_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_dsp(4);
    rx_fill = 0;
    rx_check = 1'b1;
    stream_clear();
    stream_append_file(0);
    player_mode = PLAYER_FULL;
    ring_check = 1'b1;
    bring_up();
    wait_stream_done(8 * stream_length);
  endtask

  // MAIN
  task automatic initialise();
    // every bench variable is set here, because netlist runs start them at random values
    error_count = 0;
    scan_clock_enable = 1'b0;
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
    slice_id = (test_name == "ring") ? 6'd26 : 6'd37;

    stream_length = 0;
    stream_tail_zero = 1'b1;
    stream_tail_source = -1;
    stream_gap_block = 0;
    stream_refill = 1'b0;
    stream_refill_source = 0;
    player_mode = PLAYER_OFF;
    player_burst = 0;
    in_count = 0;
    out_count = 0;
    dsp_cycle = 0;
    transfer_next = 1'b0;
    output_check = 1'b0;
    dac_run_check = 1'b0;
    dac_run = 0;
    latency_check = 1'b0;
    latency_worst = 0;
    clips_clear();
    for (int index = 0; index < CLIP_HISTORY; index++) begin
      clips_history_low[index] = 0;
      clips_history_high[index] = 0;
    end
    dsp_reset_cycles = 0;
    dsp_release_cycles = 0;
    rx_check = 1'b1;
    rx_fill = -RX_SETTLE_CYCLES;
    zero_feed = 1'b0;

    ring_cycle = 0;
    ring_shift_cycle = -1;
    ring_next_tag = 0;
    ring_check = 1'b0;
    ring_background = 1'b0;
    ring_reset_cycles = 0;
    ring_release_cycles = 0;
    ring_reset_last_cycle = 0;
    for (int slot = 0; slot < 32; slot++) begin
      ring_expect_kind[slot] = RING_ANY;
      ring_expect_tag[slot] = -1;
      ring_sent_word[slot] = 33'd0;
      ring_sent_cycle[slot] = 0;
    end
    ring_entering_tag = -1;
    for (int tag = 0; tag < 256; tag++) begin
      ring_result_ready[tag] = 1'b0;
      ring_entry_dsp_cycle[tag] = 0;
    end

    capture_gap_percent = 0;
    capture_garbage = 1'b0;
    mon_reset_cycles = 0;

    shift_watch = 1'b0;
    scan_edge_seen = 1'b0;
    pulse_watch = 1'b0;
    pulse_changes = 0;
    rx_tag = 32'd0;
    rx_tag_mode = 1'b0;
    rx_out_last = 256'd0;
  endtask

  real watchdog_ns;

  task automatic finish_bench();
    $display("FIGURE cycles %0d", dsp_cycle);
    $display("RESULT test=%s errors=%0d dsp_cycles=%0d", test_name, error_count, dsp_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "loaded": test_loaded();
      "ring": test_ring();
      "resets": test_resets();
      "passthrough": test_passthrough();
      "update": test_update();
      "capture": test_capture();
      "freeze": test_freeze();
      "occ": test_occ();
      "clips": test_clips();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // WATCHDOG
  task automatic watchdog();
    #(watchdog_ns * period_scale);
    report_error($sformatf("watchdog expired after %0.0f ns", watchdog_ns * period_scale));
    finish_bench();
  endtask

  initial begin
    int seed;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("period_ns=%f", period_scale)) begin
      period_scale = 1.0;
    end

    initialise();
    load_data_path_files();
    start_clocks();

    case (test_name)
      "workload": watchdog_ns = 20000.0;
      "stalls": watchdog_ns = 40000.0;
      "loaded": watchdog_ns = 400000.0;
      "ring": watchdog_ns = 600000.0;
      "resets": watchdog_ns = 400000.0;
      "passthrough": watchdog_ns = 30000.0;
      "update": watchdog_ns = 800000.0;
      "capture": watchdog_ns = 1000000.0;
      "freeze": watchdog_ns = 1200000.0;
      "clips": watchdog_ns = 200000.0;
      default: watchdog_ns = 100000.0;
    endcase
    fork
      watchdog();
    join_none

    run_test();
    finish_bench();
  end

endmodule

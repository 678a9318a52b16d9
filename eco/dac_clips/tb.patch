--- a/tb/iqpc_slice_tb.sv
+++ b/tb/iqpc_slice_tb.sv
@@ -34,6 +34,7 @@
   localparam logic [7:0] REGISTER_REF_I = 8'h0C;
   localparam logic [7:0] REGISTER_REF_Q = 8'h0D;
   localparam logic [7:0] REGISTER_DELAY_ESTIMATE = 8'h0E;
+  localparam logic [7:0] REGISTER_DAC_CLIPS = 8'h0F;
 
   localparam logic [15:0] ID_VALUE = 16'h1C01;
 
@@ -57,6 +58,12 @@
   localparam int STREAM_LIMIT = 1 << 17;
   localparam int FILE_LIMIT = 4096;
   localparam int ERROR_PRINT_LIMIT = 20;
+  localparam int GAP_BLOCKS = 2;
+
+  // DAC CLIP COUNT
+  localparam int CLIP_LIMIT = 16'hFFFF;
+  localparam int CLIP_HISTORY = 4096;
+  localparam logic [7:0] CLIPS_UNKNOWN = 8'hFF;
 
   // EXPECTATION KINDS
   localparam int EXPECT_SKIP = 0;
@@ -71,6 +78,15 @@
   localparam int PLAYER_FULL = 1;
   localparam int PLAYER_RANDOM = 2;
 
+  localparam int SOURCE_WORKLOAD = 0;
+  localparam int SOURCE_LOADED = 1;
+  localparam int SOURCE_CLIPPING = 2;
+
+  localparam int READ_PASSED = 0;
+  localparam int READ_NOT_READY = 1;
+  localparam int READ_BUSY = 2;
+  localparam int READ_EXECUTED = 3;
+
   // PORTS
   logic dsp_clk;
   logic dsp_rst_n;
@@ -218,11 +234,21 @@
   logic [39:0] loaded_input [FILE_LIMIT];
   logic [31:0] loaded_output [FILE_LIMIT];
   logic [63:0] loaded_coefficients [128];
+  logic [39:0] clipping_input [FILE_LIMIT];
+  logic [31:0] clipping_output [FILE_LIMIT];
+  logic [63:0] clipping_coefficients [128];
+  // clipped components per output beat, then per beat of the two zero blocks after the case
+  logic [7:0] workload_clips [FILE_LIMIT];
+  logic [7:0] loaded_clips [FILE_LIMIT];
+  logic [7:0] clipping_clips [FILE_LIMIT];
   int workload_input_count;
   int workload_output_count;
   int loaded_input_count;
   int loaded_output_count;
   int loaded_coefficient_count;
+  int clipping_input_count;
+  int clipping_output_count;
+  int clipping_coefficient_count;
 
   function automatic int read_hex_file(input string name, ref logic [63:0] values [FILE_LIMIT]);
     int handle;
@@ -272,6 +298,25 @@
       loaded_coefficients[index] = values[index];
     end
 
+    clipping_input_count = read_hex_file("tests/cases/clipping_input.hex", values);
+    for (int index = 0; index < clipping_input_count; index++) begin
+      clipping_input[index] = values[index][39:0];
+    end
+
+    clipping_output_count = read_hex_file("tests/cases/clipping_output.hex", values);
+    for (int index = 0; index < clipping_output_count; index++) begin
+      clipping_output[index] = values[index][31:0];
+    end
+
+    clipping_coefficient_count = read_hex_file("tests/cases/clipping_coefficients.hex", values);
+    for (int index = 0; index < 128 && index < clipping_coefficient_count; index++) begin
+      clipping_coefficients[index] = values[index];
+    end
+
+    load_clip_file("workload", workload_output_count, workload_clips);
+    load_clip_file("loaded", loaded_output_count, loaded_clips);
+    load_clip_file("clipping", clipping_output_count, clipping_clips);
+
     if (workload_input_count <= 0 || workload_input_count % BLOCK_BEATS != 0) begin
       report_error($sformatf("workload_input.hex holds %0d beats, not whole blocks", workload_input_count));
     end
@@ -289,6 +334,29 @@
     if (loaded_coefficient_count != 128) begin
       report_error($sformatf("loaded_coefficients.hex holds %0d words", loaded_coefficient_count));
     end
+    if (clipping_input_count < 2 * BLOCK_BEATS || clipping_input_count % BLOCK_BEATS != 0) begin
+      report_error($sformatf("clipping_input.hex holds %0d beats, not two or more blocks", clipping_input_count));
+    end
+    if (clipping_output_count != clipping_input_count) begin
+      report_error($sformatf("clipping_output.hex holds %0d beats for %0d input beats", clipping_output_count,
+                             clipping_input_count));
+    end
+    if (clipping_coefficient_count != 128) begin
+      report_error($sformatf("clipping_coefficients.hex holds %0d words", clipping_coefficient_count));
+    end
+  endtask
+
+  task automatic load_clip_file(input string name, input int output_count, ref logic [7:0] clips [FILE_LIMIT]);
+    logic [63:0] values [FILE_LIMIT];
+    int count;
+
+    count = read_hex_file({"tests/cases/", name, "_clips.hex"}, values);
+    if (count != output_count + GAP_BLOCKS * BLOCK_BEATS) begin
+      report_error($sformatf("%s_clips.hex holds %0d beats for %0d output beats", name, count, output_count));
+    end
+    for (int index = 0; index < count; index++) begin
+      clips[index] = (values[index] <= 64'd4) ? values[index][7:0] : CLIPS_UNKNOWN;
+    end
   endtask
 
   // INPUT STREAM AND EXPECTED OUTPUT
@@ -297,50 +365,135 @@
   logic [39:0] stream_data [STREAM_LIMIT];
   logic [31:0] expect_data [STREAM_LIMIT];
   logic [7:0] expect_kind [STREAM_LIMIT];
+  logic [7:0] expect_clips [STREAM_LIMIT];
   int stream_length;
   bit stream_tail_zero;
+  int stream_tail_source;
+  int stream_gap_block;
   bit stream_refill;
   int stream_refill_source;
 
   function automatic void stream_clear();
     stream_length = 0;
     stream_tail_zero = 1'b1;
+    stream_tail_source = -1;
+    stream_gap_block = 0;
   endfunction
 
+  function automatic int source_beats(input int source);
+    case (source)
+      SOURCE_WORKLOAD: return workload_input_count;
+      SOURCE_LOADED: return loaded_input_count;
+      default: return clipping_input_count;
+    endcase
+  endfunction
+
+  function automatic logic [39:0] source_input(input int source, input int beat);
+    case (source)
+      SOURCE_WORKLOAD: return workload_input[beat];
+      SOURCE_LOADED: return loaded_input[beat];
+      default: return clipping_input[beat];
+    endcase
+  endfunction
+
+  function automatic logic [31:0] source_output(input int source, input int beat);
+    case (source)
+      SOURCE_WORKLOAD: return workload_output[beat];
+      SOURCE_LOADED: return loaded_output[beat];
+      default: return clipping_output[beat];
+    endcase
+  endfunction
+
+  function automatic logic [7:0] source_clips(input int source, input int beat);
+    case (source)
+      SOURCE_WORKLOAD: return workload_clips[beat];
+      SOURCE_LOADED: return loaded_clips[beat];
+      default: return clipping_clips[beat];
+    endcase
+  endfunction
+
+  // The first zero block after a file still carries the file's last samples, and the clip file
+  // gives its clips. Zero blocks after zero samples never clip.
   function automatic void stream_append_zero_blocks(input int blocks);
     for (int block = 0; block < blocks; block++) begin
       for (int beat = 0; beat < BLOCK_BEATS; beat++) begin
         stream_data[stream_length] = 40'd0;
         expect_data[stream_length] = 32'd0;
         expect_kind[stream_length] = stream_tail_zero ? 8'(EXPECT_CHECK) : 8'(EXPECT_SKIP);
+        if (stream_tail_source >= 0 && stream_gap_block < GAP_BLOCKS) begin
+          expect_clips[stream_length] = source_clips(stream_tail_source, source_beats(stream_tail_source) +
+                                                     BLOCK_BEATS * stream_gap_block + beat);
+        end
+        else begin
+          expect_clips[stream_length] = 8'd0;
+        end
         stream_length = stream_length + 1;
       end
       stream_tail_zero = 1'b1;
+      stream_gap_block = stream_gap_block + 1;
+    end
+  endfunction
+
+  function automatic void stream_check_tail();
+    stream_tail_zero = 1'b1;
+    for (int beat = stream_length - 16; beat < stream_length; beat++) begin
+      if (stream_data[beat] != 40'd0) begin
+        stream_tail_zero = 1'b0;
+      end
     end
   endfunction
 
-  // source 0 is the workload pair, source 1 the loaded pair
   function automatic void stream_append_file(input int source);
     int count;
 
-    count = (source == 0) ? workload_input_count : loaded_input_count;
+    count = source_beats(source);
     if (!stream_tail_zero) begin
-      stream_append_zero_blocks(2);
+      stream_append_zero_blocks(GAP_BLOCKS);
     end
 
     for (int beat = 0; beat < count; beat++) begin
-      stream_data[stream_length] = (source == 0) ? workload_input[beat] : loaded_input[beat];
-      expect_data[stream_length] = (source == 0) ? workload_output[beat] : loaded_output[beat];
+      stream_data[stream_length] = source_input(source, beat);
+      expect_data[stream_length] = source_output(source, beat);
       expect_kind[stream_length] = 8'(EXPECT_CHECK);
+      expect_clips[stream_length] = source_clips(source, beat);
       stream_length = stream_length + 1;
     end
 
-    stream_tail_zero = 1'b1;
-    for (int beat = count - 16; beat < count; beat++) begin
-      if (stream_data[stream_length - count + beat] != 40'd0) begin
-        stream_tail_zero = 1'b0;
+    stream_tail_source = source;
+    stream_gap_block = 0;
+    stream_check_tail();
+  endfunction
+
+  // Every block of the clipping case after its first gives the same beats, so the stream goes on
+  // with copies of its last block. Call it only after the clipping case.
+  function automatic void stream_append_steady(input int blocks);
+    int first;
+
+    first = clipping_input_count - BLOCK_BEATS;
+    for (int block = 0; block < blocks; block++) begin
+      for (int beat = 0; beat < BLOCK_BEATS; beat++) begin
+        stream_data[stream_length] = clipping_input[first + beat];
+        expect_data[stream_length] = clipping_output[first + beat];
+        expect_kind[stream_length] = 8'(EXPECT_CHECK);
+        expect_clips[stream_length] = clipping_clips[first + beat];
+        stream_length = stream_length + 1;
       end
     end
+
+    stream_gap_block = 0;
+    stream_check_tail();
+  endfunction
+
+  // The player stops at a block boundary at least one block ahead, so no beat is taken from past
+  // the new end.
+  function automatic void stream_end_soon();
+    int last;
+
+    last = (in_count / BLOCK_BEATS + 2) * BLOCK_BEATS;
+    if (last < stream_length) begin
+      stream_length = last;
+      stream_check_tail();
+    end
   endfunction
 
   // PLAYER AND DAC CHECKER
@@ -366,6 +519,18 @@
   // state the pass-through may miss the first edges, as a netlist run showed at 2 ns.
   localparam int RX_SETTLE_CYCLES = 4;
 
+  // Clips of the beats sent since the last dsp_clk reset, with each beat that has no count from
+  // the model taken as 0 in the low figure and 4 in the high one. The base is the range of clips
+  // that reads have already returned.
+  int clips_low;
+  int clips_high;
+  int clips_history_low [CLIP_HISTORY];
+  int clips_history_high [CLIP_HISTORY];
+  int clips_base_low;
+  int clips_base_high;
+  int clips_read_sum;
+  bit clips_sum_exact;
+
   bit shift_watch;
   bit scan_edge_seen;
   bit pulse_watch;
@@ -385,6 +550,7 @@
     if (dsp_rst_n === 1'b0) begin
       dsp_reset_cycles = dsp_reset_cycles + 1;
       dsp_release_cycles = 0;
+      clips_clear();
     end
     else begin
       dsp_reset_cycles = 0;
@@ -396,7 +562,9 @@
       report_error($sformatf("samp_ready is high %0d cycles after dsp_rst_n rose", dsp_release_cycles));
     end
 
-    if (dsp_reset_cycles >= 4) begin
+    // The OCC opens its gate on the first dsp_clk edge after power-up, so during a reset held from
+    // power-up the logic may see one edge fewer, as a netlist run from a random start showed.
+    if (dsp_reset_cycles >= (dsp_reset_cycles == dsp_cycle ? 5 : 4)) begin
       if (samp_ready !== 1'b0) begin
         report_error("samp_ready is high while dsp_rst_n is low");
       end
@@ -405,6 +573,19 @@
       end
     end
 
+    // DAC CLIP COUNT
+    if (dsp_rst_n === 1'b1 && dac_valid === 1'b1) begin
+      if (output_check && out_count < stream_length && expect_clips[out_count] != CLIPS_UNKNOWN) begin
+        clips_low = clips_low + int'(expect_clips[out_count]);
+        clips_high = clips_high + int'(expect_clips[out_count]);
+      end
+      else begin
+        clips_high = clips_high + 4;
+      end
+    end
+    clips_history_low[dsp_cycle % CLIP_HISTORY] = clips_low;
+    clips_history_high[dsp_cycle % CLIP_HISTORY] = clips_high;
+
     // DAC BEATS
     if (output_check) begin
       if (dac_valid === 1'b1) begin
@@ -511,6 +692,15 @@
     end
   end
 
+  function automatic void clips_clear();
+    clips_low = 0;
+    clips_high = 0;
+    clips_base_low = 0;
+    clips_base_high = 0;
+    clips_read_sum = 0;
+    clips_sum_exact = 1'b1;
+  endfunction
+
   task automatic stream_restart();
     in_count = 0;
     out_count = 0;
@@ -550,6 +740,8 @@
   logic [32:0] ring_result_word [256];
   bit ring_result_ready [256];
   int ring_entry_cycle [256];
+  int ring_entry_dsp_cycle [256];
+  int ring_entering_tag;
   int ring_next_tag;
   logic [32:0] ring_queue_word [$];
   int ring_queue_kind [$];
@@ -642,6 +834,7 @@
       ring_expect_kind[slot] = RING_PASS;
       ring_expect_tag[slot] = -1;
     end
+    ring_entering_tag = ring_expect_tag[slot];
 
     ring_sent_word[slot] = word;
     ring_sent_cycle[slot] = ring_cycle;
@@ -650,6 +843,15 @@
     ring_cycle = ring_cycle + 1;
   end
 
+  // The ring edge at which a word enters falls between a dsp_clk falling edge and the next rising
+  // edge, so the DAC beat launched at the k-th dsp_clk edge after it is seen at dsp_cycle entry + k.
+  always @(posedge ring_domain_clock) begin
+    if (ring_entering_tag >= 0) begin
+      ring_entry_dsp_cycle[ring_entering_tag] = dsp_cycle;
+    end
+    ring_entering_tag = -1;
+  end
+
   // queue a word and wait until its slot comes back
   task automatic ring_transfer(input logic [32:0] word, input int kind, output logic [32:0] seen);
     int tag;
@@ -850,6 +1052,161 @@
     end
   endtask
 
+  // DAC CLIP READS
+  // A read of DAC_CLIPS is taken 5 to 7 dsp_clk cycles after the ring edge at which it enters and
+  // returns the clips of the beats sent three or more cycles earlier. Beats sent up to two cycles
+  // after that edge are therefore in it and beats sent five or more cycles after it are not, which
+  // bounds where each read cuts the stream.
+  function automatic int larger(input int first, input int second);
+    return (first > second) ? first : second;
+  endfunction
+
+  function automatic int smaller(input int first, input int second);
+    return (first < second) ? first : second;
+  endfunction
+
+  function automatic int clips_cut_low(input int tag);
+    return clips_history_low[(ring_entry_dsp_cycle[tag] + 2) % CLIP_HISTORY];
+  endfunction
+
+  function automatic int clips_cut_high(input int tag);
+    return clips_history_high[(ring_entry_dsp_cycle[tag] + 4) % CLIP_HISTORY];
+  endfunction
+
+  // The value must fit a cut inside the read's bounds and after the previous cut, and the count
+  // stops at 0xFFFF.
+  task automatic clips_check(input int tag, input logic [15:0] value, input string what);
+    int low;
+    int high;
+    int first;
+    int last;
+
+    low = clips_cut_low(tag);
+    high = clips_cut_high(tag);
+    if (int'(value) == CLIP_LIMIT) begin
+      first = larger(clips_base_low + CLIP_LIMIT, low);
+      last = high;
+      clips_sum_exact = 1'b0;
+    end
+    else begin
+      first = larger(clips_base_low + int'(value), low);
+      last = smaller(clips_base_high + int'(value), high);
+    end
+
+    if (first > last) begin
+      report_error($sformatf("%s: DAC_CLIPS reads %04h, the model gives %0d to %0d", what, value,
+                             smaller(larger(low - clips_base_high, 0), CLIP_LIMIT),
+                             smaller(larger(high - clips_base_low, 0), CLIP_LIMIT)));
+      first = low;
+      last = high;
+    end
+
+    clips_base_low = first;
+    clips_base_high = last;
+    clips_read_sum = clips_read_sum + int'(value);
+  endtask
+
+  // a read taken on the dsp_clk side whose response never came back
+  task automatic clips_lost(input int tag);
+    clips_base_low = larger(clips_base_low, clips_cut_low(tag));
+    clips_base_high = larger(clips_base_high, clips_cut_high(tag));
+    clips_sum_exact = 1'b0;
+  endtask
+
+  task automatic clips_read(input string what, output logic [15:0] value);
+    logic [32:0] seen;
+
+    ring_transfer(ring_request_word(1'b0, REGISTER_DAC_CLIPS, 16'd0), RING_RESPONSE, seen);
+    value = seen[15:0];
+    if (seen[31:30] !== OPCODE_RESPONSE_OK) begin
+      report_error($sformatf("%s: read of DAC_CLIPS answered %08h", what, seen[31:0]));
+    end
+    else begin
+      clips_check((ring_next_tag + 255) % 256, value, what);
+    end
+  endtask
+
+  // Once traffic has stopped, one more read must bring the reads to the model's total.
+  task automatic clips_expect_total(input string what);
+    logic [15:0] value;
+
+    clips_read(what, value);
+    if (clips_low != clips_high) begin
+      report_error($sformatf("%s: the model has no clip count for some beats", what));
+    end
+    else if (clips_sum_exact && clips_read_sum != clips_low) begin
+      report_error($sformatf("%s: reads of DAC_CLIPS add up to %0d, the model gives %0d", what, clips_read_sum,
+                             clips_low));
+    end
+    $display("%s: %0d clips in all", what, clips_low);
+  endtask
+
+  // Reads of DAC_CLIPS entering in consecutive ring cycles. Those that enter before the slice
+  // executes requests again must all be passed or refused in one way, and after each executed read
+  // the next 15 must be answered BUSY. Returns the value of the first executed read.
+  task automatic clips_read_run(input int first_entry, input int reads, input int refused_kind, input string what,
+                                output logic [15:0] first_value);
+    logic [32:0] word;
+    logic [32:0] seen;
+    int tags [32];
+    int kind;
+    int refused;
+    int executed;
+
+    word = ring_request_word(1'b0, REGISTER_DAC_CLIPS, 16'd0);
+    for (int index = 0; index < reads; index++) begin
+      ring_post_at(word, RING_EITHER, first_entry + index, tags[index]);
+    end
+
+    refused = 0;
+    executed = -1;
+    first_value = 16'hXXXX;
+    for (int index = 0; index < reads; index++) begin
+      ring_wait_result(tags[index], seen);
+      if (seen === word) begin
+        kind = READ_PASSED;
+      end
+      else if (seen[32] !== 1'b1 || seen[29:16] !== word[29:16]) begin
+        kind = -1;
+      end
+      else if (seen[31:30] === OPCODE_RESPONSE_ERROR && seen[15:0] === ERROR_NOT_READY) begin
+        kind = READ_NOT_READY;
+      end
+      else if (seen[31:30] === OPCODE_RESPONSE_ERROR && seen[15:0] === ERROR_BUSY) begin
+        kind = READ_BUSY;
+      end
+      else if (seen[31:30] === OPCODE_RESPONSE_OK) begin
+        kind = READ_EXECUTED;
+      end
+      else begin
+        kind = -1;
+      end
+
+      if (executed < 0 && kind == refused_kind) begin
+        refused = refused + 1;
+      end
+      else if (executed < 0 && kind == READ_EXECUTED) begin
+        executed = index;
+        first_value = seen[15:0];
+        clips_check(tags[index], seen[15:0], $sformatf("%s, first executed read", what));
+      end
+      else if (executed >= 0 && index - executed < RING_LATENCY && kind == READ_BUSY) begin
+        continue;
+      end
+      else if (executed >= 0 && index - executed >= RING_LATENCY && kind == READ_EXECUTED) begin
+        executed = index;
+        clips_check(tags[index], seen[15:0], $sformatf("%s, read %0d", what, index));
+      end
+      else begin
+        report_error($sformatf("%s: read %0d of DAC_CLIPS left as %0d:%08h", what, index, seen[32], seen[31:0]));
+      end
+    end
+
+    if (refused == 0 || executed < 0) begin
+      report_error($sformatf("%s: %0d reads refused before the first executed one at %0d", what, refused, executed));
+    end
+  endtask
+
   // CAPTURE DRIVER
   logic [63:0] capture_queue [$];
   int capture_gap_percent;
@@ -1018,6 +1375,8 @@
     if (latency_worst == 0) begin
       report_error("no latency was measured");
     end
+
+    clips_expect_total("workload");
   endtask
 
   // TEST: STALLS
@@ -1056,6 +1415,8 @@
   endtask
 
   task automatic test_loaded();
+    logic [15:0] value;
+
     scan_clock_enable = 1'b1;
     ring_background = 1'b1;
     capture_garbage = 1'b1;
@@ -1075,17 +1436,22 @@
 
     zero_feed = 1'b0;
     wait_dsp(10);
+    clips_read("zero blocks during the load", value);
     stream_append_file(1);
     stream_refill_source = 1;
     stream_refill = 1'b1;
 
-    // read back while the loaded blocks flow
+    // read back while the loaded blocks flow, with DAC_CLIPS read often enough to stay below 0xFFFF
     for (int bin = 0; bin < 128; bin++) begin
       coefficient_expect(bin, loaded_coefficients[bin]);
+      if (bin % 8 == 7) begin
+        clips_read($sformatf("loaded blocks up to the read-back of bin %0d", bin), value);
+      end
     end
 
     stream_refill = 1'b0;
     wait_stream_done(8 * stream_length);
+    clips_expect_total("loaded");
   endtask
 
   // TEST: RING
@@ -1181,6 +1547,7 @@
 
   task automatic ring_register_pass(input bit flowing);
     logic [15:0] estimate;
+    logic [15:0] clips;
     logic [15:0] values [4];
     logic [63:0] pattern;
     int bin_list [8];
@@ -1196,6 +1563,10 @@
     ring_read(REGISTER_DELAY_ESTIMATE, estimate);
     ring_write(REGISTER_DELAY_ESTIMATE, ~estimate);
     ring_read_expect(REGISTER_DELAY_ESTIMATE, estimate);
+    clips_read("register pass", clips);
+    ring_write(REGISTER_DAC_CLIPS, 16'hFFFF);
+    ring_write(REGISTER_DAC_CLIPS, 16'h0000);
+    clips_read("register pass after two writes", clips);
 
     // DEFAULTS
     phase("defaults");
@@ -1327,7 +1698,7 @@
 
     // BAD ADDRESSES
     phase("bad addresses");
-    values = '{16'h000F, 16'h0010, 16'h0080, 16'h00FF};
+    values = '{16'h0010, 16'h001F, 16'h0080, 16'h00FF};
     foreach (values[index]) begin
       ring_expect_error(1'b0, values[index][7:0], 16'd0, ERROR_BAD_ADDRESS);
       ring_expect_error(1'b1, values[index][7:0], 16'hA5A5, ERROR_BAD_ADDRESS);
@@ -1958,32 +2329,40 @@
     end
   endtask
 
-  task automatic engine_expect_a_halves(input string what, ref logic [63:0] expected [128]);
-    logic [15:0] real_part;
-    logic [15:0] imaginary_part;
+  // A from pass A in every bin, and B as it was before the update. Pass B of this case rewrites B
+  // in every bin, so every fourth bin shows whether it ran.
+  task automatic engine_expect_pass_a(input string what, ref logic [63:0] after_a [128],
+                                      ref logic [63:0] starting [128]);
+    logic [63:0] word;
+    logic [63:0] expected;
+    logic [15:0] field;
     int mismatches;
 
     mismatches = 0;
     for (int bin = 0; bin < 128; bin++) begin
+      expected = {starting[bin][63:32], after_a[bin][31:0]};
+      word = expected;
       ring_write(REGISTER_COEF_INDEX, 16'(bin));
-      ring_read(REGISTER_COEF_A_I, real_part);
-      ring_read(REGISTER_COEF_A_Q, imaginary_part);
-      if ({imaginary_part, real_part} !== expected[bin][31:0]) begin
+      for (int position = 0; position < ((bin % 4 == 0) ? 4 : 2); position++) begin
+        ring_read(REGISTER_COEF_A_I + 8'(position), field);
+        word[16 * position +: 16] = field;
+      end
+      if (word !== expected) begin
         mismatches = mismatches + 1;
         if (mismatches <= 4) begin
-          report_error($sformatf("%s: A of bin %0d reads %08h, expected %08h", what, bin,
-                                 {imaginary_part, real_part}, expected[bin][31:0]));
+          report_error($sformatf("%s: bin %0d reads %016h, expected %016h", what, bin, word, expected));
         end
       end
     end
 
     if (mismatches > 0) begin
-      report_error($sformatf("%s: A of %0d of 128 bins differ", what, mismatches));
+      report_error($sformatf("%s: %0d of 128 bins differ", what, mismatches));
     end
   endtask
 
   task automatic test_freeze();
     logic [15:0] status;
+    logic [15:0] clips;
     int start_entry;
     int last_without;
     int polls;
@@ -2042,7 +2421,12 @@
     ring_write_at(REGISTER_CONTROL, CONTROL_FREEZE, start_entry + last_without - FREEZE_LEAD);
     engine_wait_idle(status);
     check_equal("STATUS after a freeze in the pass A sweep", 64'(status), 64'(STATUS_READY | STATUS_FROZEN));
-    engine_expect_a_halves("coefficients after a freeze in the pass A sweep", engine_after_a);
+
+    // a DAC_CLIPS read touches no CONTROL bit, so the engine stays frozen and pass B never runs
+    clips_read("frozen in the pass A sweep", clips);
+    ring_read_expect(REGISTER_STATUS, STATUS_READY | STATUS_FROZEN);
+    engine_expect_pass_a("coefficients after a freeze in the pass A sweep", engine_after_a, engine_before);
+    ring_read_expect(REGISTER_STATUS, STATUS_READY | STATUS_FROZEN);
     ring_write(REGISTER_CONTROL, 16'd0);
 
     // FREEZE BEFORE THE PASS A SWEEP
@@ -2061,6 +2445,131 @@
     ring_read_expect(REGISTER_STATUS, STATUS_READY);
   endtask
 
+  // TEST: CLIPS
+  // Bin 0 with a gain just below 2 and a constant input clip all four components of every beat
+  // after the first block, three clips per cycle at the full input rate. The count therefore
+  // reaches 0xFFFF about 21,850 cycles after a read.
+  localparam int CLIPPING_BLOCKS = 200;
+  localparam int SATURATION_BLOCKS = 480;
+  localparam int BACK_TO_BACK_READS = 20;
+  localparam int SATURATION_MARGIN = 6000;
+
+  task automatic test_clips();
+    logic [15:0] value;
+    logic [32:0] word;
+    logic [32:0] seen;
+    int tags [BACK_TO_BACK_READS];
+    int entry;
+    int tag;
+
+    scan_clock_enable = 1'b1;
+    ring_background = 1'b1;
+    capture_garbage = 1'b1;
+    stream_clear();
+    player_mode = PLAYER_OFF;
+    bring_up();
+
+    // GAIN ABOVE ONE
+    phase("gain above one");
+    for (int bin = 0; bin < 128; bin++) begin
+      if (clipping_coefficients[bin] !== identity_coefficient(bin)) begin
+        coefficient_write(bin, clipping_coefficients[bin]);
+        coefficient_expect(bin, clipping_coefficients[bin]);
+      end
+    end
+    clips_read("no traffic", value);
+
+    // BACK-TO-BACK READS
+    // each read enters 16 ring cycles after the one before, the first cycle in which it is not BUSY
+    phase("back-to-back reads at full clipping");
+    stream_append_file(SOURCE_CLIPPING);
+    stream_append_steady(CLIPPING_BLOCKS);
+    player_mode = PLAYER_FULL;
+    wait_dsp(600);
+    entry = ring_cycle + 2;
+    for (int index = 0; index < BACK_TO_BACK_READS; index++) begin
+      ring_post_at(ring_request_word(1'b0, REGISTER_DAC_CLIPS, 16'd0), RING_RESPONSE, entry + RING_LATENCY * index,
+                   tags[index]);
+    end
+    for (int index = 0; index < BACK_TO_BACK_READS; index++) begin
+      ring_wait_result(tags[index], seen);
+      if (seen[31:30] !== OPCODE_RESPONSE_OK) begin
+        report_error($sformatf("back-to-back read %0d of DAC_CLIPS answered %08h", index, seen[31:0]));
+      end
+      else begin
+        clips_check(tags[index], seen[15:0], $sformatf("back-to-back read %0d", index));
+      end
+    end
+    @(negedge ring_domain_clock);
+
+    // WRITES
+    phase("writes at full clipping");
+    ring_write(REGISTER_DAC_CLIPS, 16'h0000);
+    ring_write(REGISTER_DAC_CLIPS, 16'hFFFF);
+    clips_read("after two writes", value);
+
+    // RING RESET IN MID-TRAFFIC
+    // Reads enter in every ring cycle from while the node still holds its reset, so the first one
+    // that it executes finds every clip since the read before the reset.
+    phase("ring reset at full clipping");
+    ring_reset_pulse(5);
+    clips_read_run(ring_cycle + RING_RELEASE_CYCLES - 4, 22, READ_PASSED, "after a ring reset", value);
+
+    // TOTAL
+    phase("total after the traffic");
+    stream_end_soon();
+    wait_stream_done(4000);
+    clips_expect_total("clipping stream");
+
+    // READ LOST TO A RING RESET
+    phase("read lost to a ring reset");
+    stream_append_file(SOURCE_CLIPPING);
+    wait_stream_done(4000);
+    if (clips_low == clips_base_high) begin
+      report_error("no clips to lose before the ring reset");
+    end
+    word = ring_request_word(1'b0, REGISTER_DAC_CLIPS, 16'd0);
+    pulse_done = 1'b0;
+    fork
+      ring_reset_during_request();
+    join_none
+    ring_transfer(word, RING_PASS, seen);
+    tag = (ring_next_tag + 255) % 256;
+    while (!pulse_done) begin
+      wait_ring(1);
+    end
+    wait_ring_node();
+    clips_lost(tag);
+    clips_read("after a read lost to a ring reset", value);
+    check_equal("DAC_CLIPS after a read lost to a ring reset", 64'(value), 64'd0);
+
+    // SATURATION
+    phase("saturation at full clipping");
+    stream_append_file(SOURCE_CLIPPING);
+    stream_append_steady(SATURATION_BLOCKS);
+    while (clips_low - clips_base_high < CLIP_LIMIT + SATURATION_MARGIN) begin
+      wait_dsp(100);
+    end
+    clips_read("after the count reached 0xFFFF", value);
+    check_equal("DAC_CLIPS well after it reached 0xFFFF", 64'(value), 64'(CLIP_LIMIT));
+    clips_read("after a read at 0xFFFF", value);
+
+    // DSP RESET IN MID-TRAFFIC
+    // Reads enter in every ring cycle once the node has seen the reset. Those before the end of
+    // the identity fill are answered NOT_READY, and the first executed one finds 0.
+    phase("dsp reset at full clipping");
+    wait_dsp(500);
+    player_mode = PLAYER_OFF;
+    fork
+      dsp_reset_pulse(25.0);
+    join_none
+    wait_ring(5);
+    clips_read_run(ring_cycle + 1, 24, READ_NOT_READY, "after a dsp_clk reset", value);
+    check_equal("first DAC_CLIPS read executed after a dsp_clk reset", 64'(value), 64'd0);
+    coefficient_expect(0, identity_coefficient(0));
+    clips_read("input idle after the dsp_clk reset", value);
+  endtask
+
   // TEST: OCC
   // The receive pass-through registers sit on the dsp_clk controller's output, so rx_out moves
   // once per clock pulse that reaches them. rx_in carries a tag per capture and the cycle number,
@@ -2200,6 +2709,8 @@
 
     stream_length = 0;
     stream_tail_zero = 1'b1;
+    stream_tail_source = -1;
+    stream_gap_block = 0;
     stream_refill = 1'b0;
     stream_refill_source = 0;
     player_mode = PLAYER_OFF;
@@ -2213,6 +2724,11 @@
     dac_run = 0;
     latency_check = 1'b0;
     latency_worst = 0;
+    clips_clear();
+    for (int index = 0; index < CLIP_HISTORY; index++) begin
+      clips_history_low[index] = 0;
+      clips_history_high[index] = 0;
+    end
     dsp_reset_cycles = 0;
     dsp_release_cycles = 0;
     rx_check = 1'b1;
@@ -2232,8 +2748,10 @@
       ring_sent_word[slot] = 33'd0;
       ring_sent_cycle[slot] = 0;
     end
+    ring_entering_tag = -1;
     for (int tag = 0; tag < 256; tag++) begin
       ring_result_ready[tag] = 1'b0;
+      ring_entry_dsp_cycle[tag] = 0;
     end
 
     capture_gap_percent = 0;
@@ -2275,6 +2793,7 @@
       "capture": test_capture();
       "freeze": test_freeze();
       "occ": test_occ();
+      "clips": test_clips();
       default: report_error($sformatf("unknown test %s", test_name));
     endcase
   endtask
@@ -2313,6 +2832,7 @@
       "update": watchdog_ns = 800000.0;
       "capture": watchdog_ns = 1000000.0;
       "freeze": watchdog_ns = 1200000.0;
+      "clips": watchdog_ns = 200000.0;
       default: watchdog_ns = 100000.0;
     endcase
     fork

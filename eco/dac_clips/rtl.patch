diff -ru a/rtl/dac_output.sv b/rtl/dac_output.sv
--- a/rtl/dac_output.sv
+++ b/rtl/dac_output.sv
@@ -9,7 +9,8 @@
   input  logic [91:0] time_data,
 
   output logic        dac_valid,
-  output logic [31:0] dac_data
+  output logic [31:0] dac_data,
+  output logic [2:0]  clip_count      // components saturated in the beat on dac_data
 );
 
   // Positions 0 to 15 of each block are the overlap and are never sent.
@@ -30,6 +31,13 @@
     end
   endfunction
 
+  // A component clips when its upper bits after the rounding add are not all equal.
+  function automatic logic clipped(input logic [22:0] sample);
+    logic [23:0] rounded;
+    rounded = {sample[22], sample} + 24'd32;
+    clipped = !(rounded[23:13] == 11'h000 || rounded[23:13] == 11'h7ff);
+  endfunction
+
   // OUTPUT REGISTERS
 
   logic keep;
@@ -40,12 +48,16 @@
     if (rst) begin
       dac_valid <= 1'b0;
       dac_data <= 32'd0;
+      clip_count <= 3'd0;
     end else begin
       dac_valid <= keep;
       dac_data <= {round_saturate(time_data[91:69]),
                    round_saturate(time_data[68:46]),
                    round_saturate(time_data[45:23]),
                    round_saturate(time_data[22:0])};
+      clip_count <= keep ? 3'(clipped(time_data[91:69])) + 3'(clipped(time_data[68:46]))
+                           + 3'(clipped(time_data[45:23])) + 3'(clipped(time_data[22:0]))
+                         : 3'd0;
     end
   end
 
diff -ru a/rtl/iqpc_slice.sv b/rtl/iqpc_slice.sv
--- a/rtl/iqpc_slice.sv
+++ b/rtl/iqpc_slice.sv
@@ -284,6 +284,8 @@
     .time_data  (time_data)
   );
 
+  logic [2:0]  dac_clip_count;
+
   dac_output u_dac_output (
     .clk        (dsp_core_clk),
     .rst        (dsp_rst),
@@ -292,7 +294,8 @@
     .time_index (time_index),
     .time_data  (time_data),
     .dac_valid  (dac_valid),
-    .dac_data   (dac_data)
+    .dac_data   (dac_data),
+    .clip_count (dac_clip_count)
   );
 
   // REGISTER RING
@@ -432,7 +435,8 @@
     .coef_write_mask_high        (coef_write_mask_high),
     .coef_done                   (coef_done),
     .coef_read_data_low          (coef_read_data_low),
-    .coef_read_data_high         (coef_read_data_high)
+    .coef_read_data_high         (coef_read_data_high),
+    .dac_clip_count              (dac_clip_count)
   );
 
   // UPDATE ENGINE AND CAPTURE
diff -ru a/rtl/ring_target.sv b/rtl/ring_target.sv
--- a/rtl/ring_target.sv
+++ b/rtl/ring_target.sv
@@ -47,7 +47,8 @@
   output logic [63:0] coef_write_mask_high,
   input  logic        coef_done,
   input  logic [63:0] coef_read_data_low,
-  input  logic [63:0] coef_read_data_high
+  input  logic [63:0] coef_read_data_high,
+  input  logic [2:0]  dac_clip_count
 );
 
   // ADDRESSES
@@ -64,6 +65,7 @@
   localparam logic [7:0] ADDRESS_REF_I = 8'h0C;
   localparam logic [7:0] ADDRESS_REF_Q = 8'h0D;
   localparam logic [7:0] ADDRESS_DELAY_ESTIMATE = 8'h0E;
+  localparam logic [7:0] ADDRESS_DAC_CLIPS = 8'h0F;
 
   localparam logic [15:0] IDENTIFIER = 16'h1C01;
 
@@ -85,7 +87,7 @@
 
   assign is_coef_field = (request_address >= ADDRESS_COEF_A_I) && (request_address <= ADDRESS_COEF_B_Q);
   assign is_ref_field = (request_address == ADDRESS_REF_I) || (request_address == ADDRESS_REF_Q);
-  assign is_register = (request_address <= ADDRESS_DELAY_ESTIMATE) && !is_coef_field && !is_ref_field;
+  assign is_register = (request_address <= ADDRESS_DAC_CLIPS) && !is_coef_field && !is_ref_field;
 
   // A coefficient field access must finish within one store access, so it is refused, read or
   // write, while the engine may hold the port. An engine access followed by the ring's would
@@ -200,6 +202,37 @@
     end
   end
 
+  // DAC CLIP COUNT
+  // Two stages carry the count from the DAC stage at the east edge to the register map. A read
+  // restarts the count from the clips that arrive in its own cycle, so none is lost to the clear.
+  logic [2:0]  clip_transit_east;
+  logic [2:0]  clip_transit_north;
+  logic [15:0] dac_clips;
+  logic [16:0] dac_clips_sum;
+  logic        dac_clips_read;
+
+  assign dac_clips_read = register_access && !request_write && (request_address == ADDRESS_DAC_CLIPS);
+  assign dac_clips_sum = {1'b0, dac_clips} + 17'(clip_transit_north);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      clip_transit_east <= 3'd0;
+      clip_transit_north <= 3'd0;
+      dac_clips <= 16'd0;
+    end else begin
+      clip_transit_east <= dac_clip_count;
+      clip_transit_north <= clip_transit_east;
+
+      if (dac_clips_read) begin
+        dac_clips <= 16'(clip_transit_north);
+      end else if (dac_clips_sum[16]) begin
+        dac_clips <= 16'hFFFF;
+      end else begin
+        dac_clips <= dac_clips_sum[15:0];
+      end
+    end
+  end
+
   // STATUS WORD
   // The engine is idle in the cycle of its outcome pulse, and the flags and the count take the
   // pulse one cycle later. BUSY is held in that cycle so that no read sees it fall before them.
@@ -243,6 +276,7 @@
       ADDRESS_COEF_INDEX: register_value = {9'd0, coef_bin};
       ADDRESS_REF_INDEX: register_value = {9'd0, ref_bin};
       ADDRESS_DELAY_ESTIMATE: register_value = delay_estimate;
+      ADDRESS_DAC_CLIPS: register_value = dac_clips;
       default: register_value = 16'd0;
     endcase
   end

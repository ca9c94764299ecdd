--- a/rtl/ambleside_fec.v
+++ b/rtl/ambleside_fec.v
@@ -101,6 +101,7 @@
 
     wire        timing_update;
     wire        st_no_pulse;
+    wire        st_phase_limit;
 
     wire        out_valid;
     wire [31:0] out_word;
@@ -334,6 +335,7 @@
         .out_valid(out_valid),
         .out_first(out_first),
         .no_pulse(st_no_pulse),
+        .phase_limit(st_phase_limit),
         .phase_corr(phase_corr),
         .phase_valid(phase_valid)
     );
@@ -472,6 +474,7 @@
         .st_rounds(st_rounds),
         .st_bound(st_bound),
         .st_no_pulse(st_no_pulse),
+        .st_phase_limit(st_phase_limit),
         .flag_dropped(flag_dropped),
         .flag_overrun(flag_overrun),
         .flag_config_error(flag_config_error),
--- a/rtl/output_unit.v
+++ b/rtl/output_unit.v
@@ -13,6 +13,7 @@
     input  wire [1:0]  st_rounds,
     input  wire        st_bound,
     input  wire        st_no_pulse,
+    input  wire        st_phase_limit,
     input  wire        flag_dropped,
     input  wire        flag_overrun,
     input  wire        flag_config_error,
@@ -29,7 +30,8 @@
 
     wire [31:0] status = {
         sequence_number,
-        3'd0,
+        2'd0,
+        st_phase_limit,
         st_no_pulse,
         flag_config_error,
         flag_overrun,
--- a/rtl/timing_tracker.v
+++ b/rtl/timing_tracker.v
@@ -3,8 +3,8 @@
 // A timing pass sums early minus late counts over the slots that the final decisions call
 // pulses, and notes whether there was any pulse at all. The update request then runs the
 // filter in three steps: scale the error by the two gains, add the integral part into the
-// saturating integrator, and clamp the sum to the 12-bit correction. The correction goes to
-// the port with the codeword's first output word.
+// saturating integrator, and clamp the sum to the 12-bit correction, noting whether the clamp
+// acted. The correction goes to the port with the codeword's first output word.
 module timing_tracker (
     input  wire        clk,
     input  wire        rst_n,
@@ -23,6 +23,7 @@
     input  wire        out_valid,
     input  wire        out_first,
     output reg         no_pulse,
+    output reg         phase_limit,
 
     output reg  [11:0] phase_corr,
     output reg         phase_valid
@@ -128,6 +129,7 @@
             proportional <= 16'sd0;
             integrator <= 16'sd0;
             correction <= 12'sd0;
+            phase_limit <= 1'b0;
             no_pulse <= 1'b0;
         end else begin
             filter_wait <= timing_update;
@@ -151,6 +153,7 @@
                 end
             end
             if (filter_output) begin
+                phase_limit <= correction_high | correction_low;
                 if (correction_high) begin
                     correction <= 12'sd2047;
                 end else if (correction_low) begin

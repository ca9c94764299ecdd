Testbench of the phase_limit change: cases from eco/tests/cases, several cases a run, status word checks
--- a/tb/ambleside_fec_tb.sv
+++ b/tb/ambleside_fec_tb.sv
@@ -7,6 +7,8 @@
     localparam int EXPECT_DEPTH = 8192;
     localparam int QUEUE_DEPTH = 4096;
     localparam int MAX_REPORTED = 12;
+    localparam int MAX_CASES = 8;
+    localparam string CASE_FOLDER = "eco/tests/cases/";
 
     // Case files hold one entry a line: the edge in bits 63:40, the kind in 39:36 and a payload in 35:0.
 
@@ -89,6 +91,9 @@
     logic [63:0] stimulus [STIMULUS_DEPTH];
     logic [63:0] expected [EXPECT_DEPTH];
     string       test_name = "";
+    string       case_name = "";
+    string       case_names [MAX_CASES];
+    int          case_count = 0;
     real         period_ns = 0.0;
 
     // expected outputs, one queue per kind
@@ -109,6 +114,7 @@
     int          release_count = 0;
     int unsigned check_start = 0;
     int unsigned end_edge = 0;
+    int unsigned run_edges = 0;
     bit          sustained = 1'b0;
 
     // checking state
@@ -129,6 +135,9 @@
     int unsigned first_word_before = 0;
     int          latency_min = 0;
     int          latency_max = 0;
+    bit          latency_seen = 1'b0;
+    int          status_words = 0;
+    int          limit_words = 0;
     int          codeword_cycles = 0;
     int          stim_index = 0;
     logic [63:0] data_pending = 64'd0;
@@ -165,7 +174,7 @@
         reported++;
         $display("MISMATCH edge %0d: %s", edge_number, what);
         if (reported == MAX_REPORTED)
-            stop_failed($sformatf("test=%s: %0d mismatches, stopped", test_name, errors));
+            stop_failed($sformatf("test=%s: %0d mismatches, stopped", case_name, errors));
     endtask
 
     // a held value that stays wrong is reported once, then again only when it changes
@@ -225,20 +234,38 @@
         end
     endtask
 
-    // load and sort the expected entries into queues
-    task automatic load_cases();
+    // The test plusarg may name several cases, comma separated, which run one after another. Each case's
+    // stimulus begins with its own reset, so a case never depends on the one before it.
+    task automatic split_cases();
+        int start;
+        int index;
+
+        start = 0;
+        for (index = 0; index <= test_name.len(); index++) begin
+            if (index == test_name.len() || test_name[index] == ",") begin
+                if (index == start || case_count == MAX_CASES) begin
+                    stop_failed($sformatf("+test=%s: an empty name or more than %0d cases", test_name, MAX_CASES));
+                    return;
+                end
+                case_names[case_count] = test_name.substr(start, index - 1);
+                case_count++;
+                start = index + 1;
+            end
+        end
+    endtask
+
+    // stimulus of one case, up to its end entry
+    task automatic load_stimulus();
         int index;
         int unsigned last_stim_edge;
         logic [63:0] entry;
         string prefix;
 
-        prefix = {"tests/cases/", test_name};
+        prefix = {CASE_FOLDER, case_name};
+        end_edge = 0;
         for (index = 0; index < STIMULUS_DEPTH; index++)
             stimulus[index] = '0;
-        for (index = 0; index < EXPECT_DEPTH; index++)
-            expected[index] = '0;
         $readmemh({prefix, ".stim"}, stimulus);
-        $readmemh({prefix, ".expect"}, expected);
 
         last_stim_edge = 0;
         for (index = 0; index < STIMULUS_DEPTH; index++) begin
@@ -253,10 +280,23 @@
                 break;
             end
         end
-        if (end_edge == 0) begin
+        if (end_edge == 0)
             stop_failed($sformatf("%s.stim is missing or has no end entry", prefix));
+    endtask
+
+    // load and sort the expected entries into queues
+    task automatic load_cases();
+        int index;
+        logic [63:0] entry;
+        string prefix;
+
+        load_stimulus();
+        if (failed)
             return;
-        end
+        prefix = {CASE_FOLDER, case_name};
+        for (index = 0; index < EXPECT_DEPTH; index++)
+            expected[index] = '0;
+        $readmemh({prefix, ".expect"}, expected);
 
         for (index = 0; index < EXPECT_DEPTH; index++) begin
             entry = expected[index];
@@ -411,6 +451,11 @@
             if (m_axis_tvalid !== 1'b1)
                 mismatch(edge_number, $sformatf("m_axis_tvalid %b, expected word %0d (0x%08h)",
                                                 m_axis_tvalid, word_index, word_value[word_index][31:0]));
+            else if (m_axis_tlast === 1'b1 && word_value[word_index][32] === 1'b1
+                     && (m_axis_tdata ^ word_value[word_index][31:0]) === 32'h0000_2000)
+                mismatch(edge_number, $sformatf("word %0d (status) has phase_limit %b, expected %b, phase_corr %0d",
+                                                word_index, m_axis_tdata[13], word_value[word_index][13],
+                                                $signed(phase_corr)));
             else if (m_axis_tdata !== word_value[word_index][31:0] || m_axis_tlast !== word_value[word_index][32])
                 mismatch(edge_number, $sformatf("word %0d is 0x%08h tlast %b, expected 0x%08h tlast %b",
                                                 word_index, m_axis_tdata, m_axis_tlast,
@@ -427,10 +472,11 @@
                 mismatch(edge_number, "output packet with no accepted codeword before it");
             end else begin
                 latency = int'(edge_number) - int'(codeword_end_edge[packets_seen]);
-                if (packets_seen == 0 || latency < latency_min)
+                if (!latency_seen || latency < latency_min)
                     latency_min = latency;
-                if (packets_seen == 0 || latency > latency_max)
+                if (!latency_seen || latency > latency_max)
                     latency_max = latency;
+                latency_seen = 1'b1;
                 if (packets_seen > 0 && int'(edge_number - first_word_before) > codeword_cycles)
                     codeword_cycles = int'(edge_number - first_word_before);
             end
@@ -451,12 +497,26 @@
             held_mismatch(edge_number, $sformatf("phase_corr %0d, expected %0d",
                                             $signed(phase_corr), $signed(corr_expected)));
 
+        // A status word's phase_limit describes the value on phase_corr while the word is sent, and only the
+        // clamp's two values can carry it. This holds whatever the expected words say.
+        if (m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1) begin
+            status_words++;
+            if (m_axis_tdata[13] === 1'b1) begin
+                limit_words++;
+                if (phase_corr !== 12'h7FF && phase_corr !== 12'h800)
+                    mismatch(edge_number, $sformatf("phase_limit set with phase_corr %0d, not at a bound",
+                                                    $signed(phase_corr)));
+            end
+            if (m_axis_tdata[15:14] !== 2'b00)
+                mismatch(edge_number, $sformatf("status bits 15:14 are %b", m_axis_tdata[15:14]));
+        end
+
         // BIST read data
         if (dout_checked && bist_dout !== dout_expected)
             held_mismatch(edge_number, $sformatf("bist_dout 0x%016h, expected 0x%016h", bist_dout, dout_expected));
     endtask
 
-    task automatic finish_run();
+    task automatic finish_case();
         if (failed)
             return;
         if (word_index != word_count)
@@ -473,8 +533,20 @@
                                          residual_slots, residual_expected));
         if (residual_checking)
             $display("test=%s: front end at most %0d units off the pulses over the last %0d slots, limit %0d",
-                     test_name, residual_largest, residual_slots, residual_limit);
-        if (packets_seen > 0)
+                     case_name, residual_largest, residual_slots, residual_limit);
+        if (errors != 0) begin
+            stop_failed($sformatf("test=%s: %0d mismatches", case_name, errors));
+            return;
+        end
+        $display("test=%s: %0d words, %0d phase strobes, %0d BIST reads checked over %0d cycles",
+                 case_name, word_count, phase_count, dout_count, end_edge);
+        $display("test=%s: phase_limit set in %0d of %0d status words", case_name, limit_words, status_words);
+    endtask
+
+    task automatic finish_run();
+        if (failed)
+            return;
+        if (latency_seen)
             $display("FIGURE latency_cycles %0d", latency_max);
         if (sustained)
             $display("FIGURE codeword_cycles %0d", codeword_cycles);
@@ -483,16 +555,46 @@
                                   test_name, latency_min, latency_max));
             return;
         end
-        if (errors != 0) begin
-            stop_failed($sformatf("test=%s: %0d mismatches", test_name, errors));
-            return;
-        end
-        $display("test=%s: %0d words, %0d phase strobes, %0d BIST reads checked over %0d cycles",
-                 test_name, word_count, phase_count, dout_count, end_edge);
         $display("BENCH PASS");
         $finish;
     endtask
 
+    // per-case state, before each case's files are read
+    task automatic start_case(int index);
+        case_name = case_names[index];
+        word_count = 0;
+        phase_count = 0;
+        codeword_end_count = 0;
+        clear_count = 0;
+        dout_count = 0;
+        release_count = 0;
+        check_start = 0;
+        word_index = 0;
+        phase_index = 0;
+        clear_index = 0;
+        dout_index = 0;
+        release_index = 0;
+        packets_seen = 0;
+        last_held_report = "";
+        corr_expected = 12'd0;
+        dout_expected = 64'd0;
+        dout_checked = 1'b0;
+        tvalid_before = 1'b0;
+        first_word_before = 0;
+        stim_index = 0;
+        data_pending = 64'd0;
+        displacement = 0;
+        front_end_offset = 0;
+        residual_checking = 1'b0;
+        residual_limit = 0;
+        residual_largest = 0;
+        residual_slots = 0;
+        residual_expected = 0;
+        residual_reported = 0;
+        status_words = 0;
+        limit_words = 0;
+    endtask
+
     // clock
     initial begin
         if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
@@ -505,33 +607,50 @@
     // stimulus and checks, aligned to the falling edge before each rising edge
     initial begin : stimulus_loop
         int unsigned edge_number;
+        int index;
 
         front_end_adds = $test$plusargs("front_end_adds");
         if (!$value$plusargs("test=%s", test_name))
             stop_failed("no +test given");
         else
-            load_cases();
+            split_cases();
+
+        // every case's length first, for the watchdog
+        for (index = 0; index < case_count && !failed; index++) begin
+            case_name = case_names[index];
+            load_stimulus();
+            run_edges += end_edge + 1000;
+        end
         wait (failed || period_ns > 0.0);
         if (failed)
             disable stimulus_loop;
 
-        for (edge_number = 1; edge_number <= end_edge; edge_number++) begin
-            drive_inputs(edge_number);
-            #(period_ns / 4.0);
-            check_outputs(edge_number);
+        for (index = 0; index < case_count; index++) begin
+            start_case(index);
+            load_cases();
+            if (failed)
+                disable stimulus_loop;
+            for (edge_number = 1; edge_number <= end_edge; edge_number++) begin
+                drive_inputs(edge_number);
+                #(period_ns / 4.0);
+                check_outputs(edge_number);
+                if (failed)
+                    disable stimulus_loop;
+                @(posedge clk);
+                @(negedge clk);
+            end
+            finish_case();
             if (failed)
                 disable stimulus_loop;
-            @(posedge clk);
-            @(negedge clk);
         end
         finish_run();
     end
 
     // watchdog
     initial begin
-        wait (end_edge != 0 && period_ns > 0.0);
-        #(period_ns * real'(end_edge + 1000));
-        stop_failed($sformatf("watchdog: test=%s still running past edge %0d", test_name, end_edge + 1000));
+        wait (run_edges != 0 && period_ns > 0.0);
+        #(period_ns * real'(run_edges));
+        stop_failed($sformatf("watchdog: test=%s still running past edge %0d of the run", test_name, run_edges));
     end
 
 endmodule

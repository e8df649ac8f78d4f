diff --git a/tb/mimo_dec_tb.sv b/tb/mimo_dec_tb.sv
index cd0166f..2b95843 100644
--- a/tb/mimo_dec_tb.sv
+++ b/tb/mimo_dec_tb.sv
@@ -175,7 +175,8 @@ module mimo_dec_tb;
 
   task automatic load_case();
     int word;
-    case_folder = {"tests/cases/", test_name, "/"};
+    // ECO 1's cases, as make eco1-src writes them; sign-off runs the bench from the project root
+    case_folder = {"build/eco1_src/tests/cases/", test_name, "/"};
     for (int i = 0; i < PlanWords; i++) plan[i] = '0;
     $readmemh({case_folder, "ingress.hex"}, ingress_mem);
     $readmemh({case_folder, "egress.hex"}, egress_mem);
@@ -351,6 +352,8 @@ module mimo_dec_tb;
   longint range_bin_cycle [MaxRangeBins];
   bit range_bin_starts_frame [MaxRangeBins];
   int frame_used_config [MaxRangeBins];
+  int floor_samples [MaxRangeBins] = '{default: 0};
+  int top_samples [MaxRangeBins] = '{default: 0};
 
   always @(negedge clk) begin
     if (out_stall > 0) begin
@@ -404,6 +407,18 @@ module mimo_dec_tb;
       fail($sformatf("segment %0d: egress beat after the %0d expected", check_segment,
                      segment_out_beats[check_segment]));
     if (check_frame_beat == 0) open_frame();
+
+    // ECO 1: the scale stage saturates to -32767..32767
+    for (int field = 0; field < 32; field++) begin
+      if (m_tdata[16 * field +: 16] === 16'h8000)
+        fail($sformatf("segment %0d beat %0d: TX %0d %s is -32768, below the ECO 1 limit of -32767", check_segment,
+                       check_beat, field / 2, field % 2 ? "Q" : "I"));
+      if (check_frame < MaxRangeBins) begin
+        if (m_tdata[16 * field +: 16] === 16'h8001) floor_samples[check_frame]++;
+        if (m_tdata[16 * field +: 16] === 16'h7FFF) top_samples[check_frame]++;
+      end
+    end
+
     for (int i = 0; i < live_count; i++) begin
       int c = live[i];
       logic [511:0] expected = egress_mem[candidate_start[c] + check_frame_beat];
@@ -1238,6 +1253,15 @@ module mimo_dec_tb;
     end
     wait_segment(20000);
 
+    // both limits of ECO 1 met at every shift
+    for (int f = 0; f < 8; f++) begin
+      int shift = config_control[frame_used_config[f]][6:4];
+      $display("scale: frame %0d, shift %0d: %0d samples at -32767, %0d at 32767", f, shift, floor_samples[f],
+               top_samples[f]);
+      if (floor_samples[f] == 0 || top_samples[f] == 0)
+        fail($sformatf("bench: frame %0d at shift %0d does not reach both limits", f, shift));
+    end
+
     // frame lengths of the specification's Search schedule
     check_frame_lengths("scale", 274, 7);
     pass();

--- a/rtl/mdec_scale.sv
+++ b/rtl/mdec_scale.sv
@@ -1,11 +1,17 @@
-// Output scaling: shift right, round half to even, saturate to 16 bits
+// Output scaling: shift right, round half to even, saturate to 16 bits, and
+// from ECO 1 on pass a registered -32768 on as -32767. The symmetric limit
+// is applied behind the register, where the base layers' spare gates can
+// read the register outputs with slack to spare; the register itself still
+// holds the 16-bit saturated value.
 module mdec_scale (
   input  logic         clk,
   input  logic [639:0] rows_in,
   input  logic [2:0]   shift,
-  output logic [511:0] rows_out
+  output logic [511:0] rows_clamped
 );
 
+  logic [511:0] rows_out;
+
   localparam logic signed [19:0] LARGEST = 20'sd32767;
   localparam logic signed [19:0] SMALLEST = -20'sd32768;
 
@@ -70,6 +76,9 @@
     always_ff @(posedge clk) begin
       rows_out[16*v +: 16] <= result;
     end
+
+    // symmetric range, ECO 1
+    assign rows_clamped[16*v +: 16] = rows_out[16*v +: 16] == 16'h8000 ? 16'h8001 : rows_out[16*v +: 16];
   end
 
 endmodule
--- a/rtl/mimo_dec.sv
+++ b/rtl/mimo_dec.sv
@@ -335,10 +335,10 @@
   );
 
   mdec_scale u_scale (
-    .clk      (decoder_clk),
-    .rows_in  (hadamard_rows),
-    .shift    (shift),
-    .rows_out (scaled_rows)
+    .clk          (decoder_clk),
+    .rows_in      (hadamard_rows),
+    .shift        (shift),
+    .rows_clamped (scaled_rows)
   );
 
   mdec_search u_search (

deliberate test bug: the label bit is taken from the echo of the
neighbouring region (index bit 0 inverted)

--- a/build/g150/eco3/src/rtl/result_packer.sv
+++ b/build/g150/eco3/src/rtl/result_packer.sv
@@ -59,7 +59,7 @@
   // defect flags of its pixel beats and keeps their residuals. Bit 1 marks a
   // label region, whose flags are cleared the same way while it stays in the
   // statistics.
-  assign defect_clear = (echo[in_region][0] || echo[in_region][1]) ? 64'h0200_0200_0200_0200 : '0;
+  assign defect_clear = (echo[in_region][0] || echo[in_region ^ 3'd1][1]) ? 64'h0200_0200_0200_0200 : '0;
 
   assign oof_beat = 3'(in_data[10]) + 3'(in_data[26]) + 3'(in_data[42]) + 3'(in_data[58]);
 

diff --git a/rtl/dqb_sram_cell.sv b/rtl/dqb_sram_cell.sv
--- a/rtl/dqb_sram_cell.sv
+++ b/rtl/dqb_sram_cell.sv
@@ -1,4 +1,6 @@
-// Cell bank: 256 cells of 256 bits, one port
+// Cell bank: 256 cells of 256 bits, one port, built from two 256-word
+// memories of 128 bits that share the address, enables and clock: the low
+// half holds cell bits 127:0 and the high half bits 255:128
 module dqb_sram_cell (
   input  logic         clk,
   input  logic         enable,
@@ -8,13 +10,22 @@
   output logic [255:0] read_data
 );
 
-  fakeram7_256x256 u_macro (
+  fakeram_256x128 u_macro_low (
     .clk     (clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
-    .wd_in   (write_data),
-    .rd_out  (read_data)
+    .wd_in   (write_data[127:0]),
+    .rd_out  (read_data[127:0])
+  );
+
+  fakeram_256x128 u_macro_high (
+    .clk     (clk),
+    .ce_in   (enable),
+    .we_in   (write),
+    .addr_in (address),
+    .wd_in   (write_data[255:128]),
+    .rd_out  (read_data[255:128])
   );
 
 endmodule

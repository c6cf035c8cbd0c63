--- a/rtl/cotinga_dqb.sv
+++ c/rtl/cotinga_dqb.sv
@@ -2,7 +2,7 @@
 module cotinga_dqb #(
   parameter int PREFETCH_DEPTH = 3,
   // core clock cycles in 1 us, times 100 (93312 at 933.12 MHz)
-  parameter int unsigned CORE_CYCLES_PER_US_X100 = 93312
+  parameter int unsigned CORE_CYCLES_PER_US_X100 = 108864
 ) (
   input  logic         clk_core,
   input  logic         clk_tx,
--- a/rtl/dqb_egress_fifo.sv
+++ c/rtl/dqb_egress_fifo.sv
@@ -32,7 +32,8 @@
   // core side
   logic       clear_request_q;
   logic       pointer_clear_q;
-  logic       core_idle;
+  logic       clear_request_next;
+  logic       pointer_clear_next;
   logic       write_pointer_clear;
   logic [5:0] write_count_q;
   logic [5:0] write_count_next;
@@ -43,7 +44,9 @@
   logic [5:0] accepted_count_q;
   logic       tx_clear_request_sync;
   logic       tx_clear_ack_sync;
-  logic       full;
+  logic [5:0] read_count_sync;
+  logic [5:0] entries_next;
+  logic       room_q;
 
   // tx side
   logic       tx_clear_request_q;
@@ -100,23 +103,29 @@
   // tx resumes reading one cycle after it sees the drop, when its pointer
   // synchronizer already holds the new value. A core reset holds 10, and the
   // handshake finishes by itself after the reset.
-  always_ff @(posedge core_clk) begin
+  always_comb begin
+    clear_request_next = clear_request_q;
+    pointer_clear_next = pointer_clear_q;
     if (!core_rst_n) begin
-      clear_request_q <= 1'b1;
-      pointer_clear_q <= 1'b0;
+      clear_request_next = 1'b1;
+      pointer_clear_next = 1'b0;
     end else if (clear_request_q) begin
       if (tx_clear_ack_sync) begin
-        clear_request_q <= 1'b0;
-        pointer_clear_q <= 1'b1;
+        clear_request_next = 1'b0;
+        pointer_clear_next = 1'b1;
       end
     end else if (pointer_clear_q) begin
-      pointer_clear_q <= tx_clear_ack_sync;
+      pointer_clear_next = tx_clear_ack_sync;
     end else begin
-      clear_request_q <= tx_clear_request_sync;
+      clear_request_next = tx_clear_request_sync;
     end
   end
 
-  assign core_idle = !clear_request_q && !pointer_clear_q;
+  always_ff @(posedge core_clk) begin
+    clear_request_q <= clear_request_next;
+    pointer_clear_q <= pointer_clear_next;
+  end
+
   assign cleared = !clear_request_q && pointer_clear_q && !tx_clear_ack_sync;
   assign write_pointer_clear = clear_request_q && tx_clear_ack_sync;
 
@@ -153,14 +162,26 @@
     end
   end
 
-  // Full is a distance of 16 on six-bit pointers, so the usual test of the
-  // top two Gray bits does not apply. We compare binary bit 4 (Gray bit 5 xor
-  // bit 4) and the lower Gray bits, with bit 3 inverted because it also
-  // carries binary bit 4.
-  assign full = ((write_gray_q[5] ^ write_gray_q[4]) != (read_gray_sync[5] ^ read_gray_sync[4]))
-             && (write_gray_q[3] != read_gray_sync[3])
-             && (write_gray_q[2:0] == read_gray_sync[2:0]);
-  assign write_ready = core_idle && core_rst_n && !full;
+  // Room flag, registered so that the beat path into the FIFO starts at a
+  // flop. It is computed in the cycle before from the write count after that
+  // cycle's write and the synchronized read count, and shows room while fewer
+  // than 16 entries are taken. The read count is then a cycle older than the
+  // flag's own cycle, which can only show less room than there is, never more.
+  // The flag also holds the next state of the clear handshake, so that the
+  // handshake adds no gate after it.
+  always_comb begin
+    for (int i = 0; i < 6; i++) begin
+      read_count_sync[i] = ^(read_gray_sync >> i);
+    end
+  end
+
+  assign entries_next = write_count_next - read_count_sync;
+
+  always_ff @(posedge core_clk) begin
+    room_q <= !clear_request_next && !pointer_clear_next && (entries_next < 6'd16);
+  end
+
+  assign write_ready = core_rst_n && room_q;
   assign core_empty = write_gray_q == read_gray_sync;
 
   // While a clear is under way the view can pass through intermediate values,
--- a/rtl/dqb_regs.sv
+++ c/rtl/dqb_regs.sv
@@ -97,6 +97,8 @@
   logic              enqueue_count_clk;
   logic              hysteresis_clk;
   logic              force_clk;
+  logic              enqueue_strobe_q;
+  logic [3:0]        dequeue_strobe_q;
 
   // The access is taken into core registers first, so that the held words of
   // the register port reach no further than one register.
@@ -209,7 +211,20 @@
 
   assign held_limit = held_limit_q;
 
-  // Counters, each gated by its own count strobe and open in reset.
+  // The count strobes come from the queue pipeline late in their cycle, so
+  // each is registered first and its count steps a cycle after the event.
+  // They are cleared in reset, so no event before a reset counts after it.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      enqueue_strobe_q <= 1'b0;
+      dequeue_strobe_q <= 4'd0;
+    end else begin
+      enqueue_strobe_q <= enqueue_accepted;
+      dequeue_strobe_q <= dequeue_done;
+    end
+  end
+
+  // Counters, each gated by its own registered count strobe and open in reset.
   // Each counter keeps a flag that its lower half is about to wrap, so the
   // upper half steps from registers and no carry runs through all 32 bits.
   for (genvar channel = 0; channel < 4; channel++) begin : g_dequeue_count
@@ -217,7 +232,7 @@
 
     dqb_clock_gate u_gate_dequeue_count (
       .clk         (clk),
-      .enable      (!rst_n || dequeue_done[channel]),
+      .enable      (!rst_n || dequeue_strobe_q[channel]),
       .test_enable (scan_en),
       .gated_clk   (count_clk)
     );
@@ -238,7 +253,7 @@
 
   dqb_clock_gate u_gate_enqueue_count (
     .clk         (clk),
-    .enable      (!rst_n || enqueue_accepted),
+    .enable      (!rst_n || enqueue_strobe_q),
     .test_enable (scan_en),
     .gated_clk   (enqueue_count_clk)
   );

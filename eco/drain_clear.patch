--- a/rtl/cotinga_dqb.sv
+++ b/rtl/cotinga_dqb.sv
@@ -252,6 +252,7 @@
   logic [3:0][5:0]   fifo_write_count;
   logic [3:0][5:0]   fifo_accepted_count;
   logic [3:0]        fifo_cleared;
+  logic [3:0]        fifo_clearing;
   logic [3:0][7:0]   fifo_write_onu;
 
   logic              cfg_op_request;
@@ -555,6 +556,7 @@
       .write_count    (fifo_write_count[channel]),
       .accepted_count (fifo_accepted_count[channel]),
       .cleared        (fifo_cleared[channel]),
+      .clearing       (fifo_clearing[channel]),
       .tx_clk         (tx_clk),
       .tx_rst_n       (tx_rst_n),
       .read_valid     (read_valid),
@@ -646,6 +648,7 @@
     .write_count        (fifo_write_count),
     .accepted_count     (fifo_accepted_count),
     .fifo_cleared       (fifo_cleared),
+    .fifo_clearing      (fifo_clearing),
     .op_request         (migrate_op_request),
     .op_move            (migrate_op_move),
     .op_onu             (migrate_op_onu),
--- a/rtl/dqb_egress_fifo.sv
+++ b/rtl/dqb_egress_fifo.sv
@@ -17,6 +17,7 @@
   output logic [5:0]  write_count,
   output logic [5:0]  accepted_count,
   output logic        cleared,
+  output logic        clearing,
   input  logic        tx_clk,
   input  logic        tx_rst_n,
   output logic        read_valid,
@@ -181,6 +182,13 @@
 
   assign accepted_count = accepted_count_q;
 
+  // The core side's clear handshake is under way, from the request to the
+  // cycle of cleared. The tx side zeroes the accepted count in one step
+  // during it, so that several Gray bits change together and the count's
+  // view may take any value until cleared pulses. Its readers ignore it while
+  // this is high.
+  assign clearing = clear_request_q || pointer_clear_q;
+
   // Tx side echoes the clear request. During a tx reset the echo is held, so
   // the core stays out of its running state until the reset ends, and a tx
   // reset that meets no request raises a request of its own.
--- a/rtl/dqb_migrate.sv
+++ b/rtl/dqb_migrate.sv
@@ -52,6 +52,7 @@
   input  logic [3:0][5:0]   write_count,
   input  logic [3:0][5:0]   accepted_count,
   input  logic [3:0]        fifo_cleared,
+  input  logic [3:0]        fifo_clearing,
 
   output logic              op_request,
   output logic              op_move,
@@ -293,9 +294,12 @@
     // The accepted count comes from a register in the FIFO, a few cycles
     // behind the port, which only delays reached_q. The write count must not
     // lag: capture_q loads it the cycle after the beat, when it counts the beat.
+    // While the old channel's FIFO is in its clear handshake the count is
+    // zeroed and its view is unsettled, so it reaches nothing then: the drain
+    // ends at the cleared pulse instead, which comes only after a tx reset.
     assign write_match[slot] = fifo_write[old_channel_q[slot]] && (fifo_write_onu[old_channel_q[slot]] == onu_q[slot]);
     assign accepted_ahead    = accepted_count[old_channel_q[slot]] - recorded_q[slot];
-    assign reached_now[slot] = !accepted_ahead[5];
+    assign reached_now[slot] = !accepted_ahead[5] && !fifo_clearing[old_channel_q[slot]];
   end
 
   // shared choices, each in turn after the last slot served

--- a/rtl/cotinga_dqb.sv
+++ b/rtl/cotinga_dqb.sv
@@ -1,6 +1,8 @@
 // Cotinga-DQB downstream queue buffer, flat top level
 module cotinga_dqb #(
-  parameter int PREFETCH_DEPTH = 3
+  parameter int PREFETCH_DEPTH = 3,
+  // core clock cycles in 1 us, times 100 (93312 at 933.12 MHz)
+  parameter int unsigned CORE_CYCLES_PER_US_X100 = 93312
 ) (
   input  logic         clk_core,
   input  logic         clk_tx,
@@ -607,7 +609,8 @@
 
   // migration
   dqb_migrate #(
-    .PREFETCH_DEPTH (PREFETCH_DEPTH)
+    .PREFETCH_DEPTH          (PREFETCH_DEPTH),
+    .CORE_CYCLES_PER_US_X100 (CORE_CYCLES_PER_US_X100)
   ) u_migrate (
     .clk                (core_clk),
     .rst_n              (core_rst_n),
--- a/rtl/dqb_migrate.sv
+++ b/rtl/dqb_migrate.sv
@@ -5,7 +5,8 @@
 // counts the tuning time in whole 1 us ticks, moves the queue and sends resume. The
 // resume events of the initialization after reset leave through the same port.
 module dqb_migrate #(
-  parameter int PREFETCH_DEPTH = 2
+  parameter int PREFETCH_DEPTH = 2,
+  parameter int unsigned CORE_CYCLES_PER_US_X100 = 93312
 ) (
   input  logic              clk,
   input  logic              rst_n,
@@ -69,8 +70,31 @@
   localparam logic [2:0] RESUME = 3'd6;
 
   localparam logic [14:0] TIME_LIMIT  = 15'd25000;
-  localparam logic [14:0] TICK_STEP   = 15'd25;
-  localparam logic [14:0] TICK_PERIOD = 15'd23328;
+  // The tick's phase advances by 100/g a cycle and wraps at the cycles per
+  // microsecond times 100/g, where g is their common divisor, so a fractional
+  // clock rate gives ticks exactly 1 us apart on average.
+  function automatic int unsigned common_divisor(input int unsigned a, input int unsigned b);
+    int unsigned x = a;
+    int unsigned y = b;
+    int unsigned r;
+    while (y != 0) begin
+      r = x % y;
+      x = y;
+      y = r;
+    end
+    return x;
+  endfunction
+
+  localparam int unsigned TICK_DIVISOR = common_divisor(CORE_CYCLES_PER_US_X100, 100);
+  localparam int unsigned TICK_STEP_N  = 100 / TICK_DIVISOR;
+  localparam int unsigned TICK_PERIOD_N = CORE_CYCLES_PER_US_X100 / TICK_DIVISOR;
+  localparam int TICK_WIDTH = $clog2(TICK_PERIOD_N + TICK_STEP_N);
+  localparam logic [TICK_WIDTH-1:0] TICK_STEP   = TICK_WIDTH'(TICK_STEP_N);
+  localparam logic [TICK_WIDTH-1:0] TICK_PERIOD = TICK_WIDTH'(TICK_PERIOD_N);
+
+  if (CORE_CYCLES_PER_US_X100 < 200) begin : g_rate_check
+    $error("dqb_migrate: CORE_CYCLES_PER_US_X100 must be at least 200");
+  end
 
   logic [7:0][2:0]  state_q;
   logic [7:0][7:0]  onu_q;
@@ -151,7 +175,7 @@
   logic             stop_value_q;
   logic [255:0]     onu_stop_q;
 
-  logic [14:0]      tick_phase_q;
+  logic [TICK_WIDTH-1:0] tick_phase_q;
   logic             tick_q;
 
   logic             pause_valid_q;
@@ -217,10 +241,10 @@
 
   assign slots_busy = active;
 
-  // tick of 1 us, 933.12 core cycles on average
+  // tick of 1 us
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      tick_phase_q <= 15'd0;
+      tick_phase_q <= '0;
       tick_q       <= 1'b0;
     end else if (tick_phase_q >= TICK_PERIOD - TICK_STEP) begin
       tick_phase_q <= tick_phase_q + TICK_STEP - TICK_PERIOD;

diff --git a/rtl/cotinga_dqb.sv b/rtl/cotinga_dqb.sv
--- a/rtl/cotinga_dqb.sv
+++ b/rtl/cotinga_dqb.sv
@@ -289,6 +289,7 @@
     .clk             (core_clk),
     .rst_n           (core_rst_n),
     .port_rst_n      (core_gate_rst_n),
+    .scan_en         (scan_en),
     .in_tvalid       (in_tvalid),
     .in_tready       (in_tready),
     .in_tdata        (in_tdata),
@@ -340,6 +341,7 @@
     .clk                 (core_clk),
     .rst_n               (core_rst_n),
     .check_reset_n       (check_reset_n),
+    .scan_en             (scan_en),
     .init_active         (init_active),
     .init_row            (init_row),
     .enqueue_slot        (enqueue_slot),
@@ -524,6 +526,7 @@
       .clk           (core_clk),
       .rst_n         (core_rst_n),
       .check_reset_n (check_reset_n),
+      .scan_en       (scan_en),
       .reserve       (channel_grant[channel]),
       .room          (prefetch_room[channel]),
       .empty         (prefetch_empty[channel]),
@@ -544,6 +547,7 @@
     dqb_egress_fifo u_egress_fifo (
       .core_clk       (core_clk),
       .core_rst_n     (core_rst_n),
+      .scan_en        (scan_en),
       .write_valid    (fifo_write_valid[channel]),
       .write_beat     (fifo_write_beat[channel]),
       .write_ready    (fifo_write_ready[channel]),
@@ -607,6 +611,7 @@
   ) u_migrate (
     .clk                (core_clk),
     .rst_n              (core_rst_n),
+    .scan_en            (scan_en),
     .init_active        (init_active),
     .init_row           (init_row),
     .in_pause_valid     (in_pause_valid),
@@ -672,6 +677,7 @@
   dqb_regs u_regs (
     .clk              (core_clk),
     .rst_n            (core_rst_n),
+    .scan_en          (scan_en),
     .init_done        (init_done),
     .core_request     (core_request),
     .core_write       (core_write),
diff --git a/rtl/dqb_egress_fifo.sv b/rtl/dqb_egress_fifo.sv
--- a/rtl/dqb_egress_fifo.sv
+++ b/rtl/dqb_egress_fifo.sv
@@ -9,6 +9,7 @@
 module dqb_egress_fifo (
   input  logic        core_clk,
   input  logic        core_rst_n,
+  input  logic        scan_en,
   input  logic        write_valid,
   input  logic [26:0] write_beat,
   output logic        write_ready,
@@ -26,7 +27,7 @@
 
   localparam int DEPTH = 16;
 
-  logic [26:0] storage_q [DEPTH];
+  logic [DEPTH-1:0][26:0] storage_q;
 
   // core side
   logic       clear_request_q;
@@ -130,10 +131,25 @@
 
   assign write_count = write_count_q;
 
-  // storage
-  always_ff @(posedge core_clk) begin
-    if (write_valid) begin
-      storage_q[write_count_q[3:0]] <= write_beat;
+  // storage, one clock gate per entry
+  // An entry has no reset, so its gate opens only for a write to it. The tx
+  // side can still read the entries during a core reset, before it sees the
+  // clear request.
+  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
+    logic entry_write;
+    logic entry_clk;
+
+    assign entry_write = write_valid && (write_count_q[3:0] == 4'(entry));
+
+    dqb_clock_gate u_gate_entry (
+      .clk         (core_clk),
+      .enable      (entry_write),
+      .test_enable (scan_en),
+      .gated_clk   (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      storage_q[entry] <= write_beat;
     end
   end
 
diff --git a/rtl/dqb_ingress.sv b/rtl/dqb_ingress.sv
--- a/rtl/dqb_ingress.sv
+++ b/rtl/dqb_ingress.sv
@@ -7,6 +7,7 @@
   input  logic         clk,
   input  logic         rst_n,
   input  logic         port_rst_n,
+  input  logic         scan_en,
 
   input  logic         in_tvalid,
   output logic         in_tready,
@@ -92,11 +93,24 @@
   // reset, so no transfer completes while in_tready_q is still to be cleared.
   assign in_tready = in_tready_q && port_rst_n;
 
-  // staging register, one copy per bank pair
-  always_ff @(posedge clk) begin
-    if (accept) begin
-      cell_write_data_q[0] <= in_tdata_q;
-      cell_write_data_q[1] <= in_tdata_q;
+  // Staging register, one copy per bank pair, clock gated in parts. It has no
+  // reset, so its gates open only for an accepted cell.
+  localparam int PART_WIDTH = 32;
+
+  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
+    for (genvar part = 0; part < 256 / PART_WIDTH; part++) begin : g_part
+      logic staging_clk;
+
+      dqb_clock_gate u_gate_staging (
+        .clk         (clk),
+        .enable      (accept),
+        .test_enable (scan_en),
+        .gated_clk   (staging_clk)
+      );
+
+      always_ff @(posedge staging_clk) begin
+        cell_write_data_q[copy][part * PART_WIDTH +: PART_WIDTH] <= in_tdata_q[part * PART_WIDTH +: PART_WIDTH];
+      end
     end
   end
 
diff --git a/rtl/dqb_migrate.sv b/rtl/dqb_migrate.sv
--- a/rtl/dqb_migrate.sv
+++ b/rtl/dqb_migrate.sv
@@ -9,6 +9,7 @@
 ) (
   input  logic              clk,
   input  logic              rst_n,
+  input  logic              scan_en,
 
   input  logic              init_active,
   input  logic [7:0]        init_row,
@@ -120,6 +121,7 @@
   logic [1:0]       start_old_channel_q;
   logic [1:0]       start_new_channel_q;
   logic [14:0]      start_time_q;
+  logic             start_clk;
 
   logic [2:0]       event_last_q;
   logic [2:0]       event_slot;
@@ -188,13 +190,18 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (request_valid) begin
-      start_onu_q         <= request_onu;
-      start_old_channel_q <= onu_channel[request_onu];
-      start_new_channel_q <= request_channel;
-      start_time_q        <= request_time;
-    end
+  dqb_clock_gate u_gate_start (
+    .clk         (clk),
+    .enable      (request_valid),
+    .test_enable (scan_en),
+    .gated_clk   (start_clk)
+  );
+
+  always_ff @(posedge start_clk) begin
+    start_onu_q         <= request_onu;
+    start_old_channel_q <= onu_channel[request_onu];
+    start_new_channel_q <= request_channel;
+    start_time_q        <= request_time;
   end
 
   assign start = start_q;
@@ -423,30 +430,55 @@
       end
     end
 
-    always_ff @(posedge clk) begin
-      if (start[slot]) begin
-        onu_q[slot]         <= start_onu_q;
-        old_channel_q[slot] <= start_old_channel_q;
-        new_channel_q[slot] <= start_new_channel_q;
-      end
-
-      if (done_match[slot]) begin
-        depth_q[slot]    <= done_depth_q;
-        boundary_q[slot] <= done_boundary_q;
-      end
+    // These registers have no reset, so their gates open only on a load.
+    logic request_clk;
+    logic report_clk;
+    logic tick_step;
+    logic ticks_clk;
+
+    dqb_clock_gate u_gate_request (
+      .clk         (clk),
+      .enable      (start[slot]),
+      .test_enable (scan_en),
+      .gated_clk   (request_clk)
+    );
+
+    always_ff @(posedge request_clk) begin
+      onu_q[slot]         <= start_onu_q;
+      old_channel_q[slot] <= start_old_channel_q;
+      new_channel_q[slot] <= start_new_channel_q;
+    end
+
+    dqb_clock_gate u_gate_report (
+      .clk         (clk),
+      .enable      (done_match[slot]),
+      .test_enable (scan_en),
+      .gated_clk   (report_clk)
+    );
+
+    always_ff @(posedge report_clk) begin
+      depth_q[slot]    <= done_depth_q;
+      boundary_q[slot] <= done_boundary_q;
     end
 
     // tuning time in whole ticks, of which the first after the drain only starts the count
-    always_ff @(posedge clk) begin
+    assign tick_step = (state_q[slot] == TUNE) && tick_q && (ticks_q[slot] != 15'd0);
+
+    dqb_clock_gate u_gate_ticks (
+      .clk         (clk),
+      .enable      (start[slot] || tick_step),
+      .test_enable (scan_en),
+      .gated_clk   (ticks_clk)
+    );
+
+    always_ff @(posedge ticks_clk) begin
       if (start[slot]) begin
         ticks_q[slot]        <= start_time_q;
         partial_tick_q[slot] <= 1'b1;
-      end else if ((state_q[slot] == TUNE) && tick_q && (ticks_q[slot] != 15'd0)) begin
-        if (partial_tick_q[slot]) begin
-          partial_tick_q[slot] <= 1'b0;
-        end else begin
-          ticks_q[slot] <= ticks_q[slot] - 15'd1;
-        end
+      end else if (partial_tick_q[slot]) begin
+        partial_tick_q[slot] <= 1'b0;
+      end else begin
+        ticks_q[slot] <= ticks_q[slot] - 15'd1;
       end
     end
 
@@ -492,11 +524,29 @@
     stop_value_q <= stop_value;
   end
 
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      onu_stop_q <= '0;
-    end else if (stop_write_q) begin
-      onu_stop_q[stop_onu_q] <= stop_value_q;
+  // The stop flags are clock gated in ranges of 32 ONUs, each gate open in
+  // reset and for a write into its range.
+  for (genvar range = 0; range < 8; range++) begin : g_stop_range
+    logic range_write;
+    logic stop_clk;
+
+    assign range_write = stop_write_q && (stop_onu_q[7:5] == 3'(range));
+
+    dqb_clock_gate u_gate_stop (
+      .clk         (clk),
+      .enable      (!rst_n || range_write),
+      .test_enable (scan_en),
+      .gated_clk   (stop_clk)
+    );
+
+    for (genvar onu = range * 32; onu < range * 32 + 32; onu++) begin : g_stop_flag
+      always_ff @(posedge stop_clk) begin
+        if (!rst_n) begin
+          onu_stop_q[onu] <= 1'b0;
+        end else if (stop_onu_q == 8'(onu)) begin
+          onu_stop_q[onu] <= stop_value_q;
+        end
+      end
     end
   end
 
diff --git a/rtl/dqb_prefetch.sv b/rtl/dqb_prefetch.sv
--- a/rtl/dqb_prefetch.sv
+++ b/rtl/dqb_prefetch.sv
@@ -9,6 +9,7 @@
   input  logic                  rst_n,
   // port reset, read only by the assertions
   input  logic                  check_reset_n,
+  input  logic                  scan_en,
 
   input  logic                  reserve,
   output logic                  room,
@@ -100,12 +101,44 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (cell_valid) begin
-      slot_data_q[write_slot_q]  <= cell_data;
-      slot_onu_q[write_slot_q]   <= cell_onu;
-      slot_bytes_q[write_slot_q] <= cell_bytes;
-      slot_end_q[write_slot_q]   <= cell_end;
+  // Cell registers, clock gated per slot. They have no reset, so a slot's
+  // gates open only when the slot is loaded.
+  localparam int PART_WIDTH = 32;
+
+  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
+    logic slot_load;
+    logic fields_clk;
+
+    assign slot_load = cell_valid && (write_slot_q == POINTER_WIDTH'(slot));
+
+    // data, one gate a part
+    for (genvar part = 0; part < 256 / PART_WIDTH; part++) begin : g_part
+      logic data_clk;
+
+      dqb_clock_gate u_gate_data (
+        .clk         (clk),
+        .enable      (slot_load),
+        .test_enable (scan_en),
+        .gated_clk   (data_clk)
+      );
+
+      always_ff @(posedge data_clk) begin
+        slot_data_q[slot][part * PART_WIDTH +: PART_WIDTH] <= cell_data[part * PART_WIDTH +: PART_WIDTH];
+      end
+    end
+
+    // cell fields
+    dqb_clock_gate u_gate_fields (
+      .clk         (clk),
+      .enable      (slot_load),
+      .test_enable (scan_en),
+      .gated_clk   (fields_clk)
+    );
+
+    always_ff @(posedge fields_clk) begin
+      slot_onu_q[slot]   <= cell_onu;
+      slot_bytes_q[slot] <= cell_bytes;
+      slot_end_q[slot]   <= cell_end;
     end
   end
 
diff --git a/rtl/dqb_queue_pipe.sv b/rtl/dqb_queue_pipe.sv
--- a/rtl/dqb_queue_pipe.sv
+++ b/rtl/dqb_queue_pipe.sv
@@ -10,6 +10,7 @@
   input  logic              rst_n,
   // port reset, read only by the assertions
   input  logic              check_reset_n,
+  input  logic              scan_en,
 
   input  logic              init_active,
   input  logic [7:0]        init_row,
@@ -351,19 +352,34 @@
     written_entry_q <= t2_entry_next;
   end
 
-  // per-ONU flags for the schedulers
-  for (genvar onu = 0; onu < 256; onu++) begin : g_onu_flags
-    always_ff @(posedge clk) begin
-      if (!rst_n) begin
-        onu_nonempty_q[onu] <= 1'b0;
-        onu_channel_q[onu]  <= 2'(onu);
-        onu_boundary_q[onu] <= 1'b1;
-        onu_held_q[onu]     <= 1'b0;
-      end else if (t2_valid_q && (t2_onu_q == 8'(onu))) begin
-        onu_nonempty_q[onu] <= t2_entry_next.nonempty;
-        onu_channel_q[onu]  <= t2_entry_next.channel;
-        onu_boundary_q[onu] <= t2_entry_next.boundary;
-        onu_held_q[onu]     <= t2_entry_next.held;
+  // Per-ONU flags for the schedulers, clock gated in ranges of 8 ONUs. A
+  // range's gate opens in reset and for a T2 of one of its ONUs.
+  for (genvar range = 0; range < 32; range++) begin : g_onu_range
+    logic range_update;
+    logic flags_clk;
+
+    assign range_update = t2_valid_q && (t2_onu_q[7:3] == 5'(range));
+
+    dqb_clock_gate u_gate_flags (
+      .clk         (clk),
+      .enable      (!rst_n || range_update),
+      .test_enable (scan_en),
+      .gated_clk   (flags_clk)
+    );
+
+    for (genvar onu = range * 8; onu < range * 8 + 8; onu++) begin : g_onu_flags
+      always_ff @(posedge flags_clk) begin
+        if (!rst_n) begin
+          onu_nonempty_q[onu] <= 1'b0;
+          onu_channel_q[onu]  <= 2'(onu);
+          onu_boundary_q[onu] <= 1'b1;
+          onu_held_q[onu]     <= 1'b0;
+        end else if (t2_valid_q && (t2_onu_q == 8'(onu))) begin
+          onu_nonempty_q[onu] <= t2_entry_next.nonempty;
+          onu_channel_q[onu]  <= t2_entry_next.channel;
+          onu_boundary_q[onu] <= t2_entry_next.boundary;
+          onu_held_q[onu]     <= t2_entry_next.held;
+        end
       end
     end
   end
diff --git a/rtl/dqb_regs.sv b/rtl/dqb_regs.sv
--- a/rtl/dqb_regs.sv
+++ b/rtl/dqb_regs.sv
@@ -5,6 +5,7 @@
 module dqb_regs (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             scan_en,
 
   input  logic             init_done,
 
@@ -87,6 +88,15 @@
   logic [3:0]        error_set;
   logic [3:0]        error_clear;
   logic [31:0]       register_value;
+  logic              held_limit_write;
+  logic              migrate_write;
+  logic              hysteresis_write;
+  logic              force_write;
+  logic              held_limit_clk;
+  logic              migrate_word_clk;
+  logic              enqueue_count_clk;
+  logic              hysteresis_clk;
+  logic              force_clk;
 
   // The access is taken into core registers first, so that the held words of
   // the register port reach no further than one register.
@@ -135,77 +145,149 @@
     end
   end
 
-  // writable registers
-  always_ff @(posedge clk) begin
+  // Writable registers, each behind a clock gate of its own. The gates open
+  // in reset too, because the reset values load through the gated clock.
+  assign held_limit_write = register_write && (access_address_q == ADDRESS_HELD_LIMIT);
+  assign migrate_write    = register_write && (access_address_q == ADDRESS_MIGRATE);
+
+  dqb_clock_gate u_gate_held_limit (
+    .clk         (clk),
+    .enable      (!rst_n || held_limit_write),
+    .test_enable (scan_en),
+    .gated_clk   (held_limit_clk)
+  );
+
+  always_ff @(posedge held_limit_clk) begin
     if (!rst_n) begin
-      held_limit_q     <= 11'd256;
-      xoff_threshold_q <= {4{11'h7FF}};
-      migrate_word_q   <= 25'd0;
-    end else if (register_write) begin
-      if (access_address_q == ADDRESS_HELD_LIMIT) begin
-        // Above 1,022 a stopped ONU's partial frame and the held cells could
-        // fill the buffer and wait on each other, so larger values are clamped.
-        if (access_data_q[10:0] > 11'd1022) begin
-          held_limit_q <= 11'd1022;
-        end else begin
-          held_limit_q <= access_data_q[10:0];
-        end
-      end
-      if (access_address_q[9:2] == 8'h01) begin
-        xoff_threshold_q[access_address_q[1:0]] <= access_data_q[10:0];
-      end
-      if (access_address_q == ADDRESS_MIGRATE) begin
-        migrate_word_q <= access_data_q[24:0];
+      held_limit_q <= 11'd256;
+    end else if (access_data_q[10:0] > 11'd1022) begin
+      // Above 1,022 a stopped ONU's partial frame and the held cells could
+      // fill the buffer and wait on each other, so larger values are clamped.
+      held_limit_q <= 11'd1022;
+    end else begin
+      held_limit_q <= access_data_q[10:0];
+    end
+  end
+
+  for (genvar channel = 0; channel < 4; channel++) begin : g_threshold
+    logic threshold_write;
+    logic threshold_clk;
+
+    assign threshold_write = register_write && (access_address_q[9:2] == 8'h01)
+                          && (access_address_q[1:0] == 2'(channel));
+
+    dqb_clock_gate u_gate_threshold (
+      .clk         (clk),
+      .enable      (!rst_n || threshold_write),
+      .test_enable (scan_en),
+      .gated_clk   (threshold_clk)
+    );
+
+    always_ff @(posedge threshold_clk) begin
+      if (!rst_n) begin
+        xoff_threshold_q[channel] <= 11'h7FF;
+      end else begin
+        xoff_threshold_q[channel] <= access_data_q[10:0];
       end
     end
   end
 
+  dqb_clock_gate u_gate_migrate_word (
+    .clk         (clk),
+    .enable      (!rst_n || migrate_write),
+    .test_enable (scan_en),
+    .gated_clk   (migrate_word_clk)
+  );
+
+  always_ff @(posedge migrate_word_clk) begin
+    if (!rst_n) begin
+      migrate_word_q <= 25'd0;
+    end else begin
+      migrate_word_q <= access_data_q[24:0];
+    end
+  end
+
   assign held_limit = held_limit_q;
 
-  // counters
+  // Counters, each gated by its own count strobe and open in reset.
   // Each counter keeps a flag that its lower half is about to wrap, so the
   // upper half steps from registers and no carry runs through all 32 bits.
-  always_ff @(posedge clk) begin
+  for (genvar channel = 0; channel < 4; channel++) begin : g_dequeue_count
+    logic count_clk;
+
+    dqb_clock_gate u_gate_dequeue_count (
+      .clk         (clk),
+      .enable      (!rst_n || dequeue_done[channel]),
+      .test_enable (scan_en),
+      .gated_clk   (count_clk)
+    );
+
+    always_ff @(posedge count_clk) begin
+      if (!rst_n) begin
+        dequeue_count_q[channel] <= 32'd0;
+        dequeue_wrap_q[channel]  <= 1'b0;
+      end else begin
+        dequeue_count_q[channel][15:0] <= dequeue_count_q[channel][15:0] + 16'd1;
+        dequeue_wrap_q[channel]        <= dequeue_count_q[channel][15:0] == 16'hFFFE;
+        if (dequeue_wrap_q[channel]) begin
+          dequeue_count_q[channel][31:16] <= dequeue_count_q[channel][31:16] + 16'd1;
+        end
+      end
+    end
+  end
+
+  dqb_clock_gate u_gate_enqueue_count (
+    .clk         (clk),
+    .enable      (!rst_n || enqueue_accepted),
+    .test_enable (scan_en),
+    .gated_clk   (enqueue_count_clk)
+  );
+
+  always_ff @(posedge enqueue_count_clk) begin
     if (!rst_n) begin
-      dequeue_count_q <= '0;
-      dequeue_wrap_q  <= 4'd0;
       enqueue_count_q <= 32'd0;
       enqueue_wrap_q  <= 1'b0;
     end else begin
-      for (int channel = 0; channel < 4; channel++) begin
-        if (dequeue_done[channel]) begin
-          dequeue_count_q[channel][15:0] <= dequeue_count_q[channel][15:0] + 16'd1;
-          dequeue_wrap_q[channel]        <= dequeue_count_q[channel][15:0] == 16'hFFFE;
-          if (dequeue_wrap_q[channel]) begin
-            dequeue_count_q[channel][31:16] <= dequeue_count_q[channel][31:16] + 16'd1;
-          end
-        end
-      end
-      if (enqueue_accepted) begin
-        enqueue_count_q[15:0] <= enqueue_count_q[15:0] + 16'd1;
-        enqueue_wrap_q        <= enqueue_count_q[15:0] == 16'hFFFE;
-        if (enqueue_wrap_q) begin
-          enqueue_count_q[31:16] <= enqueue_count_q[31:16] + 16'd1;
-        end
+      enqueue_count_q[15:0] <= enqueue_count_q[15:0] + 16'd1;
+      enqueue_wrap_q        <= enqueue_count_q[15:0] == 16'hFFFE;
+      if (enqueue_wrap_q) begin
+        enqueue_count_q[31:16] <= enqueue_count_q[31:16] + 16'd1;
       end
     end
   end
 
   // flow control to the traffic manager, with hysteresis
-  always_ff @(posedge clk) begin
+  assign hysteresis_write = register_write && (access_address_q == ADDRESS_XOFF_HYSTERESIS);
+  assign force_write      = register_write && (access_address_q == ADDRESS_XOFF_FORCE);
+
+  dqb_clock_gate u_gate_hysteresis (
+    .clk         (clk),
+    .enable      (!rst_n || hysteresis_write),
+    .test_enable (scan_en),
+    .gated_clk   (hysteresis_clk)
+  );
+
+  always_ff @(posedge hysteresis_clk) begin
     if (!rst_n) begin
       xoff_hysteresis_q <= 11'd0;
-    end else if (register_write && access_address_q == ADDRESS_XOFF_HYSTERESIS) begin
+    end else begin
       xoff_hysteresis_q <= access_data_q[10:0];
     end
   end
 
   // A forced bit enters the next state, so the pin stays a register and
   // falls after the clear only once the hysteresis rule lets it.
-  always_ff @(posedge clk) begin
+  dqb_clock_gate u_gate_force (
+    .clk         (clk),
+    .enable      (!rst_n || force_write),
+    .test_enable (scan_en),
+    .gated_clk   (force_clk)
+  );
+
+  always_ff @(posedge force_clk) begin
     if (!rst_n) begin
       xoff_force_q <= 4'd0;
-    end else if (register_write && access_address_q == ADDRESS_XOFF_FORCE) begin
+    end else begin
       xoff_force_q <= access_data_q[3:0];
     end
   end
diff --git a/tb/cotinga_dqb_tb.sv b/tb/cotinga_dqb_tb.sv
--- a/tb/cotinga_dqb_tb.sv
+++ b/tb/cotinga_dqb_tb.sv
@@ -3825,6 +3825,379 @@
   endtask
 
   // ------------------------------------------------------------------
+  // stop_reset: stop flags set when a core reset comes
+  //
+  // Each ONU has the first cells of a frame sent and the rest kept back, so
+  // its slot publishes the stop and then waits for a frame boundary that
+  // does not come. A core reset alone must clear the stops with the slots:
+  // after initialization the rest of the frame and new frames leave on the
+  // ONU's reset channel, and the ONU migrates again.
+
+  task automatic test_stop_reset();
+    int onus [4] = '{70, 135, 203, 38};
+    logic [31:0] value;
+
+    power_on();
+    background(20, 8, 10);
+    tm_on = 1'b1;
+    #(1000.0);
+
+    // stops published, one ONU in each of four ranges of 32
+    for (int k = 0; k < 4; k++) begin
+      add_cell(onus[k], 32, 1'b0);
+      add_cell(onus[k], 19, 1'b0);
+    end
+    wait_sent(3000.0);
+    core_cycles(100);
+    for (int k = 0; k < 4; k++) request(onus[k], (onus[k] + 1 + k) % CHANNELS, 1, 0);
+    core_cycles(300);
+    for (int k = 0; k < 4; k++) begin
+      reg_read(REG_ONU + 10'(onus[k]), value);
+      if (value[3] !== 1'b1 || value[2] !== 1'b0) begin
+        fail($sformatf("stop reset: ONU %0d reads %08h before the reset, where it waits mid-frame with its stop", onus[k], value));
+      end
+    end
+    reg_read(REG_STATUS, value);
+    if ($countones(value[15:8]) != 4) fail($sformatf("stop reset: STATUS reads %08h with four slots waiting", value));
+
+    // the core reset alone, mid-traffic
+    background(50, 8, 10);
+    #(500.0);
+    pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS);
+    wait_ready(3000.0);
+    reg_expect(REG_STATUS, 32'hFF00, 0, "stop reset: STATUS slots after the core reset");
+    reg_expect(REG_ERROR, 32'hFFFF_FFFF, 0, "stop reset: ERROR after the core reset");
+    for (int k = 0; k < 4; k++) begin
+      reg_expect(REG_ONU + 10'(onus[k]), 32'hFFFF, onus[k] % CHANNELS, "stop reset: ONU entry after the core reset");
+    end
+
+    // the rest of each frame, then whole frames, on the reset channels
+    for (int k = 0; k < 4; k++) begin
+      cell_channel_log[onus[k]].delete();
+      add_cell(onus[k], 32, 1'b0);
+      add_cell(onus[k], 7, 1'b1);
+      add_frame(onus[k], 3, 21);
+    end
+    wait_drained(10000.0, "stop reset: cells to ONUs stopped before the core reset");
+    for (int k = 0; k < 4; k++) begin
+      if (cells_on(onus[k], onus[k] % CHANNELS) != 5) begin
+        fail($sformatf("stop reset: ONU %0d sent %0d of its 5 cells on channel %0d after the core reset", onus[k],
+                       cells_on(onus[k], onus[k] % CHANNELS), onus[k] % CHANNELS));
+      end
+    end
+
+    // each ONU migrates again, its held queue whole on the new channel
+    for (int c = 0; c < CHANNELS; c++) stalled[c] = 1'b1;
+    for (int k = 0; k < 4; k++) begin
+      cell_channel_log[onus[k]].delete();
+      /*verilator unroll_disable*/
+      for (int f = 0; f < 6; f++) add_frame(onus[k], 1, 3 + 5 * f);
+    end
+    wait_sent(3000.0);
+    core_cycles(200);
+    for (int k = 0; k < 4; k++) begin
+      int depth;
+      request(onus[k], (onus[k] + 2) % CHANNELS, 1, 0);
+      wait_held(onus[k], 3000.0, depth);
+    end
+    for (int c = 0; c < CHANNELS; c++) stalled[c] = 1'b0;
+    wait_migrations(tuning_ns(3) + 5000.0, "stop reset: migrations after the core reset");
+    quiesce(20000.0, "stop reset: migrations after the core reset");
+    for (int k = 0; k < 4; k++) begin
+      reg_expect(REG_ONU + 10'(onus[k]), 32'hFFFF, (onus[k] + 2) % CHANNELS, "stop reset: ONU entry after its new migration");
+      if (cells_on(onus[k], onus[k] % CHANNELS) + cells_on(onus[k], (onus[k] + 2) % CHANNELS) != 6) begin
+        fail($sformatf("stop reset: ONU %0d sent %0d of its 6 cells after its new migration", onus[k],
+                       cell_channel_log[onus[k]].size()));
+      end
+    end
+    $display("stop reset: %0d ONUs stopped mid-frame at a core reset, each served on its reset channel after it and migrated again",
+             4);
+    check_counters("stop_reset");
+  endtask
+
+  // ------------------------------------------------------------------
+  // held_limit_write: the edge at which a HELD_LIMIT write lands
+  //
+  // HELD_LIMIT reaches the ports only through holds, so the run times a hold
+  // that waits for room. Every framer is stalled with its prefetch full, so
+  // no channel wants a pipeline slot and the counts stand still. ONU A is
+  // held first and fills the limit. ONU B's hold then waits until A's move
+  // takes A's cells out of HELD_CELLS, which the rise of A's new channel's
+  // bit places to the edge. The edges from that change of the room to the
+  // fall of B's channel's bit are the ones that a change of HELD_LIMIT must
+  // take as well, since both enter the one fit test. ONU C's hold then
+  // waits for a timed write of HELD_LIMIT, which must land at the fifth
+  // core edge, so C's channel's bit falls exactly that many edges after it.
+  // The write is launched in a cycle of the same parity as the move, since
+  // a hold takes an odd cycle.
+  //
+  // A, B and C each fill their own channel's prefetch and FIFO, so that each
+  // drain waits for the ONU's own beats, which the resume checks measure
+  // from. Channel 2, where A moves, holds another ONU's cells.
+
+  task automatic test_held_limit_write();
+    int onu_a;
+    int onu_b;
+    int onu_c;
+    int count [CHANNELS];
+    int room_edge;
+    int fall_b;
+    int fall_c;
+    int landing;
+    int reaction;
+    int depth;
+    logic [31:0] value;
+
+    onu_a = 40;
+    onu_b = 41;
+    onu_c = 43;
+    power_on();
+
+    // cells queued behind full prefetches
+    for (int c = 0; c < CHANNELS; c++) stalled[c] = 1'b1;
+    tm_on = 1'b1;
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 12; i++) begin
+      add_frame(onu_a, 1, 32);
+      add_frame(onu_b, 1, 32);
+      add_frame(102, 1, 32);
+      add_frame(onu_c, 1, 32);
+    end
+    wait_sent(5000.0);
+    core_cycles(300);
+    for (int c = 0; c < CHANNELS; c++) begin
+      reg_read(REG_DEPTH + 10'(c), value);
+      count[c] = int'(value);
+      if (count[c] < 3) fail($sformatf("held limit write: channel %0d holds only %0d counted cells", c, count[c]));
+    end
+    reg_write(REG_XOFF + 10'd1, count[1]);
+    reg_write(REG_XOFF + 10'd2, count[2] + 1);
+    reg_write(REG_XOFF + 10'd3, count[3]);
+    reg_write(REG_HELD_LIMIT, count[0] > count[1] ? count[0] : count[1]);
+    core_cycles(20);
+    if (in_xoff !== 4'hA) fail($sformatf("held limit write: in_xoff is %b with the thresholds set", in_xoff));
+
+    // A held and tuning, its beats drained
+    request(onu_a, 2, 2, 0);
+    wait_held(onu_a, 3000.0, depth);
+    if (depth != count[0]) fail($sformatf("held limit write: ONU %0d was held with %0d of its %0d cells", onu_a, depth, count[0]));
+    stalled[0] = 1'b0;
+
+    // B waits for room
+    xoff_record_start();
+    request(onu_b, 0, 1, 0);
+    core_cycles(200);
+    reg_read(REG_ONU + 10'(onu_b), value);
+    if (value[3] !== 1'b1 || value[2] !== 1'b0) fail($sformatf("held limit write: ONU %0d reads %08h while it waits for room", onu_b, value));
+    while (mig_phase[onu_a] == MIG_PAUSED) @(posedge clk_core);
+    core_cycles(200);
+    xoff_recording = 1'b0;
+
+    // the room changes at the edge where A's depth joins channel 2's count
+    room_edge = -1;
+    fall_b = -1;
+    for (int cycle = xoff_first_cycle; cycle < xoff_first_cycle + xoff_trace.size(); cycle++) begin
+      if (room_edge < 0 && xoff_sample(cycle, 2) === 1'b1) room_edge = cycle - 2;
+      if (fall_b < 0 && xoff_sample(cycle, 1) === 1'b0) fall_b = cycle;
+    end
+    if (room_edge < 0 || fall_b < 0) begin
+      fail($sformatf("held limit write: no %s after ONU %0d's move", room_edge < 0 ? "rise of in_xoff[2]" : "fall of in_xoff[1]", onu_a));
+      return;
+    end
+    xoff_hold(2, xoff_first_cycle, room_edge + 1, 1'b0, "held limit write, channel 2 before A's move");
+    xoff_hold(2, room_edge + 2, xoff_first_cycle + xoff_trace.size() - 1, 1'b1, "held limit write, A's cells on channel 2");
+    xoff_hold(1, xoff_first_cycle, fall_b - 1, 1'b1, "held limit write, B waiting for room");
+    xoff_hold(1, fall_b, xoff_first_cycle + xoff_trace.size() - 1, 1'b0, "held limit write, B held");
+    reaction = fall_b - room_edge;
+    reg_expect(REG_HELD_CELLS, 32'hFFFF_FFFF, count[1], "held limit write: HELD_CELLS with B held");
+
+    // C waits for a timed HELD_LIMIT write
+    reg_write(REG_HELD_LIMIT, count[1] + count[3] - 1);
+    request(onu_c, 2, 1, 0);
+    core_cycles(200);
+    reg_read(REG_ONU + 10'(onu_c), value);
+    if (value[3] !== 1'b1 || value[2] !== 1'b0) fail($sformatf("held limit write: ONU %0d reads %08h while it waits for room", onu_c, value));
+    xoff_record_start();
+    #(300.0);
+    forever begin
+      @(posedge clk_cfg);
+      if (clear_of_core_edges($realtime + CFG_PERIOD_NS)
+          && (core_edge_after($realtime + CFG_PERIOD_NS) + 4 - room_edge) % 2 == 0) break;
+    end
+    reg_write(REG_HELD_LIMIT, count[1] + count[3]);
+    if (!launch_clear) fail($sformatf("held limit write: the write began within %0.0f ps of a core edge", EDGE_CLEARANCE_NS * 1000.0));
+    landing = launch_cycle + 4;
+    core_cycles(200);
+    xoff_recording = 1'b0;
+    fall_c = -1;
+    for (int cycle = xoff_first_cycle; cycle < xoff_first_cycle + xoff_trace.size(); cycle++) begin
+      if (fall_c < 0 && xoff_sample(cycle, 3) === 1'b0) fall_c = cycle;
+    end
+    if (fall_c < 0) begin
+      fail($sformatf("held limit write: in_xoff[3] did not fall after HELD_LIMIT made room for ONU %0d", onu_c));
+    end else begin
+      xoff_hold(3, fall_c, xoff_first_cycle + xoff_trace.size() - 1, 1'b0, "held limit write, C held");
+      $display("held limit write: a hold falls %0d edges after the room changes; HELD_LIMIT landed at edge %0d after the request was taken",
+               reaction, fall_c - reaction - launch_cycle + 1);
+      if (fall_c != landing + reaction) begin
+        fail($sformatf("held limit write: in_xoff[3] fell in sample %0d, so HELD_LIMIT landed at edge %0d after the request was taken, where edge 5 is due",
+                       fall_c, fall_c - reaction - launch_cycle + 1));
+      end
+    end
+    xoff_hold(3, xoff_first_cycle, landing + reaction - 1, 1'b1, "held limit write, C waiting for the write");
+    reg_expect(REG_HELD_CELLS, 32'hFFFF_FFFF, count[1] + count[3], "held limit write: HELD_CELLS with B and C held");
+
+    // every migration ends once the framers run
+    for (int c = 0; c < CHANNELS; c++) stalled[c] = 1'b0;
+    wait_migrations(tuning_ns(3) + 5000.0, "held limit write");
+    wait_drained(10000.0, "held limit write");
+    for (int c = 0; c < CHANNELS; c++) reg_write(REG_XOFF + 10'(c), 32'h7FF);
+    reg_write(REG_HELD_LIMIT, 256);
+    check_counters("held_limit_write");
+  endtask
+
+  // ------------------------------------------------------------------
+  // loaded_drains: the count read after every drain behind a loaded framer
+  //
+  // The loaded channel of the review run, at threshold 100 and H = 10,
+  // drains one cell at a time, and after each drain a read of CHANNEL_DEPTH
+  // must give one cell less. Between the reads in_xoff may change once,
+  // after the release, to the value that the rule gives for the new count,
+  // and at the edge that the read decides it must follow the rule on the
+  // value read. The count drains from 100 through the fall at 89, then from
+  // 95 with the bit forced, and FORCE is cleared at the end.
+
+  localparam int LOADED_DRAINS = 14;
+
+  task automatic loaded_single_drain(input string what);
+    int old_count;
+    int shown;
+    int release_cycle;
+    int change;
+    logic want_before;
+    logic want_after;
+    logic [31:0] value;
+
+    old_count = known_depth[LOADED_CHANNEL];
+    want_before = known_xoff[LOADED_CHANNEL];
+    xoff_record_start();
+    core_cycles(10);
+    @(negedge clk_tx);
+    release_cycle = core_cycle + 1;
+    ready_budget[LOADED_CHANNEL] = BEATS_PER_CELL;
+    stalled[LOADED_CHANNEL] = 1'b0;
+    while (ready_budget[LOADED_CHANNEL] != 0) @(posedge clk_tx);
+    stalled[LOADED_CHANNEL] = 1'b1;
+    ready_budget[LOADED_CHANNEL] = -1;
+    core_cycles(60);
+    wait_clear_launch();
+    launched_read(REG_DEPTH + 10'(LOADED_CHANNEL), value, shown);
+    core_cycles(10);
+    xoff_recording = 1'b0;
+    loaded_trials++;
+
+    if (int'(value) != old_count - 1) begin
+      fail($sformatf("%s: CHANNEL_DEPTH %0d reads %0d after a drain of one cell from %0d", what, LOADED_CHANNEL, value, old_count));
+    end
+    want_after = known_force[LOADED_CHANNEL]
+                 || xoff_next(want_before, int'(value), known_threshold[LOADED_CHANNEL], known_hysteresis);
+    change = -1;
+    for (int cycle = xoff_first_cycle; cycle < xoff_first_cycle + xoff_trace.size(); cycle++) begin
+      if (xoff_sample(cycle, LOADED_CHANNEL) !== want_before) begin
+        change = cycle;
+        break;
+      end
+    end
+    if (want_after == want_before && change >= 0) begin
+      fail($sformatf("%s: in_xoff[%0d] left %0d in sample %0d while the count went from %0d to %0d", what, LOADED_CHANNEL,
+                     want_before, change, old_count, value));
+    end else if (want_after != want_before) begin
+      if (change < 0 || change <= release_cycle) begin
+        fail($sformatf("%s: in_xoff[%0d] did not change after the release, while the count went from %0d to %0d", what,
+                       LOADED_CHANNEL, old_count, value));
+      end else begin
+        xoff_hold(LOADED_CHANNEL, change, xoff_first_cycle + xoff_trace.size() - 1, want_after, what);
+      end
+    end
+    if (xoff_sample(shown, LOADED_CHANNEL) !== (known_force[LOADED_CHANNEL]
+        || xoff_next(xoff_sample(shown - 1, LOADED_CHANNEL), int'(value), known_threshold[LOADED_CHANNEL], known_hysteresis))) begin
+      fail($sformatf("%s: in_xoff[%0d] breaks the rule at a count of %0d read in sample %0d", what, LOADED_CHANNEL, value, shown));
+    end
+    known_depth[LOADED_CHANNEL] = int'(value);
+    known_xoff[LOADED_CHANNEL] = want_after;
+  endtask
+
+  task automatic test_loaded_drains();
+    int depth;
+    logic [31:0] value;
+
+    power_on();
+    stalled[LOADED_CHANNEL] = 1'b1;
+    tm_on = 1'b1;
+    reg_write(REG_XOFF + 10'(LOADED_CHANNEL), 100);
+    reg_write(REG_HYSTERESIS, 10);
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 99; i++) add_frame(LOADED_ONU, 1, 32);
+    wait_sent(5000.0);
+    core_cycles(300);
+    reg_read(REG_DEPTH + 10'(LOADED_CHANNEL), value);
+    depth = int'(value);
+    if (depth < 90 || depth > 100) begin
+      fail($sformatf("loaded drains: 99 cells left a count of %0d", depth));
+      return;
+    end
+
+    // the count up to the threshold raises the bit
+    known_idle();
+    known_threshold[LOADED_CHANNEL] = 100;
+    known_hysteresis = 10;
+    /*verilator unroll_disable*/
+    for (int i = depth; i < 100; i++) add_frame(LOADED_ONU, 1, 32);
+    wait_sent(2000.0);
+    core_cycles(20);
+    loaded_count(100, "loaded drains, count at the threshold");
+    if (in_xoff[LOADED_CHANNEL] !== 1'b1) fail("loaded drains: in_xoff low at a count of 100 with threshold 100");
+    known_xoff[LOADED_CHANNEL] = 1'b1;
+    xoff_recording = 1'b0;
+
+    // one cell a drain, through the fall at 89
+    /*verilator unroll_disable*/
+    for (int k = 0; k < LOADED_DRAINS; k++) begin
+      loaded_single_drain($sformatf("loaded drain %0d from %0d", k, known_depth[LOADED_CHANNEL]));
+    end
+    if (known_xoff[LOADED_CHANNEL] !== 1'b0) fail("loaded drains: in_xoff did not fall by a count of 86");
+
+    // back to 95 with the bit low, then forced through the same drains
+    /*verilator unroll_disable*/
+    for (int i = known_depth[LOADED_CHANNEL]; i < 95; i++) add_frame(LOADED_ONU, 1, 32);
+    wait_sent(2000.0);
+    core_cycles(20);
+    loaded_count(95, "loaded drains, count back at 95");
+    known_idle();
+    known_depth[LOADED_CHANNEL] = 95;
+    known_threshold[LOADED_CHANNEL] = 100;
+    known_hysteresis = 10;
+    xoff_step(REG_FORCE, 32'h1 << LOADED_CHANNEL, "loaded drains, FORCE set at a count of 95");
+    xoff_recording = 1'b0;
+    /*verilator unroll_disable*/
+    for (int k = 0; k < LOADED_DRAINS; k++) begin
+      loaded_single_drain($sformatf("forced drain %0d from %0d", k, known_depth[LOADED_CHANNEL]));
+    end
+    xoff_record_start();
+    known_since = xoff_first_cycle;
+    xoff_step(REG_FORCE, 0, "loaded drains, FORCE cleared at a count of 81");
+    xoff_recording = 1'b0;
+    $display("loaded drains: %0d drains of one cell, each count read, from 100 through the fall at 89 and from 95 forced",
+             loaded_trials);
+
+    reg_write(REG_XOFF + 10'(LOADED_CHANNEL), 32'h7FF);
+    reg_write(REG_HYSTERESIS, 0);
+    stalled[LOADED_CHANNEL] = 1'b0;
+    wait_drained(30000.0, "loaded drains");
+    check_counters("loaded_drains");
+  endtask
+
+  // ------------------------------------------------------------------
   // Run control
 
   initial begin : main
@@ -3880,6 +4253,18 @@
         watchdog_ns = 150000.0;
         test_review();
       end
+      "stop_reset": begin
+        watchdog_ns = 80000.0;
+        test_stop_reset();
+      end
+      "held_limit_write": begin
+        watchdog_ns = 60000.0;
+        test_held_limit_write();
+      end
+      "loaded_drains": begin
+        watchdog_ns = 80000.0;
+        test_loaded_drains();
+      end
       default: fail({"unknown test ", test_name});
     endcase
     final_checks();

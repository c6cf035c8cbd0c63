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

// Load duty of register groups: per group, the clk_core cycles in which the
// group takes a new value, bound into the RTL and printed at the end of the run.
// A "load" row is the register's own enable, reset included where the register
// has one; a "candidate" row is a narrower enable that a clock gate could use
// for a register that loads every cycle.

// Counts, per row, the cycles with its condition true
module load_duty_counter #(
  parameter int ROWS = 1
) (
  input logic            clk,
  input logic [ROWS-1:0] condition
);

  longint unsigned cycles = 0;
  longint unsigned hits [ROWS];

  initial begin
    for (int row = 0; row < ROWS; row++) begin
      hits[row] = 0;
    end
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    for (int row = 0; row < ROWS; row++) begin
      if (condition[row] === 1'b1) begin
        hits[row] <= hits[row] + 1;
      end
    end
  end

endmodule

// Prefetch: cell slots and the beat register
module load_duty_prefetch #(
  parameter int DEPTH = 3,
  parameter int POINTER_WIDTH = 2
) (
  input logic                     clk,
  input logic                     rst_n,
  input logic                     cell_valid,
  input logic [POINTER_WIDTH-1:0] write_slot_q,
  input logic                     advance
);

  localparam int ROWS = DEPTH + 1;
  logic [ROWS-1:0] condition;

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      condition[slot] = cell_valid && (write_slot_q == POINTER_WIDTH'(slot));
    end
    condition[DEPTH] = !rst_n || advance;
  end

  load_duty_counter #(.ROWS(ROWS)) u_counter (.clk(clk), .condition(condition));

  final begin
    for (int row = 0; row < ROWS; row++) begin
      $display("LOAD_DUTY\t%m\t%s\tload\t%0d\t%0d",
               (row < DEPTH) ? $sformatf("slot %0d", row) : "beat register", u_counter.hits[row], u_counter.cycles);
    end
  end

endmodule

// Egress FIFO: storage entries, written in the core domain
module load_duty_egress_fifo (
  input logic       core_clk,
  input logic       write_valid,
  input logic [5:0] write_count_q
);

  logic [15:0] condition;

  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      condition[entry] = write_valid && (write_count_q[3:0] == 4'(entry));
    end
  end

  load_duty_counter #(.ROWS(16)) u_counter (.clk(core_clk), .condition(condition));

  final begin
    for (int row = 0; row < 16; row++) begin
      $display("LOAD_DUTY\t%m\tentry %0d\tload\t%0d\t%0d", row, u_counter.hits[row], u_counter.cycles);
    end
  end

endmodule

// Ingress: the write-data staging register and the port registers
module load_duty_ingress (
  input logic clk,
  input logic accept
);

  load_duty_counter #(.ROWS(2)) u_counter (.clk(clk), .condition({1'b1, accept}));

  final begin
    $display("LOAD_DUTY\t%m\tstaging\tload\t%0d\t%0d", u_counter.hits[0], u_counter.cycles);
    $display("LOAD_DUTY\t%m\tport registers\tload\t%0d\t%0d", u_counter.hits[1], u_counter.cycles);
  end

endmodule

// Register block: writable fields, event counters, access and answer
module load_duty_regs (
  input logic       clk,
  input logic       rst_n,
  input logic       register_write,
  input logic [9:0] access_address_q,
  input logic       enqueue_accepted,
  input logic       enqueue_wrap_q,
  input logic [3:0] dequeue_done,
  input logic [3:0] dequeue_wrap_q,
  input logic       core_request,
  input logic       plain_access,
  input logic       onu_write_refused,
  input logic       onu_done
);

  localparam int ROWS = 21;
  logic [ROWS-1:0] condition;
  string           names [ROWS];

  initial begin
    names[0] = "held limit";
    for (int channel = 0; channel < 4; channel++) begin
      names[1 + channel] = $sformatf("xoff threshold %0d", channel);
    end
    names[5] = "migrate word";
    names[6] = "xoff hysteresis";
    names[7] = "xoff force";
    names[8] = "all writable fields";
    names[9] = "enqueue count low";
    names[10] = "enqueue count high";
    for (int channel = 0; channel < 4; channel++) begin
      names[11 + channel] = $sformatf("dequeue count %0d low", channel);
      names[15 + channel] = $sformatf("dequeue count %0d high", channel);
    end
    names[19] = "access fields";
    names[20] = "read data";
  end

  always_comb begin
    condition[0] = !rst_n || (register_write && (access_address_q == 10'h003));
    for (int channel = 0; channel < 4; channel++) begin
      condition[1 + channel] = !rst_n || (register_write && (access_address_q[9:2] == 8'h01)
                                          && (access_address_q[1:0] == 2'(channel)));
    end
    condition[5] = !rst_n || (register_write && (access_address_q == 10'h011));
    condition[6] = !rst_n || (register_write && (access_address_q == 10'h013));
    condition[7] = !rst_n || (register_write && (access_address_q == 10'h014));
    condition[8] = !rst_n || register_write;
    condition[9] = !rst_n || enqueue_accepted;
    condition[10] = !rst_n || (enqueue_accepted && enqueue_wrap_q);
    for (int channel = 0; channel < 4; channel++) begin
      condition[11 + channel] = !rst_n || dequeue_done[channel];
      condition[15 + channel] = !rst_n || (dequeue_done[channel] && dequeue_wrap_q[channel]);
    end
    condition[19] = core_request;
    condition[20] = !rst_n || plain_access || onu_write_refused || onu_done;
  end

  load_duty_counter #(.ROWS(ROWS)) u_counter (.clk(clk), .condition(condition));

  final begin
    for (int row = 0; row < ROWS; row++) begin
      $display("LOAD_DUTY\t%m\t%s\tload\t%0d\t%0d", names[row], u_counter.hits[row], u_counter.cycles);
    end
  end

endmodule

// Migration: the eight slots' fields and strobes, the request and operation
// registers, and the stop flags by range of 16 ONUs
module load_duty_migrate (
  input logic             clk,
  input logic             rst_n,
  input logic [7:0]       start,
  input logic [7:0]       done_match,
  input logic [7:0][2:0]  state_q,
  input logic             tick_q,
  input logic [7:0][14:0] ticks_q,
  input logic [7:0]       capture_q,
  input logic [3:0]       fifo_cleared,
  input logic [7:0][1:0]  old_channel_q,
  input logic             request_valid,
  input logic             op_any,
  input logic             stop_write_q,
  input logic [7:0]       stop_onu_q
);

  localparam logic [2:0] TUNE = 3'd4;
  localparam int SLOT_ROWS = 5;
  localparam int ROWS = 8 * SLOT_ROWS + 2 + 16;
  logic [ROWS-1:0] condition;
  string           names [ROWS];

  initial begin
    for (int slot = 0; slot < 8; slot++) begin
      names[slot * SLOT_ROWS + 0] = $sformatf("slot %0d request fields", slot);
      names[slot * SLOT_ROWS + 1] = $sformatf("slot %0d report fields", slot);
      names[slot * SLOT_ROWS + 2] = $sformatf("slot %0d tick count", slot);
      names[slot * SLOT_ROWS + 3] = $sformatf("slot %0d recorded count", slot);
      names[slot * SLOT_ROWS + 4] = $sformatf("slot %0d any", slot);
    end
    names[8 * SLOT_ROWS] = "start fields";
    names[8 * SLOT_ROWS + 1] = "operation fields";
    for (int range = 0; range < 16; range++) begin
      names[8 * SLOT_ROWS + 2 + range] = $sformatf("stop flags %0d-%0d", range * 16, range * 16 + 15);
    end
  end

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      logic request_fields, report_fields, tick_count, recorded_count;
      request_fields = start[slot];
      report_fields  = done_match[slot];
      tick_count     = start[slot] || ((state_q[slot] == TUNE) && tick_q && (ticks_q[slot] != 15'd0));
      recorded_count = !rst_n || (!start[slot] && (fifo_cleared[old_channel_q[slot]] || capture_q[slot]));
      condition[slot * SLOT_ROWS + 0] = request_fields;
      condition[slot * SLOT_ROWS + 1] = report_fields;
      condition[slot * SLOT_ROWS + 2] = tick_count;
      condition[slot * SLOT_ROWS + 3] = recorded_count;
      condition[slot * SLOT_ROWS + 4] = request_fields || report_fields || tick_count || recorded_count;
    end
    condition[8 * SLOT_ROWS] = request_valid;
    condition[8 * SLOT_ROWS + 1] = op_any;
    for (int range = 0; range < 16; range++) begin
      condition[8 * SLOT_ROWS + 2 + range] = !rst_n || (stop_write_q && (stop_onu_q[7:4] == 4'(range)));
    end
  end

  load_duty_counter #(.ROWS(ROWS)) u_counter (.clk(clk), .condition(condition));

  final begin
    for (int row = 0; row < ROWS; row++) begin
      $display("LOAD_DUTY\t%m\t%s\tload\t%0d\t%0d", names[row], u_counter.hits[row], u_counter.cycles);
    end
  end

endmodule

// Queue pipeline: per-ONU flags by range of 16 ONUs, channel depths, and the
// T1, T2 and written-entry registers, which load every cycle
module load_duty_queue_pipe (
  input logic       clk,
  input logic       rst_n,
  input logic       t0_valid,
  input logic       t1_valid_q,
  input logic       t2_valid_q,
  input logic [7:0] t2_onu_q,
  input logic       t2_enqueue_q,
  input logic       t2_dequeue_q,
  input logic       t2_move_q,
  input logic [1:0] t2_channel_q,
  input logic       entry_held,
  input logic [1:0] entry_channel,
  input logic       hold_taken
);

  localparam int ROWS = 16 + 4 + 6;
  logic [ROWS-1:0] condition;
  string           names [ROWS];
  string           kinds [ROWS];

  initial begin
    for (int range = 0; range < 16; range++) begin
      names[range] = $sformatf("ONU flags %0d-%0d", range * 16, range * 16 + 15);
      kinds[range] = "load";
    end
    for (int channel = 0; channel < 4; channel++) begin
      names[16 + channel] = $sformatf("channel depth %0d", channel);
      kinds[16 + channel] = "load";
    end
    names[20] = "T1 fields";
    names[21] = "T2 fields";
    names[22] = "written entry";
    kinds[20] = "load";
    kinds[21] = "load";
    kinds[22] = "load";
    names[23] = "T1 fields";
    names[24] = "T2 fields";
    names[25] = "written entry";
    kinds[23] = "candidate";
    kinds[24] = "candidate";
    kinds[25] = "candidate";
  end

  always_comb begin
    for (int range = 0; range < 16; range++) begin
      condition[range] = !rst_n || (t2_valid_q && (t2_onu_q[7:4] == 4'(range)));
    end
    for (int channel = 0; channel < 4; channel++) begin
      condition[16 + channel] = !rst_n
        || (t2_enqueue_q && !entry_held && (entry_channel == 2'(channel)))
        || (t2_move_q && (t2_channel_q == 2'(channel)))
        || ((t2_dequeue_q || hold_taken) && (entry_channel == 2'(channel)));
    end
    condition[20] = 1'b1;
    condition[21] = 1'b1;
    condition[22] = 1'b1;
    condition[23] = t0_valid;
    condition[24] = t1_valid_q;
    condition[25] = t2_valid_q;
  end

  load_duty_counter #(.ROWS(ROWS)) u_counter (.clk(clk), .condition(condition));

  final begin
    for (int row = 0; row < ROWS; row++) begin
      $display("LOAD_DUTY\t%m\t%s\t%s\t%0d\t%0d", names[row], kinds[row], u_counter.hits[row], u_counter.cycles);
    end
  end

endmodule

// Scheduler: the stage-1 search registers, which load every cycle but are
// read only in a search cycle, and the last pick
module load_duty_sched (
  input logic clk,
  input logic rst_n,
  input logic busy_q,
  input logic prefetch_room,
  input logic take_pick
);

  logic [2:0] condition;

  assign condition = {!rst_n || take_pick, !busy_q && prefetch_room, 1'b1};

  load_duty_counter #(.ROWS(3)) u_counter (.clk(clk), .condition(condition));

  final begin
    $display("LOAD_DUTY\t%m\tsearch stage\tload\t%0d\t%0d", u_counter.hits[0], u_counter.cycles);
    $display("LOAD_DUTY\t%m\tsearch stage\tcandidate\t%0d\t%0d", u_counter.hits[1], u_counter.cycles);
    $display("LOAD_DUTY\t%m\tlast pick\tload\t%0d\t%0d", u_counter.hits[2], u_counter.cycles);
  end

endmodule

bind dqb_prefetch load_duty_prefetch #(.DEPTH(DEPTH), .POINTER_WIDTH(POINTER_WIDTH)) u_load_duty (
  .clk          (clk),
  .rst_n        (rst_n),
  .cell_valid   (cell_valid),
  .write_slot_q (write_slot_q),
  .advance      (advance)
);

bind dqb_egress_fifo load_duty_egress_fifo u_load_duty (
  .core_clk      (core_clk),
  .write_valid   (write_valid),
  .write_count_q (write_count_q)
);

bind dqb_ingress load_duty_ingress u_load_duty (
  .clk    (clk),
  .accept (accept)
);

bind dqb_regs load_duty_regs u_load_duty (
  .clk               (clk),
  .rst_n             (rst_n),
  .register_write    (register_write),
  .access_address_q  (access_address_q),
  .enqueue_accepted  (enqueue_accepted),
  .enqueue_wrap_q    (enqueue_wrap_q),
  .dequeue_done      (dequeue_done),
  .dequeue_wrap_q    (dequeue_wrap_q),
  .core_request      (core_request),
  .plain_access      (plain_access),
  .onu_write_refused (onu_write_refused),
  .onu_done          (onu_done)
);

bind dqb_migrate load_duty_migrate u_load_duty (
  .clk           (clk),
  .rst_n         (rst_n),
  .start         (start),
  .done_match    (done_match),
  .state_q       (state_q),
  .tick_q        (tick_q),
  .ticks_q       (ticks_q),
  .capture_q     (capture_q),
  .fifo_cleared  (fifo_cleared),
  .old_channel_q (old_channel_q),
  .request_valid (request_valid),
  .op_any        (op_any),
  .stop_write_q  (stop_write_q),
  .stop_onu_q    (stop_onu_q)
);

bind dqb_queue_pipe load_duty_queue_pipe u_load_duty (
  .clk           (clk),
  .rst_n         (rst_n),
  .t0_valid      (t0_valid),
  .t1_valid_q    (t1_valid_q),
  .t2_valid_q    (t2_valid_q),
  .t2_onu_q      (t2_onu_q),
  .t2_enqueue_q  (t2_enqueue_q),
  .t2_dequeue_q  (t2_dequeue_q),
  .t2_move_q     (t2_move_q),
  .t2_channel_q  (t2_channel_q),
  .entry_held    (t2_entry_q.held),
  .entry_channel (t2_entry_q.channel),
  .hold_taken    (hold_taken)
);

bind dqb_sched load_duty_sched u_load_duty (
  .clk           (clk),
  .rst_n         (rst_n),
  .busy_q        (busy_q),
  .prefetch_room (prefetch_room),
  .take_pick     (take_pick)
);

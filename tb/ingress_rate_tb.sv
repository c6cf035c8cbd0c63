`timescale 1ns/1ps

// Ingress rate while an empty buffer fills behind stalled framers
module ingress_rate_tb;

  localparam int CHANNELS = 4;
  localparam int ONUS = 256;
  localparam int CELL_BYTES = 32;
  localparam int CELL_BEATS = CELL_BYTES / 2;

  localparam real TX_PERIOD_NS = 1.6075;
  localparam real CFG_PERIOD_NS = 8.0;
  localparam real RESET_NS = 200.0;

  // in_tready needs two free cells, counting a cell taken in the cycle
  // before, so the last cell taken leaves one free and 1,023 queued.
  localparam int BUFFER_CELLS = 1024;
  localparam int FREE_WHEN_FULL = 1;

  // A stalled channel takes four cells off the lists: one cell's 16 beats
  // fill the output register, FIFO and beat register, and its three
  // prefetch registers hold the next three. We give the channels these
  // cells before the fill, because their release can hold in_tready low
  // for a cycle (a release queue with two cells) and their return to their
  // own banks makes the banks run dry unevenly in the last few cells.
  localparam int DEQUEUED_PER_CHANNEL = 4;
  localparam int PRIMING_CELLS = CHANNELS * DEQUEUED_PER_CHANNEL;

  localparam int ACCEPT_SPACING = 2;
  localparam int QUIET_CYCLES = 400;
  localparam int FILL_CYCLE_LIMIT = 20000;
  localparam int RESET_EDGES = 5;

  localparam logic [9:0] REG_STATUS = 10'h001;
  localparam logic [9:0] REG_CHANNEL_DEPTH = 10'h008;
  localparam logic [9:0] REG_DEQUEUE_COUNT = 10'h00C;
  localparam logic [9:0] REG_ENQUEUE_COUNT = 10'h010;
  localparam logic [31:0] STATUS_IDLE = 32'h0400_0001;

  typedef enum int {SPREAD, ONE_ONU} pattern_t;

  typedef struct packed {
    logic [31:0] seq;
    logic        last;
  } cell_t;

  typedef struct packed {
    logic [7:0]  onu;
    logic        last;
    logic [1:0]  keep;
    logic [15:0] data;
  } beat_t;

  logic         clk_core = 1'b0;
  logic         clk_tx = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_tx_n = 1'b0;
  logic         rst_cfg_n = 1'b0;

  logic         in_tvalid = 1'b0;
  logic         in_tready;
  logic [255:0] in_tdata = '0;
  logic [31:0]  in_tkeep = '0;
  logic         in_tlast = 1'b0;
  logic [7:0]   in_tuser = '0;
  logic [3:0]   in_xoff;
  logic         in_pause_valid;
  logic         in_pause_on;
  logic [7:0]   in_pause_onu;

  logic [3:0]   tx_tvalid;
  logic [3:0]   tx_tready = 4'h0;
  logic [15:0]  tx_tdata [CHANNELS];
  logic [1:0]   tx_tkeep [CHANNELS];
  logic [3:0]   tx_tlast;
  logic [7:0]   tx_tuser [CHANNELS];

  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [9:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  logic [15:0]  scan_out;

  cotinga_dqb dut (
    .clk_core       (clk_core),
    .clk_tx         (clk_tx),
    .clk_cfg        (clk_cfg),
    .rst_core_n     (rst_core_n),
    .rst_tx_n       (rst_tx_n),
    .rst_cfg_n      (rst_cfg_n),
    .in_tvalid      (in_tvalid),
    .in_tready      (in_tready),
    .in_tdata       (in_tdata),
    .in_tkeep       (in_tkeep),
    .in_tlast       (in_tlast),
    .in_tuser       (in_tuser),
    .in_xoff        (in_xoff),
    .in_pause_valid (in_pause_valid),
    .in_pause_on    (in_pause_on),
    .in_pause_onu   (in_pause_onu),
    .tx0_tvalid     (tx_tvalid[0]),
    .tx0_tready     (tx_tready[0]),
    .tx0_tdata      (tx_tdata[0]),
    .tx0_tkeep      (tx_tkeep[0]),
    .tx0_tlast      (tx_tlast[0]),
    .tx0_tuser      (tx_tuser[0]),
    .tx1_tvalid     (tx_tvalid[1]),
    .tx1_tready     (tx_tready[1]),
    .tx1_tdata      (tx_tdata[1]),
    .tx1_tkeep      (tx_tkeep[1]),
    .tx1_tlast      (tx_tlast[1]),
    .tx1_tuser      (tx_tuser[1]),
    .tx2_tvalid     (tx_tvalid[2]),
    .tx2_tready     (tx_tready[2]),
    .tx2_tdata      (tx_tdata[2]),
    .tx2_tkeep      (tx_tkeep[2]),
    .tx2_tlast      (tx_tlast[2]),
    .tx2_tuser      (tx_tuser[2]),
    .tx3_tvalid     (tx_tvalid[3]),
    .tx3_tready     (tx_tready[3]),
    .tx3_tdata      (tx_tdata[3]),
    .tx3_tkeep      (tx_tkeep[3]),
    .tx3_tlast      (tx_tlast[3]),
    .tx3_tuser      (tx_tuser[3]),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .scan_clk       (1'b0),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_domain    (2'b00),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // Run settings
  string test_name = "fill";
  int seed = 1;
  real core_period_ns = 1.0717;
  real watchdog_ns = 0.0;
  bit finished = 1'b0;
  int errors = 0;
  string summary [$];

  // Core side as the pins show it
  int core_cycle = 0;
  int core_low_edges = 0;
  bit core_judged = 1'b0;
  bit core_ready = 1'b0;
  int resumes = 0;
  bit ready_before = 1'b0;

  // Traffic manager
  int unsigned random_state = 32'h1;
  pattern_t pattern = SPREAD;
  int single_onu = 0;
  bit offering = 1'b0;
  int priming_left = 0;
  bit cell_taken = 1'b0;
  int offered_onu = 0;
  cell_t offered_cell = '0;
  int cells_sent [ONUS];
  int frame_left [ONUS];

  // One fill
  bit filling = 1'b0;
  int fill_accepted = 0;
  int last_accept_cycle = 0;
  int first_gap = 0;
  int first_gap_after = 0;
  int lost_slots = 0;
  int fill_index = 0;

  // Scoreboard and framers
  cell_t due [ONUS][$];
  int cells_due = 0;
  int cells_delivered = 0;
  bit stalled [CHANNELS];
  bit tx_judged = 1'b0;
  int tx_low_edges = 0;
  bit held_valid [CHANNELS];
  beat_t held_beat [CHANNELS];
  bit in_cell [CHANNELS];
  int cell_onu [CHANNELS];
  cell_t cell_now [CHANNELS];
  int beat_index [CHANNELS];

  initial begin
    for (int n = 0; n < ONUS; n++) begin
      cells_sent[n] = 0;
      frame_left[n] = 0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      stalled[c] = 1'b1;
      held_valid[c] = 1'b0;
      held_beat[c] = '0;
      in_cell[c] = 1'b0;
      cell_onu[c] = 0;
      cell_now[c] = '0;
      beat_index[c] = 0;
    end
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
  endfunction

  function automatic string grouped(input int value);
    string text;
    text = $sformatf("%0d", value % 1000);
    if (value >= 1000) text = {$sformatf("%0d,", value / 1000), value % 1000 < 10 ? "00" : value % 1000 < 100 ? "0" : "", text};
    return text;
  endfunction

  // xorshift32, so that both simulators draw the same traffic
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Clocks from absolute edge times

  initial begin : core_clock
    real edge_ns;
    edge_ns = 0.25;
    forever begin
      #(edge_ns - $realtime);
      clk_core = !clk_core;
      edge_ns = edge_ns + core_period_ns / 2.0;
    end
  end

  initial begin : tx_clock
    real edge_ns;
    edge_ns = 0.4;
    forever begin
      #(edge_ns - $realtime);
      clk_tx = !clk_tx;
      edge_ns = edge_ns + TX_PERIOD_NS / 2.0;
    end
  end

  initial begin : cfg_clock
    real edge_ns;
    edge_ns = 1.3;
    forever begin
      #(edge_ns - $realtime);
      clk_cfg = !clk_cfg;
      edge_ns = edge_ns + CFG_PERIOD_NS / 2.0;
    end
  end

  // Cell contents

  function automatic logic [7:0] cell_byte(input int onu, input int seq, input int index);
    int unsigned x;
    x = onu * 32'h9E37_79B1;
    x = x ^ (seq * 32'h85EB_CA77);
    x = x ^ (index * 32'hC2B2_AE3D);
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    return x[7:0];
  endfunction

  function automatic void offer_next_cell();
    int onu;
    if (priming_left > 0) begin
      onu = priming_left % CHANNELS;
      priming_left--;
      if (priming_left == 0) offering = 1'b0;
    end else begin
      onu = pattern == ONE_ONU ? single_onu : int'(next_random() % ONUS);
    end
    if (frame_left[onu] == 0) frame_left[onu] = 1 + int'(next_random() % 6);
    frame_left[onu]--;
    offered_onu = onu;
    offered_cell.seq = cells_sent[onu];
    offered_cell.last = frame_left[onu] == 0;
    cells_sent[onu]++;
    for (int i = 0; i < CELL_BYTES; i++) in_tdata[8*i +: 8] = cell_byte(onu, offered_cell.seq, i);
    in_tkeep = 32'hFFFF_FFFF;
    in_tlast = offered_cell.last;
    in_tuser = onu[7:0];
    in_tvalid = 1'b1;
  endfunction

  function automatic void cell_accepted();
    int gap;
    due[offered_onu].push_back(offered_cell);
    cells_due++;
    if (!filling) return;
    fill_accepted++;
    if (fill_accepted > 1) begin
      gap = core_cycle - last_accept_cycle;
      if (gap != ACCEPT_SPACING) begin
        lost_slots += (gap - 1) / ACCEPT_SPACING;
        if (first_gap == 0) begin
          first_gap = gap;
          first_gap_after = fill_accepted - 1;
          fail($sformatf("fill %0d: %0d core cycles between accepted cells after %s cells accepted",
                         fill_index, gap, grouped(first_gap_after)));
        end
      end
    end
    last_accept_cycle = core_cycle;
  endfunction

  // Ingress and feedback, sampled at the falling edge where the registered
  // outputs are settled: a cell offered with in_tready high here is taken
  // at the next rising edge.
  always @(negedge clk_core) begin
    bit ready_now;
    core_cycle++;
    core_low_edges = rst_core_n ? 0 : core_low_edges + 1;

    if (cell_taken) begin
      cell_taken = 1'b0;
      in_tvalid = 1'b0;
    end
    if (!in_tvalid && offering) offer_next_cell();

    ready_now = in_tready === 1'b1;
    if (core_low_edges >= RESET_EDGES) begin
      core_judged = 1'b1;
      core_ready = 1'b0;
      resumes = 0;
      if (in_tready !== 1'b0) fail("in_tready not low while the core is in reset");
      if (in_pause_valid !== 1'b0) fail("in_pause_valid not low while the core is in reset");
    end else if (core_judged && rst_core_n) begin
      if (in_tready !== 1'b0 && in_tready !== 1'b1) fail("in_tready unknown");
      if (ready_now && ready_before) fail("in_tready high in two cycles in a row");
      if (in_pause_valid === 1'b1) begin
        if (core_ready || in_pause_on || int'(in_pause_onu) != resumes) begin
          fail($sformatf("%s of ONU %0d where none was due", in_pause_on ? "pause" : "resume", in_pause_onu));
        end else begin
          resumes++;
          if (resumes == ONUS) core_ready = 1'b1;
        end
      end else if (in_pause_valid !== 1'b0) begin
        fail("in_pause_valid unknown");
      end
      if (ready_now && !core_ready) fail($sformatf("in_tready high after only %0d of the 256 resumes", resumes));
      if (in_tvalid && ready_now && core_ready) begin
        cell_taken = 1'b1;
        cell_accepted();
      end
    end
    ready_before = ready_now && core_judged;
  end

  // Framers and the scoreboard, sampled at the falling edge of clk_tx with
  // the ready that the next rising edge will see

  always @(negedge clk_tx) begin
    tx_low_edges = rst_tx_n ? 0 : tx_low_edges + 1;
    if (tx_low_edges >= RESET_EDGES) tx_judged = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      beat_t beat;
      tx_tready[c] = !stalled[c];
      beat = {tx_tuser[c], tx_tlast[c], tx_tkeep[c], tx_tdata[c]};
      if (tx_judged && tx_low_edges >= RESET_EDGES) begin
        if (tx_tvalid[c] !== 1'b0) fail($sformatf("tx%0d_tvalid not low while the tx side is in reset", c));
      end else if (tx_judged && rst_tx_n) begin
        if (tx_tvalid[c] !== 1'b0 && tx_tvalid[c] !== 1'b1) fail($sformatf("tx%0d_tvalid unknown", c));
        if (held_valid[c] && (tx_tvalid[c] !== 1'b1 || beat !== held_beat[c])) begin
          fail($sformatf("tx%0d beat withdrawn or changed before tready", c));
        end
        if (tx_tvalid[c] === 1'b1 && tx_tready[c]) egress_beat(c, beat);
      end
      held_valid[c] = tx_judged && rst_tx_n && tx_tvalid[c] === 1'b1 && !tx_tready[c];
      held_beat[c] = beat;
    end
  end

  function automatic void egress_beat(input int c, input beat_t beat);
    beat_t want;
    int onu;
    int k;
    if (!in_cell[c]) begin
      onu = int'(beat.onu);
      if ($isunknown(beat.onu)) begin
        fail($sformatf("tx%0d: beat with an unknown ONU", c));
        return;
      end
      if (onu % CHANNELS != c) begin
        fail($sformatf("tx%0d: a cell of ONU %0d, which is on channel %0d", c, onu, onu % CHANNELS));
        return;
      end
      if (due[onu].size() == 0) begin
        fail($sformatf("tx%0d: a cell of ONU %0d, with none due", c, onu));
        return;
      end
      cell_onu[c] = onu;
      cell_now[c] = due[onu].pop_front();
      beat_index[c] = 0;
      in_cell[c] = 1'b1;
    end
    onu = cell_onu[c];
    k = beat_index[c];
    want.onu = onu[7:0];
    want.last = cell_now[c].last && k == CELL_BEATS - 1;
    want.keep = 2'b11;
    want.data = {cell_byte(onu, cell_now[c].seq, 2 * k + 1), cell_byte(onu, cell_now[c].seq, 2 * k)};
    if (beat !== want) begin
      fail($sformatf("tx%0d: beat %04h keep %b last %0d ONU %0d where beat %0d of ONU %0d's cell %0d was due (%04h keep %b last %0d)",
                     c, beat.data, beat.keep, beat.last, beat.onu, k, onu, cell_now[c].seq, want.data, want.keep,
                     want.last));
    end
    beat_index[c]++;
    if (beat_index[c] == CELL_BEATS) begin
      in_cell[c] = 1'b0;
      cells_due--;
      cells_delivered++;
    end
  endfunction

  // Register port, one access with the four-phase handshake
  task automatic cfg_access(input bit write, input logic [9:0] address, input logic [31:0] value,
                            output logic [31:0] read_data);
    int edges;
    read_data = 'x;
    @(negedge clk_cfg);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = value;
    cfg_req = 1'b1;
    edges = 0;
    while (cfg_ack !== 1'b1 && edges < 200) begin
      @(posedge clk_cfg);
      edges++;
    end
    if (cfg_ack !== 1'b1) fail($sformatf("no cfg_ack for the access to 0x%03h", address));
    else read_data = cfg_rdata;
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    edges = 0;
    while (cfg_ack !== 1'b0 && edges < 200) begin
      @(posedge clk_cfg);
      edges++;
    end
    if (cfg_ack !== 1'b0) fail("cfg_ack stayed high after cfg_req fell");
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [31:0] value);
    cfg_access(1'b0, address, 32'h0, value);
  endtask

  task automatic reg_expect(input logic [9:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== want) fail($sformatf("%s reads %08h, where %08h was due", what, value, want));
  endtask

  task automatic power_on();
    realtime start;
    rst_core_n = 1'b0;
    rst_tx_n = 1'b0;
    rst_cfg_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_tx_n = 1'b1;
    rst_cfg_n = 1'b1;
    start = $realtime;
    while (!core_ready && $realtime - start < 3000.0) @(posedge clk_core);
    if (!core_ready) fail($sformatf("only %0d of the 256 resumes within 3,000 ns of the reset", resumes));
    reg_expect(REG_STATUS, STATUS_IDLE, "STATUS after initialization");
  endtask

  // Counters read around a fill
  task automatic read_counts(output int enqueued, output int dequeued [CHANNELS]);
    logic [31:0] value;
    reg_read(REG_ENQUEUE_COUNT, value);
    enqueued = int'(value);
    for (int c = 0; c < CHANNELS; c++) begin
      reg_read(REG_DEQUEUE_COUNT + 10'(c), value);
      dequeued[c] = int'(value);
    end
  endtask

  // Four cells for each stalled channel, which must leave the buffer empty
  task automatic prime(input int index);
    int enqueued_before;
    int enqueued_after;
    int dequeued_before [CHANNELS];
    int dequeued_after [CHANNELS];
    realtime start;

    for (int c = 0; c < CHANNELS; c++) stalled[c] = 1'b1;
    repeat (4) @(posedge clk_tx);
    read_counts(enqueued_before, dequeued_before);
    priming_left = PRIMING_CELLS;
    offering = 1'b1;
    start = $realtime;
    while ((offering || in_tvalid) && $realtime - start < 2000.0) @(posedge clk_core);
    if (offering || in_tvalid) fail($sformatf("fill %0d: %0d priming cells still waiting after 2,000 ns", index,
                                              priming_left + 1));
    offering = 1'b0;
    repeat (100) @(posedge clk_core);

    read_counts(enqueued_after, dequeued_after);
    if (enqueued_after - enqueued_before != PRIMING_CELLS) begin
      fail($sformatf("fill %0d: ENQUEUE_COUNT rose by %0d for %0d priming cells", index,
                     enqueued_after - enqueued_before, PRIMING_CELLS));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (dequeued_after[c] - dequeued_before[c] != DEQUEUED_PER_CHANNEL) begin
        fail($sformatf("fill %0d: DEQUEUE_COUNT %0d rose by %0d behind the stalled framer, where %0d was due", index,
                       c, dequeued_after[c] - dequeued_before[c], DEQUEUED_PER_CHANNEL));
      end
    end
    reg_expect(REG_STATUS, STATUS_IDLE, $sformatf("fill %0d: STATUS after priming", index));
  endtask

  // One fill at full rate, until in_tready stays low for QUIET_CYCLES
  task automatic fill(input int index);
    int enqueued_before;
    int enqueued_after;
    int dequeued_before [CHANNELS];
    int dequeued_after [CHANNELS];
    int queued;
    int start_cycle;
    int free_cells;
    int expected;
    logic [31:0] value;

    fill_index = index;
    prime(index);
    read_counts(enqueued_before, dequeued_before);

    // back-to-back offers
    fill_accepted = 0;
    first_gap = 0;
    first_gap_after = 0;
    lost_slots = 0;
    @(posedge clk_core);
    start_cycle = core_cycle;
    filling = 1'b1;
    offering = 1'b1;
    forever begin
      @(posedge clk_core);
      if (fill_accepted > 0 && core_cycle - last_accept_cycle >= QUIET_CYCLES) break;
      if (fill_accepted == 0 && core_cycle - start_cycle >= QUIET_CYCLES) break;
      if (core_cycle - start_cycle >= FILL_CYCLE_LIMIT || fill_accepted > BUFFER_CELLS + 64) break;
    end
    offering = 1'b0;
    filling = 1'b0;
    if (fill_accepted == 0) fail($sformatf("fill %0d: no cell taken in %0d core cycles", index, QUIET_CYCLES));
    else if (core_cycle - last_accept_cycle < QUIET_CYCLES) fail($sformatf("fill %0d: cells still taken after %s",
                                                                          index, grouped(fill_accepted)));

    // totals against the counters and STATUS
    read_counts(enqueued_after, dequeued_after);
    for (int c = 0; c < CHANNELS; c++) begin
      if (dequeued_after[c] != dequeued_before[c]) begin
        fail($sformatf("fill %0d: DEQUEUE_COUNT %0d rose by %0d behind the stalled framer", index, c,
                       dequeued_after[c] - dequeued_before[c]));
      end
    end
    expected = BUFFER_CELLS - FREE_WHEN_FULL;
    if (enqueued_after - enqueued_before != fill_accepted) begin
      fail($sformatf("fill %0d: ENQUEUE_COUNT rose by %0d for %0d cells taken", index,
                     enqueued_after - enqueued_before, fill_accepted));
    end
    if (fill_accepted != expected) begin
      fail($sformatf("fill %0d: %s cells accepted, where %s were due", index, grouped(fill_accepted),
                     grouped(expected)));
    end
    reg_read(REG_STATUS, value);
    free_cells = int'(value[26:16]);
    if (value !== {5'h0, 11'(FREE_WHEN_FULL), 8'h00, 7'h0, 1'b1}) begin
      fail($sformatf("fill %0d: STATUS reads %08h (%0d cells free), where %0d free and ready were due", index, value,
                     free_cells, FREE_WHEN_FULL));
    end
    queued = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      reg_read(REG_CHANNEL_DEPTH + 10'(c), value);
      queued += int'(value[10:0]);
    end
    if (queued != expected) begin
      fail($sformatf("fill %0d: the channel depths add up to %0d cells, where %0d were due", index, queued,
                     expected));
    end

    if (first_gap == 0) begin
      summary.push_back($sformatf("fill %0d: %s cells accepted at one per 2 core cycles, first gap none, %0d free, after %0d priming cells",
                                  index, grouped(fill_accepted), free_cells, PRIMING_CELLS));
    end else begin
      summary.push_back($sformatf("fill %0d: %s cells accepted (%s due), first gap %0d core cycles after %s cells, %0d accept slots lost, %0d free, after %0d priming cells",
                                  index, grouped(fill_accepted), grouped(expected), first_gap,
                                  grouped(first_gap_after), lost_slots, free_cells, PRIMING_CELLS));
    end
  endtask

  // Framers released until every cell has left and been checked, then all
  // cells must be back on the free lists
  task automatic drain(input int index);
    realtime start;
    logic [31:0] value;
    for (int c = 0; c < CHANNELS; c++) stalled[c] = 1'b0;
    start = $realtime;
    while ((cells_due > 0 || offering || in_tvalid) && $realtime - start < 40000.0) @(posedge clk_tx);
    if (cells_due > 0 || in_tvalid) begin
      fail($sformatf("drain %0d: %0d cells still due after %0.0f ns", index, cells_due, $realtime - start));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (in_cell[c]) fail($sformatf("drain %0d: tx%0d stopped after beat %0d of a cell", index, c, beat_index[c]));
    end
    repeat (50) @(posedge clk_core);
    reg_read(REG_STATUS, value);
    if (value !== STATUS_IDLE) begin
      fail($sformatf("drain %0d: STATUS reads %08h after the drain, where %08h was due", index, value, STATUS_IDLE));
    end
    summary.push_back($sformatf("drain %0d: %s cells delivered in all, %s free after it", index,
                                grouped(cells_delivered), grouped(int'(value[26:16]))));
  endtask

  task automatic finish_run();
    finished = 1'b1;
    foreach (summary[i]) $display("%s", summary[i]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;

    case (test_name)
      "fill", "refill": pattern = SPREAD;
      "one_onu": begin
        pattern = ONE_ONU;
        single_onu = int'(next_random() % ONUS);
      end
      default: begin
        fail($sformatf("no run named %s", test_name));
        finish_run();
      end
    endcase
    watchdog_ns = test_name == "refill" ? 100000.0 : 30000.0;
    $display("ingress rate: %s, seed %0d, clk_core %0.4f ns%s", test_name, seed, core_period_ns,
             pattern == ONE_ONU ? $sformatf(", ONU %0d only", single_onu) : "");

    power_on();
    fill(1);
    if (test_name == "refill") begin
      drain(1);
      fill(2);
      drain(2);
    end
    finish_run();
  end

  initial begin : watchdog
    #(1.0);
    while (watchdog_ns == 0.0 || $realtime < watchdog_ns) #(500.0);
    if (!finished) begin
      fail($sformatf("watchdog: still running after %0.0f ns", watchdog_ns));
      finish_run();
    end
  end

endmodule

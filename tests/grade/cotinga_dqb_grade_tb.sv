`timescale 1ns/1ps

// Speed-grade testbench: egress FIFO room and count strobes, run chosen by +test=
module cotinga_dqb_grade_tb;

  localparam int ONUS = 256;
  localparam int CHANNELS = 4;
  localparam int FIFO_BEATS = 16;
  localparam int PREFETCH_DEPTH = 3;

  // A stalled channel stops dequeuing once the FIFO, the egress output
  // register, the beat register of the serializer and every prefetch register
  // are full. With cells of one beat each, the count of dequeues then gives
  // the beats held past the prefetch.
  localparam int STALL_DEQUEUES = FIFO_BEATS + 1 + 1 + PREFETCH_DEPTH;

  // tx clock 150 ppm fast, so that its phase walks against clk_core
  localparam real TX_PERIOD_NS = 1.6075;
  localparam real TX_OFFSET_PPM = 150.0;
  localparam real CFG_PERIOD_NS = 8.0;
  localparam real RESET_NS = 200.0;

  // in_tready gated from the second synchronizer flop
  localparam int GATE_EDGES = 4;

  localparam int CFG_TIMEOUT_EDGES = 600;

  localparam logic [9:0] REG_STATUS = 10'h001;
  localparam logic [9:0] REG_DEPTH = 10'h008;
  localparam logic [9:0] REG_DEQUEUES = 10'h00C;
  localparam logic [9:0] REG_ENQUEUES = 10'h010;
  localparam logic [9:0] REG_ONU = 10'h100;
  localparam logic [31:0] STATUS_IDLE = 32'h0400_0001;

  localparam int FRAMER_READY = 0;
  localparam int FRAMER_STALLED = 1;
  localparam int FRAMER_IRREGULAR = 2;

  typedef struct packed {
    logic [15:0] seq;
    logic [5:0]  count;
    logic        last;
  } cell_t;

  typedef struct packed {
    logic [7:0] onu;
    logic [5:0] count;
    logic       last;
  } tm_cell_t;

  // ports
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

  logic         tx_tvalid [CHANNELS];
  logic         tx_tready [CHANNELS];
  logic [15:0]  tx_tdata [CHANNELS];
  logic [1:0]   tx_tkeep [CHANNELS];
  logic         tx_tlast [CHANNELS];
  logic [7:0]   tx_tuser [CHANNELS];

  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [9:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [1:0]   scan_domain = 2'b00;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

`ifdef DQB_CORE_CYCLES_PER_US_X100
  cotinga_dqb #(
    .CORE_CYCLES_PER_US_X100 (`DQB_CORE_CYCLES_PER_US_X100)
  ) dut (
`else
  cotinga_dqb dut (
`endif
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
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_domain    (scan_domain),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings and verdict
  string test_name = "stalled_framer";
  int unsigned seed = 1;
  real core_period_ns = 0.9186;
  real core_cycles_per_us = 1088.64;
  real tx_period_ns = TX_PERIOD_NS;
  real watchdog_ns = 100000.0;
  bit clocks_started = 1'b0;
  bit finished = 1'b0;
  int errors = 0;

  int unsigned traffic_random = 32'h1234_5678;
  int unsigned framer_random = 32'h8765_4321;

  int core_cycle = 0;
  int core_low_edges = 0;
  bit tready_before = 1'b0;
  int resume_next = 0;

  // traffic manager
  tm_cell_t tm_queue [$];
  bit tm_on = 1'b0;
  bit presenting = 1'b0;
  tm_cell_t present_cell = '0;
  int present_seq = 0;
  int tm_seq [ONUS];
  int transfer_cycle = -1;

  // expected and stale cells per ONU
  cell_t expected [ONUS][$];
  int expected_beat [ONUS];
  cell_t stale [ONUS][$];
  int stale_beat [ONUS];
  bit stale_window = 1'b0;
  realtime stale_deadline_ns = 0;
  bit stale_hold [CHANNELS];
  int stale_beats_taken = 0;
  int outstanding = 0;
  int onu_channel [ONUS];

  // counts since the last core reset
  int accepted_cells = 0;
  int accepted_on [CHANNELS];
  int delivered_on [CHANNELS];
  int beats_on [CHANNELS];

  // egress
  int cell_onu [CHANNELS];
  bit waiting_valid [CHANNELS];
  logic [26:0] waiting_beat [CHANNELS];

  // framers
  int framer_mode [CHANNELS];
  bit pulse_pending [CHANNELS];
  bit run_ready [CHANNELS];
  int run_left [CHANNELS];

  initial begin
    for (int n = 0; n < ONUS; n++) begin
      tm_seq[n] = 0;
      expected_beat[n] = 0;
      stale_beat[n] = 0;
      onu_channel[n] = n % CHANNELS;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      tx_tready[c] = 1'b0;
      stale_hold[c] = 1'b0;
      accepted_on[c] = 0;
      delivered_on[c] = 0;
      beats_on[c] = 0;
      cell_onu[c] = -1;
      waiting_valid[c] = 1'b0;
      waiting_beat[c] = '0;
      framer_mode[c] = FRAMER_READY;
      pulse_pending[c] = 1'b0;
      run_ready[c] = 1'b0;
      run_left[c] = 0;
    end
  end

  // ------------------------------------------------------------------
  // Verdict and random numbers

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors == 100) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endfunction

  function automatic int unsigned xorshift(input int unsigned state);
    int unsigned x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int traffic_draw(input int below);
    traffic_random = xorshift(traffic_random);
    return int'(traffic_random % below);
  endfunction

  function automatic int framer_draw(input int below);
    framer_random = xorshift(framer_random);
    return int'(framer_random % below);
  endfunction

  function automatic void seed_streams(input int pass);
    traffic_random = 32'h1234_5678 ^ (seed * 32'h9E37_79B9) ^ (pass * 32'h0001_0003);
    framer_random = 32'h8765_4321 ^ (seed * 32'h7F4A_7C15) ^ (pass * 32'h0003_0001);
  endfunction

  function automatic int us_cycles(input real us);
    return int'(us * core_cycles_per_us);
  endfunction

  // ------------------------------------------------------------------
  // Clocks, from absolute edge times so that periods do not drift

  initial begin : core_clock
    real edge_ns;
    wait (clocks_started);
    edge_ns = 0.25;
    forever begin
      #(edge_ns - $realtime);
      clk_core = !clk_core;
      edge_ns = edge_ns + core_period_ns / 2.0;
    end
  end

  // tx clock, period set per pass while every reset is held
  initial begin : tx_clock
    real edge_ns;
    wait (clocks_started);
    edge_ns = 0.4 + 0.1 * (seed % 7);
    forever begin
      #(edge_ns - $realtime);
      clk_tx = !clk_tx;
      edge_ns = edge_ns + tx_period_ns / 2.0;
    end
  end

  initial begin : cfg_clock
    real edge_ns;
    wait (clocks_started);
    edge_ns = 1.3;
    forever begin
      #(edge_ns - $realtime);
      clk_cfg = !clk_cfg;
      edge_ns = edge_ns + CFG_PERIOD_NS / 2.0;
    end
  end

  // ------------------------------------------------------------------
  // Cells

  function automatic logic [7:0] cell_byte(input int onu, input int seq, input int index);
    int unsigned x;
    x = (onu * 32'h0101_0F1B) ^ (seq * 32'h2545_F491) ^ (index * 32'h6C07_8965) ^ 32'h5BD1_E995;
    x = x ^ (x >> 16);
    x = x * 32'h85EB_CA6B;
    x = x ^ (x >> 13);
    return x[7:0];
  endfunction

  function automatic int beats_of(input cell_t item);
    return (int'(item.count) + 1) / 2;
  endfunction

  function automatic bit beat_matches(input int onu, input cell_t item, input int b, input logic [15:0] data,
                                      input logic [1:0] keep, input logic last);
    bit final_beat;
    logic [1:0] want_keep;
    final_beat = (b == beats_of(item) - 1);
    want_keep = (final_beat && item.count[0]) ? 2'b01 : 2'b11;
    if (keep !== want_keep) return 1'b0;
    if (last !== (final_beat && item.last)) return 1'b0;
    if (data[7:0] !== cell_byte(onu, int'(item.seq), 2 * b)) return 1'b0;
    if (want_keep[1] && data[15:8] !== cell_byte(onu, int'(item.seq), 2 * b + 1)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string describe(input int onu, input cell_t item, input int b);
    string text;
    text = $sformatf("ONU %0d cell %0d (%0d bytes", onu, item.seq, item.count);
    if (item.last) text = {text, ", end"};
    return $sformatf("%s) beat %0d", text, b);
  endfunction

  // ------------------------------------------------------------------
  // Traffic manager

  function automatic void queue_cell(input int onu, input int count, input bit last);
    tm_cell_t item;
    item.onu = onu[7:0];
    item.count = count[5:0];
    item.last = last;
    tm_queue.push_back(item);
  endfunction

  function automatic void drive_cell(input tm_cell_t item);
    int onu;
    onu = int'(item.onu);
    present_cell = item;
    present_seq = tm_seq[onu];
    tm_seq[onu]++;
    for (int i = 0; i < 32; i++) begin
      if (i < int'(item.count)) in_tdata[8*i +: 8] = cell_byte(onu, present_seq, i);
      else in_tdata[8*i +: 8] = cell_byte(onu, present_seq + 50000, i);
    end
    in_tkeep = (item.count == 6'd32) ? 32'hFFFF_FFFF : (32'h1 << item.count) - 32'h1;
    in_tlast = item.last;
    in_tuser = item.onu;
    in_tvalid = 1'b1;
    presenting = 1'b1;
  endfunction

  function automatic void withdraw_cell();
    presenting = 1'b0;
    in_tvalid = 1'b0;
  endfunction

  // ingress driver, on the falling edge
  always @(negedge clk_core) begin
    if (!presenting) begin
      in_tvalid = 1'b0;
      if (tm_on && tm_queue.size() > 0) drive_cell(tm_queue.pop_front());
    end
  end

  // A cell taken while the reset pin is already low is lost with the buffer,
  // and may only leave as a stale cell.
  function automatic void accept_cell();
    int onu;
    cell_t item;
    onu = int'(present_cell.onu);
    item.seq = present_seq[15:0];
    item.count = present_cell.count;
    item.last = present_cell.last;
    presenting = 1'b0;
    transfer_cycle = core_cycle;
    if (!rst_core_n) begin
      stale[onu].push_back(item);
      return;
    end
    expected[onu].push_back(item);
    outstanding++;
    accepted_cells++;
    accepted_on[onu_channel[onu]]++;
  endfunction

  // ------------------------------------------------------------------
  // Core side: ingress handshake and the resume-all

  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;
    if (!rst_core_n) core_low_edges = core_low_edges + 1;
    else core_low_edges = 0;
    if (core_low_edges >= GATE_EDGES && in_tready) fail("in_tready high while the core is in reset");
    if (in_tready && tready_before) fail("in_tready high in two cycles in a row");
    tready_before = in_tready;
    if (presenting && in_tvalid && in_tready) accept_cell();
    if (in_pause_valid && rst_core_n) begin
      if (in_pause_on) fail($sformatf("pause for ONU %0d with no migration requested", in_pause_onu));
      else if (int'(in_pause_onu) != resume_next) fail($sformatf("resume for ONU %0d where %0d was due", in_pause_onu, resume_next));
      else resume_next++;
    end
  end

  // ------------------------------------------------------------------
  // Framers

  always @(negedge clk_tx) begin
    for (int c = 0; c < CHANNELS; c++) begin
      case (framer_mode[c])
        FRAMER_STALLED: begin
          tx_tready[c] = pulse_pending[c];
          pulse_pending[c] = 1'b0;
        end
        FRAMER_IRREGULAR: begin
          if (run_left[c] == 0) begin
            run_ready[c] = framer_draw(2) == 0;
            run_left[c] = run_ready[c] ? 1 + framer_draw(6) : 1 + framer_draw(24);
          end
          tx_tready[c] = run_ready[c];
          run_left[c]--;
        end
        default: tx_tready[c] = 1'b1;
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Egress monitor and scoreboard

  always @(posedge clk_tx) begin
    if (stale_window && $realtime >= stale_deadline_ns) begin
      stale_window = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        stale_hold[c] = tx_tvalid[c] && rst_tx_n;
        cell_onu[c] = -1;
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      logic [26:0] beat;
      beat = {tx_tuser[c], tx_tlast[c], tx_tkeep[c], tx_tdata[c]};
      if (!tx_tvalid[c]) stale_hold[c] = 1'b0;
      if (rst_tx_n && waiting_valid[c]) begin
        if (!tx_tvalid[c]) fail($sformatf("tx%0d_tvalid fell before tready", c));
        else if (beat !== waiting_beat[c]) fail($sformatf("tx%0d beat changed while waiting for tready", c));
      end
      if (rst_tx_n && tx_tvalid[c] && tx_tready[c]) take_beat(c, tx_tdata[c], tx_tkeep[c], tx_tlast[c], int'(tx_tuser[c]));
      waiting_valid[c] = rst_tx_n && tx_tvalid[c] && !tx_tready[c];
      waiting_beat[c] = beat;
    end
  end

  // Beats written before a core reset may leave until the clear reaches the
  // tx side, and one more from each output register, in order and as a
  // prefix of what was buffered.
  function automatic bit take_stale_beat(input int c, input logic [15:0] data, input logic [1:0] keep,
                                         input logic last, input int onu);
    cell_t item;
    if (!(stale_window || stale_hold[c]) || stale[onu].size() == 0) return 1'b0;
    stale_hold[c] = 1'b0;
    item = stale[onu][0];
    if (!beat_matches(onu, item, stale_beat[onu], data, keep, last)) begin
      fail($sformatf("tx%0d: beat %04h keep %b last %0d across a core reset, where %s was due", c, data, keep, last,
                     describe(onu, item, stale_beat[onu])));
    end
    stale_beats_taken++;
    stale_beat[onu]++;
    if (stale_beat[onu] == beats_of(item)) begin
      void'(stale[onu].pop_front());
      stale_beat[onu] = 0;
    end
    return 1'b1;
  endfunction

  function automatic void take_beat(input int c, input logic [15:0] data, input logic [1:0] keep, input logic last,
                                    input int onu);
    cell_t item;
    int b;
    if (take_stale_beat(c, data, keep, last, onu)) return;
    beats_on[c]++;
    if (expected[onu].size() == 0) begin
      fail($sformatf("tx%0d: beat %04h of ONU %0d, which has no cell outstanding", c, data, onu));
      return;
    end
    if (onu_channel[onu] != c) fail($sformatf("tx%0d: beat of ONU %0d, which is on channel %0d", c, onu, onu_channel[onu]));
    if (cell_onu[c] >= 0 && cell_onu[c] != onu) fail($sformatf("tx%0d: ONU %0d beat inside a cell of ONU %0d", c, onu, cell_onu[c]));
    item = expected[onu][0];
    b = expected_beat[onu];
    if (!beat_matches(onu, item, b, data, keep, last)) begin
      fail($sformatf("tx%0d: beat %04h keep %b last %0d where %s was due", c, data, keep, last, describe(onu, item, b)));
    end
    expected_beat[onu]++;
    if (expected_beat[onu] == beats_of(item)) begin
      void'(expected[onu].pop_front());
      expected_beat[onu] = 0;
      outstanding--;
      delivered_on[c]++;
      cell_onu[c] = -1;
    end else begin
      cell_onu[c] = onu;
    end
  endfunction

  // ------------------------------------------------------------------
  // Register port, one access at a time

  task automatic reg_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    int edges;
    bit acknowledged;
    value = 'x;
    acknowledged = 1'b0;
    @(negedge clk_cfg);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    for (edges = 0; edges < CFG_TIMEOUT_EDGES && !acknowledged; edges++) begin
      @(posedge clk_cfg);
      if (cfg_ack) begin
        value = cfg_rdata;
        acknowledged = 1'b1;
      end
    end
    if (!acknowledged) fail($sformatf("no cfg_ack for %0s of 0x%03h", write ? "a write" : "a read", address));
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    for (edges = 0; edges < CFG_TIMEOUT_EDGES && cfg_ack; edges++) @(posedge clk_cfg);
    if (cfg_ack) fail("cfg_ack stayed high after cfg_req fell");
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'h0, value);
  endtask

  task automatic reg_write(input logic [9:0] address, input logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, address, value, unused);
  endtask

  task automatic reg_expect(input logic [9:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== want) fail($sformatf("%s: register 0x%03h reads %0d (%08h), expected %0d", what, address, value, value, want));
  endtask

  // ------------------------------------------------------------------
  // Resets and waits

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // core reset pin: buffer lost, counts and channels back to reset
  function automatic void core_pin_fall();
    rst_core_n = 1'b0;
    stale_window = 1'b1;
    stale_deadline_ns = $realtime + 7.0 * core_period_ns + 4.0 * tx_period_ns + 1.0;
    for (int n = 0; n < ONUS; n++) begin
      stale[n].delete();
      while (expected[n].size() > 0) stale[n].push_back(expected[n].pop_front());
      stale_beat[n] = expected_beat[n];
      expected_beat[n] = 0;
      onu_channel[n] = n % CHANNELS;
    end
    outstanding = 0;
    accepted_cells = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      accepted_on[c] = 0;
      delivered_on[c] = 0;
      beats_on[c] = 0;
    end
    resume_next = 0;
  endfunction

  // end of initialization and the resume-all
  task automatic wait_ready(input string what);
    reg_expect(REG_STATUS, STATUS_IDLE, {what, ", STATUS"});
    if (resume_next != ONUS) fail($sformatf("%s: %0d of the 256 resume events before STATUS showed ready", what, resume_next));
  endtask

  // all three resets, traffic manager and framers with them
  task automatic reset_block(input real new_tx_period_ns, input string what);
    tm_on = 1'b0;
    tm_queue.delete();
    withdraw_cell();
    for (int c = 0; c < CHANNELS; c++) framer_mode[c] = FRAMER_READY;
    core_pin_fall();
    rst_tx_n = 1'b0;
    rst_cfg_n = 1'b0;
    tx_period_ns = new_tx_period_ns;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_tx_n = 1'b1;
    rst_cfg_n = 1'b1;
    wait_ready(what);
  endtask

  task automatic wait_sent(input int timeout_cycles, input string what);
    int cycles;
    cycles = 0;
    while ((tm_queue.size() > 0 || presenting) && cycles < timeout_cycles) begin
      @(posedge clk_core);
      cycles++;
    end
    if (tm_queue.size() > 0 || presenting) fail($sformatf("%s: %0d cells not taken at ingress", what, tm_queue.size() + presenting));
  endtask

  task automatic wait_drained(input int timeout_cycles, input string what);
    int cycles;
    cycles = 0;
    while ((outstanding > 0 || tm_queue.size() > 0 || presenting) && cycles < timeout_cycles) begin
      @(posedge clk_core);
      cycles++;
    end
    if (outstanding > 0 || tm_queue.size() > 0 || presenting) begin
      fail($sformatf("%s: %0d cells outstanding after %0d core cycles", what, outstanding + tm_queue.size(), cycles));
    end
  endtask

  // counters against the cells seen since the last core reset
  string count_readings = "";

  task automatic check_counts(input string what);
    logic [31:0] value;
    reg_read(REG_ENQUEUES, value);
    if (value !== accepted_cells) fail($sformatf("%s: ENQUEUE_COUNT reads %0d, expected %0d", what, value, accepted_cells));
    count_readings = $sformatf("ENQUEUE_COUNT %0d, DEQUEUE_COUNT", value);
    for (int c = 0; c < CHANNELS; c++) begin
      reg_read(REG_DEQUEUES + 10'(c), value);
      if (value !== accepted_on[c]) begin
        fail($sformatf("%s: DEQUEUE_COUNT %0d reads %0d, expected %0d", what, c, value, accepted_on[c]));
      end
      count_readings = $sformatf("%s %0d", count_readings, value);
    end
  endtask

  // ------------------------------------------------------------------
  // stalled_framer: one channel's framer stalled against a long queue

  task automatic stalled_framer_pass(input int pass, input real period_ns);
    int channel;
    int onu;
    int cells;
    int first_reading;
    int dequeues;
    int beats_taken;
    int release_cycles;
    int errors_before;
    logic [31:0] value;
    string what;

    seed_streams(pass);
    channel = (pass + 1) % CHANNELS;
    onu = 64 + 4 * pass + channel;
    what = $sformatf("stalled_framer, clk_tx %0.4f ns", period_ns);
    reset_block(period_ns, what);
    errors_before = errors;

    // The first cells are one beat each, so that each dequeue while stalled
    // stands for one beat. Cells of every length follow.
    framer_mode[channel] = FRAMER_STALLED;
    cells = 0;
    for (int i = 0; i < 32; i++) begin
      queue_cell(onu, 1 + traffic_draw(2), traffic_draw(4) == 0);
      cells++;
    end
    for (int i = 0; i < 40; i++) begin
      queue_cell(onu, 1 + traffic_draw(32), i == 39 || traffic_draw(5) == 0);
      cells++;
    end

    // traffic on the other channels
    for (int i = 0; i < 48; i++) begin
      int other;
      other = (channel + 1 + traffic_draw(CHANNELS - 1)) % CHANNELS;
      queue_cell(4 * traffic_draw(ONUS / CHANNELS) + other, 1 + traffic_draw(32), traffic_draw(3) == 0);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (c != channel) framer_mode[c] = FRAMER_IRREGULAR;
    end
    tm_on = 1'b1;
    wait_sent(us_cycles(5.0), what);

    // settled dequeue count
    core_cycles(us_cycles(1.0));
    reg_read(REG_DEQUEUES + 10'(channel), value);
    first_reading = int'(value);
    core_cycles(us_cycles(1.0));
    reg_read(REG_DEQUEUES + 10'(channel), value);
    dequeues = int'(value);
    if (dequeues != first_reading) fail($sformatf("%s: channel %0d went on dequeuing with its framer stalled (%0d, then %0d)",
                                                  what, channel, first_reading, dequeues));
    beats_taken = dequeues - PREFETCH_DEPTH - 1;
    if (dequeues != STALL_DEQUEUES) begin
      fail($sformatf("%s: %0d cells dequeued behind the stalled framer, so %0d beats in the FIFO and output register, expected %0d",
                     what, dequeues, beats_taken, FIFO_BEATS + 1));
    end
    reg_expect(REG_DEPTH + 10'(channel), cells - STALL_DEQUEUES, {what, ", CHANNEL_DEPTH while stalled"});
    if (!tx_tvalid[channel]) fail($sformatf("%s: tx%0d_tvalid low with beats waiting", what, channel));
    if (beats_on[channel] != 0) fail($sformatf("%s: %0d beats taken from a stalled framer", what, beats_on[channel]));

    // single beats, one more dequeue each
    for (int k = 1; k <= 6; k++) begin
      @(posedge clk_tx);
      pulse_pending[channel] = 1'b1;
      repeat (3) @(posedge clk_tx);
      core_cycles(200);
      reg_read(REG_DEQUEUES + 10'(channel), value);
      if (beats_on[channel] != k) fail($sformatf("%s: %0d beats taken after %0d one-cycle readies", what, beats_on[channel], k));
      if (int'(value) != STALL_DEQUEUES + k) begin
        fail($sformatf("%s: %0d cells dequeued after %0d single beats, expected %0d", what, value, k, STALL_DEQUEUES + k));
      end
    end

    // irregular release
    release_cycles = core_cycle;
    framer_mode[channel] = FRAMER_IRREGULAR;
    wait_drained(us_cycles(40.0), what);
    release_cycles = core_cycle - release_cycles;
    for (int c = 0; c < CHANNELS; c++) framer_mode[c] = FRAMER_READY;
    core_cycles(us_cycles(0.5));
    check_counts(what);
    reg_expect(REG_DEPTH + 10'(channel), 0, {what, ", CHANNEL_DEPTH at the end"});
    if (delivered_on[channel] != cells) fail($sformatf("%s: %0d of %0d cells left on channel %0d", what, delivered_on[channel], cells, channel));

    $display("stalled_framer: clk_tx %0.6f ns against clk_core %0.4f ns, channel %0d, ONU %0d: %0d cells dequeued while stalled (%0d beats in the FIFO and output register), %0d beats of %0d cells released over %0d core cycles, %0d errors",
             period_ns, core_period_ns, channel, onu, dequeues, beats_taken, beats_on[channel], cells, release_cycles,
             errors - errors_before);
    $display("FIGURE stalled_beats_taken_tx_%0.4f=%0d", period_ns, beats_taken);
  endtask

  // A tx clock at the nominal rate, one faster than the grade's core clock
  // and one just slower than it, unless +tx_period_ns names one.
  task automatic test_stalled_framer();
    real periods [$];
    real period;
    if ($value$plusargs("tx_period_ns=%f", period)) periods.push_back(period);
    else periods = '{TX_PERIOD_NS * (1.0 + TX_OFFSET_PPM * 1.0e-6), 0.6917, 1.0123};
    foreach (periods[i]) stalled_framer_pass(i, periods[i]);
  endtask

  // ------------------------------------------------------------------
  // count_strobes: exact counts, and counts cleared by a core reset right
  // after an enqueue and a dequeue

  task automatic count_strobes_traffic(input int cells, input string what);
    for (int i = 0; i < cells; i++) begin
      queue_cell(traffic_draw(32), 1 + traffic_draw(32), traffic_draw(3) == 0);
    end
    tm_on = 1'b1;
    wait_drained(us_cycles(20.0), what);
    tm_on = 1'b0;
    core_cycles(50);
    check_counts(what);
  endtask

  // The reset pin falls in the middle of cycle `reset_cycle`, counted from the
  // edge that takes cell A on an idle channel. Cell B is offered in cycle 5,
  // so that it is taken close to A's dequeue. The core logic enters reset
  // three edges after the pin falls, and in_tready is gated one edge before
  // that, so B is still taken with the pin falling in cycle 4. The sweep from
  // cycle -2 puts the first reset cycle right after each event of both cells
  // in turn.
  task automatic strobe_reset_case(input int reset_cycle, output bit a_taken, output bit b_taken);
    tm_cell_t cell_a;
    tm_cell_t cell_b;
    int a_cycle;
    int b_cycle;
    int last_cycle;
    string what;

    what = $sformatf("count_strobes, reset pin falling in cycle %0d", reset_cycle);
    cell_a.onu = 8'd8;
    cell_a.count = 6'd32;
    cell_a.last = 1'b1;
    cell_b.onu = 8'd14;
    cell_b.count = 6'd7;
    cell_b.last = 1'b1;
    stale_beats_taken = 0;

    // in_tready is high every other cycle on an idle block, so this is cycle -3
    do @(negedge clk_core); while (!in_tready);
    a_cycle = core_cycle + 3;
    b_cycle = a_cycle + 6;
    transfer_cycle = -1;
    a_taken = 1'b0;
    b_taken = 1'b0;
    last_cycle = reset_cycle >= 4 ? (reset_cycle > 6 ? reset_cycle : 6) : (reset_cycle > 0 ? reset_cycle : 0);
    for (int cycle = -2; cycle <= last_cycle; cycle++) begin
      @(negedge clk_core);
      if (cycle == reset_cycle) core_pin_fall();
      if (cycle == -1) drive_cell(cell_a);
      if (cycle == 0) a_taken = transfer_cycle == a_cycle;
      if (cycle == 5 && reset_cycle >= 4) drive_cell(cell_b);
      if (cycle == 6) b_taken = transfer_cycle == b_cycle;
    end
    if (!a_taken) fail($sformatf("%s: cell A was not taken at edge 0", what));
    if (reset_cycle >= 4 && !b_taken) fail($sformatf("%s: cell B was not taken at edge 6", what));
    core_cycles(GATE_EDGES);
    withdraw_cell();
    #(RESET_NS);
    rst_core_n = 1'b1;
    wait_ready(what);
    check_counts(what);
    $display("count_strobes: reset pin falling in cycle %2d: cell A %0s, cell B %0s, %0d beats left after the pin fell, %0s",
             reset_cycle, a_taken ? "taken" : "not taken", b_taken ? "taken" : "not offered", stale_beats_taken,
             count_readings);
  endtask

  task automatic test_count_strobes();
    logic [31:0] value;
    bit a_taken;
    bit b_taken;
    int cases;

    seed_streams(0);
    reset_block(tx_period_ns * (1.0 + TX_OFFSET_PPM * 1.0e-6), "count_strobes, power-on");
    check_counts("count_strobes, after power-on");

    // ONU 9 on channel 3
    reg_write(REG_ONU + 10'd9, 32'd3);
    reg_read(REG_ONU + 10'd9, value);
    if (value[1:0] !== 2'd3) fail($sformatf("count_strobes: ONU 9 reads %08h after its channel write", value));
    onu_channel[9] = 3;
    for (int c = 0; c < CHANNELS; c++) framer_mode[c] = FRAMER_IRREGULAR;
    for (int i = 0; i < 12; i++) queue_cell(9, 1 + traffic_draw(32), i == 11);
    count_strobes_traffic(60, "count_strobes, 72 cells");
    $display("count_strobes: 72 cells sent, ONU 9 on channel 3: %0s", count_readings);
    if (accepted_cells != 72) fail($sformatf("count_strobes: %0d cells taken of the 72 sent", accepted_cells));

    for (int c = 0; c < CHANNELS; c++) framer_mode[c] = FRAMER_READY;
    cases = 0;
    for (int reset_cycle = -2; reset_cycle <= 14; reset_cycle++) begin
      strobe_reset_case(reset_cycle, a_taken, b_taken);
      if (a_taken && (b_taken || reset_cycle < 4)) cases++;
    end
    if (cases != 17) fail($sformatf("count_strobes: only %0d of the 17 reset cases were set up as planned", cases));

    // counts after the resets
    count_strobes_traffic(20, "count_strobes, 20 cells after the resets");
    $display("count_strobes: 20 cells sent after the resets: %0s", count_readings);
    $display("FIGURE count_strobes_reset_cases=%0d", cases);
  endtask

  // ------------------------------------------------------------------
  // Run selection

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("core_cycles_per_us=%f", core_cycles_per_us));
    $display("run %s, seed %0d, clk_core %0.4f ns (%0.2f cycles per us)", test_name, seed, core_period_ns, core_cycles_per_us);
    clocks_started = 1'b1;
    case (test_name)
      "stalled_framer": test_stalled_framer();
      "count_strobes": test_count_strobes();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  initial begin : watchdog
    wait (clocks_started);
    #(watchdog_ns);
    if (!finished) begin
      fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
      finish_run();
    end
  end

  task automatic finish_run();
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

endmodule

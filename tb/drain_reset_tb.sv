`timescale 1ns/1ps

// A migration whose drain meets a tx reset, swept over the FIFO pointer position
module drain_reset_tb;

  localparam int CHANNELS = 4;
  localparam int ONUS = 256;

  localparam real TX_PERIOD_NS = 1.6075;
  localparam real CFG_PERIOD_NS = 8.0;
  localparam real RESET_NS = 200.0;
  localparam real TX_RESET_NS = 1500.0;
  localparam real US_NS = 1000.0;

  // ONU 9 sets the pointers of channel 1, then ONU 5 leaves that channel for channel 3
  localparam int FILL_ONU = 9;
  localparam int MOVED_ONU = 5;
  localparam int OLD_CHANNEL = 1;
  localparam int NEW_CHANNEL = 3;
  localparam int POSITIONS = 64;

  localparam logic [9:0] REG_STATUS = 10'h001;
  localparam logic [9:0] REG_MIGRATE = 10'h011;
  localparam logic [9:0] REG_HELD_CELLS = 10'h012;
  localparam logic [9:0] REG_ONU = 10'h100;
  localparam logic [31:0] STATUS_IDLE = 32'h0400_0001;

  // Outputs are judged from the fifth edge of their clock after the reset pin
  // falls: two or three synchronizer edges, then the registered output.
  localparam int RESET_EDGES = 5;

  // A tx reset ends in the block two clk_tx edges after the pin rises at the
  // earliest, and the echo of the clear is held until then.
  localparam int RESET_END_TX_EDGES = 2;

  localparam int ACK_RISE_EDGES = 16;
  localparam int ACK_FALL_EDGES = 5;
  localparam int PAUSE_CYCLES = 187;
  localparam int DRAIN_WAIT_CYCLES = 500;

  // The resume comes less than N + 1.1 us after the drain could end
  localparam real RESUME_MARGIN_NS = 1100.0;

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
  real core_period_ns = 1.0717;
  int first_position = 0;
  int last_position = POSITIONS - 1;
  int tuned_us = 1;
  int tuned_every = 16;
  bit trace = 1'b0;
  real watchdog_ns = 0.0;
  bit clocks_started = 1'b0;
  bit finished = 1'b0;

  // Verdict
  int errors = 0;
  int runs = 0;
  int failed_runs = 0;
  string run_name = "set-up";
  string failed_list = "";
  string run_lines [$];
  real delay_min [2] = '{1.0e9, 1.0e9};
  real delay_max [2] = '{-1.0e9, -1.0e9};

  // Domains as the pins show them
  int core_low_edges = 0;
  int tx_low_edges = 0;
  bit core_judged = 1'b0;
  bit tx_judged = 1'b0;
  int core_cycle = 0;

  // Resume-all after each core reset
  bit core_ready = 1'b0;
  int sweep_next = 0;
  int sweep_last_cycle = 0;

  // The migration as the bench sees it
  bit migrate_requested = 1'b0;
  bit paused = 1'b0;
  bit resumed = 1'b0;
  realtime request_ns = 0;
  realtime pause_ns = 0;
  realtime resume_ns = 0;
  realtime tx_fall_ns = 0;
  realtime tx_rise_ns = 0;

  // Scoreboard, framers and ingress
  beat_t expected [CHANNELS][$];
  int delivered [CHANNELS];
  bit stalled [CHANNELS];
  bit held_valid [CHANNELS];
  beat_t held_beat [CHANNELS];
  int cells_sent [ONUS];

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      delivered[c] = 0;
      stalled[c] = 1'b0;
      held_valid[c] = 1'b0;
      held_beat[c] = '0;
    end
    for (int n = 0; n < ONUS; n++) cells_sent[n] = 0;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 50) $error("drain reset, %s, at %0.3f ns: %s", run_name, $realtime, message);
  endfunction

  function automatic real tuning_ns(input int tuning_us);
    return tuning_us * US_NS;
  endfunction

  // Clocks from absolute edge times, so that the periods do not drift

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

  initial begin : tx_clock
    real edge_ns;
    wait (clocks_started);
    edge_ns = 0.4;
    forever begin
      #(edge_ns - $realtime);
      clk_tx = !clk_tx;
      edge_ns = edge_ns + TX_PERIOD_NS / 2.0;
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

  function automatic void expect_cell(input int channel, input int onu, input int seq, input int count,
                                      input bit last);
    beat_t beat;
    int beats;
    beats = (count + 1) / 2;
    for (int b = 0; b < beats; b++) begin
      beat.onu = onu[7:0];
      beat.last = last && b == beats - 1;
      beat.keep = (b == beats - 1 && count % 2 == 1) ? 2'b01 : 2'b11;
      beat.data = {cell_byte(onu, seq, 2 * b + 1), cell_byte(onu, seq, 2 * b)};
      expected[channel].push_back(beat);
    end
  endfunction

  // Core side: resume-all, events, in_tready in reset

  always @(posedge clk_core) begin
    core_cycle++;
    core_low_edges = rst_core_n ? 0 : core_low_edges + 1;
    if (core_low_edges >= RESET_EDGES) begin
      core_judged = 1'b1;
      core_ready = 1'b0;
      sweep_next = 0;
      if (in_pause_valid !== 1'b0) fail("in_pause_valid high while the core is in reset");
      if (in_tready !== 1'b0) fail("in_tready high while the core is in reset");
    end else if (core_judged && rst_core_n && !core_ready) begin
      if (in_tready !== 1'b0) fail($sformatf("in_tready rose after only %0d of the 256 resumes", sweep_next));
      if (in_pause_valid === 1'b1) begin
        if (in_pause_on || int'(in_pause_onu) != sweep_next) begin
          fail($sformatf("resume-all gave %s of ONU %0d where the resume of %0d was due",
                         in_pause_on ? "a pause" : "a resume", in_pause_onu, sweep_next));
        end else if (sweep_next > 0 && core_cycle != sweep_last_cycle + 1) begin
          fail($sformatf("resume-all paused %0d cycles before ONU %0d", core_cycle - sweep_last_cycle - 1,
                         sweep_next));
        end
        sweep_last_cycle = core_cycle;
        sweep_next++;
        if (sweep_next == ONUS) core_ready = 1'b1;
      end
    end else if (core_ready) begin
      if (in_pause_valid === 1'b1) feedback_event(in_pause_on, int'(in_pause_onu));
      else if (in_pause_valid !== 1'b0) fail("in_pause_valid unknown");
    end
  end

  function automatic void feedback_event(input bit pause_on, input int onu);
    if (trace) $display("trace %0.3f: %s ONU %0d", $realtime, pause_on ? "pause" : "resume", onu);
    if (onu != MOVED_ONU) begin
      fail($sformatf("%s of ONU %0d, which was not migrated", pause_on ? "pause" : "resume", onu));
      return;
    end
    if (pause_on) begin
      if (!migrate_requested || paused) fail($sformatf("pause of ONU %0d without a new MIGRATE write", onu));
      paused = 1'b1;
      pause_ns = $realtime;
      return;
    end
    if (!paused || resumed) begin
      fail($sformatf("resume of ONU %0d, which is not paused", onu));
      return;
    end
    resumed = 1'b1;
    resume_ns = $realtime;
    if (!rst_tx_n) begin
      fail($sformatf("resume of ONU %0d %0.1f ns after rst_tx_n fell, while rst_tx_n is low", onu,
                     resume_ns - tx_fall_ns));
    end
  endfunction

  // Framers and the egress scoreboard

  always @(negedge clk_tx) begin
    for (int c = 0; c < CHANNELS; c++) tx_tready[c] = !stalled[c];
  end

  always @(posedge clk_tx) begin
    tx_low_edges = rst_tx_n ? 0 : tx_low_edges + 1;
    if (tx_low_edges >= RESET_EDGES) tx_judged = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      beat_t beat;
      beat = {tx_tuser[c], tx_tlast[c], tx_tkeep[c], tx_tdata[c]};
      if (tx_judged) begin
        if (tx_low_edges >= RESET_EDGES && tx_tvalid[c] !== 1'b0) begin
          fail($sformatf("tx%0d_tvalid high while the tx logic is in reset", c));
        end else if (tx_low_edges == 0) begin
          if (tx_tvalid[c] !== 1'b0 && tx_tvalid[c] !== 1'b1) fail($sformatf("tx%0d_tvalid unknown", c));
          if (held_valid[c] && (tx_tvalid[c] !== 1'b1 || beat !== held_beat[c])) begin
            fail($sformatf("tx%0d beat withdrawn or changed before tready", c));
          end
          if (tx_tvalid[c] === 1'b1 && tx_tready[c]) egress_beat(c, beat);
        end
      end
      held_valid[c] = tx_judged && tx_low_edges == 0 && tx_tvalid[c] === 1'b1 && !tx_tready[c];
      held_beat[c] = beat;
    end
  end

  function automatic void egress_beat(input int c, input beat_t beat);
    beat_t want;
    if (expected[c].size() == 0) begin
      fail($sformatf("tx%0d: beat %04h keep %b last %0d of ONU %0d, with nothing due on the channel", c,
                     beat.data, beat.keep, beat.last, beat.onu));
      return;
    end
    want = expected[c].pop_front();
    delivered[c]++;
    if (beat.onu !== want.onu || beat.last !== want.last || beat.keep !== want.keep
        || beat.data[7:0] !== want.data[7:0] || (want.keep[1] && beat.data[15:8] !== want.data[15:8])) begin
      fail($sformatf("tx%0d: beat %04h keep %b last %0d ONU %0d where %04h keep %b last %0d ONU %0d was due", c,
                     beat.data, beat.keep, beat.last, beat.onu, want.data, want.keep, want.last, want.onu));
    end
  endfunction

  task automatic stall(input int channel, input bit on);
    stalled[channel] = on;
    repeat (2) @(posedge clk_tx);
  endtask

  // Ingress: one cell, held until in_tready takes it. Bytes past the count
  // carry another pattern, so that a byte sent beyond it shows.
  task automatic send_cell(input int onu, input int count, input bit last, input int channel);
    int seq;
    int waited;
    seq = cells_sent[onu];
    @(negedge clk_core);
    for (int i = 0; i < 32; i++) in_tdata[8*i +: 8] = i < count ? cell_byte(onu, seq, i) : cell_byte(onu, seq + 1000, i);
    in_tkeep = count == 32 ? 32'hFFFF_FFFF : (32'h1 << count) - 32'h1;
    in_tlast = last;
    in_tuser = onu[7:0];
    in_tvalid = 1'b1;
    waited = 0;
    forever begin
      bit taken;
      taken = in_tready === 1'b1;
      @(posedge clk_core);
      if (taken) break;
      waited++;
      if (waited > 2000) begin
        fail($sformatf("a cell of ONU %0d was not taken in 2,000 cycles", onu));
        break;
      end
      @(negedge clk_core);
    end
    cells_sent[onu]++;
    if (channel >= 0) expect_cell(channel, onu, seq, count, last);
    @(negedge clk_core);
    in_tvalid = 1'b0;
  endtask

  task automatic wait_delivered(input real timeout_ns, input string what);
    realtime start;
    start = $realtime;
    while (expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size() > 0) begin
      @(posedge clk_tx);
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("%s: %0d beats still due after %0.0f ns", what,
                       expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size(),
                       timeout_ns));
        return;
      end
    end
  endtask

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
    if (write && address == REG_MIGRATE) begin
      migrate_requested = 1'b1;
      request_ns = $realtime;
    end
    edges = 0;
    while (cfg_ack !== 1'b1) begin
      @(posedge clk_cfg);
      edges++;
      if (edges > 600) begin
        fail($sformatf("no cfg_ack for the access to 0x%03h", address));
        break;
      end
    end
    if (edges > ACK_RISE_EDGES + 2) fail($sformatf("cfg_ack rose %0d clk_cfg cycles after the request", edges - 2));
    if (cfg_ack === 1'b1) read_data = cfg_rdata;
    if (write && cfg_ack === 1'b1 && cfg_rdata !== 32'h0) fail($sformatf("cfg_rdata %08h after a write", cfg_rdata));
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    edges = 0;
    while (cfg_ack !== 1'b0) begin
      @(posedge clk_cfg);
      edges++;
      if (edges > 600) begin
        fail("cfg_ack stayed high after cfg_req fell");
        break;
      end
    end
    if (edges > ACK_FALL_EDGES + 2) fail($sformatf("cfg_ack fell %0d clk_cfg cycles after the request", edges - 2));
  endtask

  task automatic reg_write(input logic [9:0] address, input logic [31:0] value);
    logic [31:0] unused;
    cfg_access(1'b1, address, value, unused);
  endtask

  task automatic reg_expect(input logic [9:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    cfg_access(1'b0, address, 32'h0, value);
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
    while (!core_ready) begin
      @(posedge clk_core);
      if ($realtime - start > 3000.0) begin
        fail("no resume-all within 3,000 ns of the power-on reset");
        return;
      end
    end
  endtask

  // One position: P one-beat cells through channel 1, ONU 5's cell stuck
  // behind its framer, the migration, and a tx reset in its drain
  task automatic run_position(input int position, input int tuning_us);
    int errors_before;
    realtime start;
    real delay;
    real floor_ns;
    real limit_ns;

    run_name = $sformatf("P %0d, N %0d us", position, tuning_us);
    errors_before = errors;
    runs++;
    migrate_requested = 1'b0;
    paused = 1'b0;
    resumed = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      expected[c].delete();
      delivered[c] = 0;
      stalled[c] = 1'b0;
    end
    power_on();

    // channel 1's pointers to P
    for (int k = 0; k < position; k++) send_cell(FILL_ONU, 1, 1'b1, OLD_CHANNEL);
    wait_delivered(2000.0, "ONU 9's cells");
    if (delivered[OLD_CHANNEL] != position) begin
      fail($sformatf("%0d beats left tx1 where ONU 9's %0d cells give %0d", delivered[OLD_CHANNEL], position,
                     position));
    end

    // ONU 5's cell behind a stalled framer: its beats must never leave
    stall(OLD_CHANNEL, 1'b1);
    send_cell(MOVED_ONU, 32, 1'b1, -1);
    start = $realtime;
    while (tx_tvalid[OLD_CHANNEL] !== 1'b1 && $realtime - start < 500.0) @(posedge clk_tx);
    if (tx_tvalid[OLD_CHANNEL] !== 1'b1) fail("ONU 5's cell did not reach tx1 within 500 ns");
    repeat (40) @(posedge clk_core);

    // migration and its pause
    reg_write(REG_MIGRATE, {7'h0, 15'(tuning_us), 2'(NEW_CHANNEL), 8'(MOVED_ONU)});
    for (int k = 0; k < PAUSE_CYCLES && !paused; k++) @(posedge clk_core);
    if (!paused) fail("no pause for ONU 5 after its MIGRATE write");
    repeat (DRAIN_WAIT_CYCLES) @(posedge clk_core);
    if (resumed) fail($sformatf("resume of ONU 5 %0.1f ns after its pause, with its beats still held on tx1",
                                resume_ns - pause_ns));

    // tx reset in the drain
    rst_tx_n = 1'b0;
    tx_fall_ns = $realtime;
    #(TX_RESET_NS);
    rst_tx_n = 1'b1;
    tx_rise_ns = $realtime;

    // resume after the reset's end, within the bound
    limit_ns = tuning_ns(tuning_us) + RESUME_MARGIN_NS;
    while (!resumed && $realtime - tx_rise_ns < limit_ns) @(posedge clk_core);
    if (!resumed) begin
      fail($sformatf("no resume of ONU 5 within %0.0f ns of rst_tx_n rising", limit_ns));
    end else if (resume_ns >= tx_rise_ns) begin
      delay = resume_ns - tx_rise_ns;
      floor_ns = tuning_us > 0 ? tuning_ns(tuning_us) - 1.0 : RESET_END_TX_EDGES * TX_PERIOD_NS;
      if (delay < floor_ns) begin
        fail($sformatf("resume of ONU 5 %0.1f ns after rst_tx_n rose, sooner than %0.1f ns", delay, floor_ns));
      end
      if (tuning_us == 0) begin
        if (delay < delay_min[0]) delay_min[0] = delay;
        if (delay > delay_max[0]) delay_max[0] = delay;
      end else begin
        if (delay < delay_min[1]) delay_min[1] = delay;
        if (delay > delay_max[1]) delay_max[1] = delay;
      end
    end

    // the reset took ONU 5's beats, channel 1 serves again and ONU 5 is on channel 3
    stall(OLD_CHANNEL, 1'b0);
    #(200.0);
    send_cell(MOVED_ONU, 7, 1'b1, NEW_CHANNEL);
    send_cell(FILL_ONU, 3, 1'b1, OLD_CHANNEL);
    wait_delivered(1000.0, "cells after the migration");
    #(50.0);

    // slot freed, queue moved and every cell back on the free lists
    reg_expect(REG_ONU + 10'(MOVED_ONU), {30'h0, 2'(NEW_CHANNEL)}, "ONU 5's entry");
    reg_expect(REG_HELD_CELLS, 32'h0, "HELD_CELLS");
    reg_expect(REG_STATUS, STATUS_IDLE, "STATUS");

    if (resumed && resume_ns >= tx_rise_ns) begin
      run_lines.push_back($sformatf("%s: pause %0.1f ns after the MIGRATE write, resume %0.1f ns after rst_tx_n rose%s",
                                    run_name, pause_ns - request_ns, resume_ns - tx_rise_ns,
                                    errors > errors_before ? ", FAILED" : ""));
    end else if (resumed) begin
      run_lines.push_back($sformatf("%s: pause %0.1f ns after the MIGRATE write, resume %0.1f ns after rst_tx_n fell, FAILED",
                                    run_name, pause_ns - request_ns, resume_ns - tx_fall_ns));
    end else begin
      run_lines.push_back($sformatf("%s: no resume, FAILED", run_name));
    end
    if (errors > errors_before) begin
      failed_runs++;
      failed_list = {failed_list, failed_list == "" ? "" : " ", $sformatf("%0d", position),
                     tuning_us > 0 ? $sformatf("(N %0d)", tuning_us) : ""};
    end
  endtask

  task automatic finish_run();
    string delays;
    finished = 1'b1;
    run_name = "summary";
    delays = "";
    if (delay_max[0] >= 0.0) delays = $sformatf(", resume %0.1f to %0.1f ns after the reset at N 0", delay_min[0], delay_max[0]);
    foreach (run_lines[i]) $display("%s", run_lines[i]);
    if (delay_max[1] >= 0.0) delays = {delays, $sformatf(", %0.1f to %0.1f ns at N %0d us", delay_min[1], delay_max[1], tuned_us)};
    $display("drain reset: P %0d to %0d, %0d runs, %0d failed%s, failing P: %s, %0d errors", first_position,
             last_position, runs, failed_runs, delays, failed_list == "" ? "none" : failed_list, errors);
    if (errors == 0 && runs > 0) $display("DRAIN RESET PASS");
    else $display("DRAIN RESET FAIL %0d", failed_runs > 0 ? failed_runs : 1);
    $finish;
  endtask

  initial begin : main
    int tuned_runs;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("first=%d", first_position));
    void'($value$plusargs("last=%d", last_position));
    void'($value$plusargs("tuning_us=%d", tuned_us));
    void'($value$plusargs("tuned_every=%d", tuned_every));
    trace = $test$plusargs("trace");
    if (first_position < 0 || last_position >= POSITIONS || first_position > last_position) begin
      fail($sformatf("positions %0d to %0d lie outside 0 to %0d", first_position, last_position, POSITIONS - 1));
      finish_run();
    end

    // tuned runs at the middle of every tuned_every positions
    tuned_runs = 0;
    for (int p = first_position; p <= last_position; p++) begin
      if (tuned_every > 0 && p % tuned_every == tuned_every / 2) tuned_runs++;
    end
    watchdog_ns = 5000.0 + (last_position - first_position + 1) * 8000.0 + tuned_runs * (8000.0 + tuning_ns(tuned_us));
    $display("drain reset: clk_core %0.4f ns, P %0d to %0d, N %0d us at %0d of them", core_period_ns,
             first_position, last_position, tuned_us, tuned_runs);
    clocks_started = 1'b1;

    for (int p = first_position; p <= last_position; p++) run_position(p, 0);
    for (int p = first_position; p <= last_position; p++) begin
      if (tuned_every > 0 && p % tuned_every == tuned_every / 2) run_position(p, tuned_us);
    end
    finish_run();
  end

  initial begin : watchdog
    wait (clocks_started);
    #(1.0);
    while ($realtime < watchdog_ns) #(500.0);
    if (!finished) begin
      fail($sformatf("watchdog: still running after %0.0f ns", watchdog_ns));
      finish_run();
    end
  end

endmodule

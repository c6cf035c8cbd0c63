// The egress FIFO never writes over a beat that the tx side has not read, and never
// lets it read an entry twice, from the first reset of both sides on.
module dqb_egress_room #(
  parameter bit INVARIANTS = 1'b1
) (
  input  logic        core_clk,
  input  logic        tx_clk,
  input  logic        core_rst_n,
  input  logic        tx_rst_n,
  input  logic        write_valid,
  input  logic [26:0] write_beat,
  input  logic        read_ready,
  input  logic        port_accept
);

  localparam int RESET_ROUNDS = 4;

  logic write_ready;
  logic read_valid;

  // The test enable opens every entry's clock gate, so we hold it low and
  // prove the functional mode.
  dqb_egress_fifo u_fifo (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b0),
    .write_valid    (write_valid),
    .write_beat     (write_beat),
    .write_ready    (write_ready),
    .core_empty     (),
    .write_count    (),
    .accepted_count (),
    .cleared        (),
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .read_valid     (read_valid),
    .read_beat      (),
    .read_ready     (read_ready),
    .port_accept    (port_accept)
  );

  // The FIFO writes whenever write_valid is high, and its only writer (the
  // prefetch beat register) raises it only with write_ready. We assume the same.
  always_comb begin
    assume (!write_valid || write_ready);
  end

  // first reset of both sides, counted in edges of each clock
  // Both resets are held until the core has seen one edge, then the tx side
  // three, the core three and the tx side two, which flushes every
  // synchronizer and leaves both counts at zero.
  logic       core_edge_q = 1'b0;
  logic [1:0] tx_edges_q = 2'd0;
  logic [1:0] core_edges_q = 2'd0;
  logic [1:0] last_tx_edges_q = 2'd0;
  logic       started;

  always_ff @(posedge core_clk) begin
    core_edge_q <= 1'b1;
    if (tx_edges_q == 2'd3 && core_edges_q != 2'd3) begin
      core_edges_q <= core_edges_q + 2'd1;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (core_edge_q && tx_edges_q != 2'd3) begin
      tx_edges_q <= tx_edges_q + 2'd1;
    end
    if (core_edges_q == 2'd3 && last_tx_edges_q != 2'd2) begin
      last_tx_edges_q <= last_tx_edges_q + 2'd1;
    end
  end

  assign started = last_tx_edges_q == 2'd2;

  always_comb begin
    if (!started) begin
      assume (!core_rst_n && !tx_rst_n);
    end
  end

  // later core resets
  // A core reset that ends before the echo of its own clear request is back
  // lets the core take the echo of the clear before as the answer. The two
  // sides then leave the clear out of step, the core overwrites unread beats
  // and the tx side reads entries that were never written (the proof fails
  // with three rounds). We therefore hold every later core reset for four
  // rounds, a round being a core edge and then a tx edge. The specification's
  // 200 ns are over a hundred rounds at the grade's clocks. The tx reset
  // stays free.
  logic       core_token_q;
  logic       tx_token_q;
  logic       token_back;
  logic       core_in_reset_q;
  logic [2:0] reset_rounds_q = 3'd0;

  assign token_back = core_token_q == tx_token_q;

  always_ff @(posedge tx_clk) begin
    tx_token_q <= core_token_q;
  end

  always_ff @(posedge core_clk) begin
    if (token_back) begin
      core_token_q <= !core_token_q;
    end
    core_in_reset_q <= !core_rst_n;
    if (core_rst_n) begin
      reset_rounds_q <= 3'd0;
    end else if (token_back && reset_rounds_q != 3'(RESET_ROUNDS)) begin
      reset_rounds_q <= reset_rounds_q + 3'd1;
    end
  end

  always_comb begin
    if (started && core_in_reset_q && reset_rounds_q != 3'(RESET_ROUNDS)) begin
      assume (!core_rst_n);
    end
  end

  // shadow of the entries
  // An entry holds an unread beat while its written and taken bits differ. The
  // written bit toggles on the entry's own gated clock, so every load of the
  // storage counts, whatever opened the gate. A write must also not land while
  // the tx side sees a clear request, because that beat would be dropped.
  logic [15:0] written;
  logic [15:0] taken_q;
  logic [3:0]  read_address;
  logic        read_taken;
  logic        clear_seen;

  assign read_address = u_fifo.read_address;
  assign clear_seen = u_fifo.clear_request_sync;
  assign read_taken = read_valid && read_ready;

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic entry_clk;
    logic written_q;

    assign entry_clk = u_fifo.g_entry[entry].entry_clk;
    assign written[entry] = written_q;

    always_ff @(posedge entry_clk) begin
      if (started) begin
        assert (written_q == taken_q[entry]);
        assert (!clear_seen);
      end
      written_q <= !written_q;
    end
  end

  // reads and clears on the tx side
  // From the cycle in which the tx side sees the clear request, the beats left
  // in the FIFO are gone. A read still completes at the edge that ends that
  // cycle and is checked first, and from that edge on the shadow is emptied
  // until the request falls.
  always_ff @(posedge tx_clk) begin
    if (started && read_taken) begin
      assert (written[read_address] != taken_q[read_address]);
    end
    if (clear_seen) begin
      taken_q <= written;
    end else if (read_taken) begin
      taken_q[read_address] <= !taken_q[read_address];
    end
  end

  // Invariants that make the properties inductive. They are asserted, so the
  // proof proves them too.
  if (INVARIANTS) begin : g_invariants
    function automatic logic [5:0] binary(input logic [5:0] gray);
      for (int i = 0; i < 6; i++) begin
        binary[i] = ^(gray >> i);
      end
    endfunction

    // counts in binary
    logic [5:0] write_count;
    logic [5:0] tx_write_stage;
    logic [5:0] tx_write_count;
    logic [5:0] read_count;
    logic [5:0] core_read_stage;
    logic [5:0] core_read_count;
    logic [5:0] occupancy;
    logic [8:0] spread;

    assign write_count = u_fifo.write_count_q;
    assign tx_write_stage = binary(u_fifo.u_write_pointer_sync.stage1_q);
    assign tx_write_count = binary(u_fifo.write_gray_sync);
    assign read_count = binary(u_fifo.read_gray);
    assign core_read_stage = binary(u_fifo.u_read_pointer_sync.stage1_q);
    assign core_read_count = u_fifo.read_count_sync;
    assign occupancy = write_count - read_count;

    // Each view of a count lags the count, so in order from the core's view of
    // the read count to the write count the steps add up to at most 16.
    assign spread = 9'(6'(core_read_stage - core_read_count)) + 9'(6'(read_count - core_read_stage))
                  + 9'(6'(tx_write_count - read_count)) + 9'(6'(tx_write_stage - tx_write_count))
                  + 9'(6'(write_count - tx_write_stage));

    // entries between the read and write counts
    logic [15:0] full;
    logic [15:0] window;

    assign full = written ^ taken_q;

    for (genvar entry = 0; entry < 16; entry++) begin : g_window
      assign window[entry] = {2'b00, 4'(4'(entry) - read_count[3:0])} < occupancy;
    end

    // handshake ring
    // The request, its two tx stages, the echo and its two core stages. Out
    // of reset each stage follows the one before, so the ring changes value
    // at most once along it. A core reset can raise the request behind a
    // falling echo, which leaves a second change until the rounds have passed.
    logic       request;
    logic       pointer_clear;
    logic       idle;
    logic [5:0] ring;
    logic [2:0] ring_changes;

    assign request = u_fifo.clear_request_q;
    assign pointer_clear = u_fifo.pointer_clear_q;
    assign idle = !u_fifo.clear_request_q && !u_fifo.pointer_clear_q;
    assign ring = {request, u_fifo.u_clear_request_sync.stage1_q, clear_seen, u_fifo.tx_clear_ack_q,
                   u_fifo.u_tx_clear_ack_sync.stage1_q, u_fifo.tx_clear_ack_sync};
    assign ring_changes = 3'($countones(ring[5:1] ^ ring[4:0]));

    // first reset
    logic start_invariants;

    always_comb begin
      start_invariants = (tx_edges_q == 2'd0 || core_edge_q) && (core_edges_q == 2'd0 || tx_edges_q == 2'd3)
                         && (last_tx_edges_q == 2'd0 || core_edges_q == 2'd3)
                         && reset_rounds_q <= 3'(RESET_ROUNDS);
      if (core_edge_q) begin
        start_invariants &= core_in_reset_q && request && !pointer_clear
                            && u_fifo.write_gray_q == (write_count ^ (write_count >> 1));
      end
      if (tx_edges_q >= 2'd1) begin
        start_invariants &= ring[4];
      end
      if (tx_edges_q >= 2'd2) begin
        start_invariants &= ring[3];
      end
      if (tx_edges_q == 2'd3) begin
        start_invariants &= ring[2] && !u_fifo.tx_clear_request_q && read_count == 6'd0 && full == 16'd0;
      end
      if (core_edges_q >= 2'd1) begin
        start_invariants &= ring[1] && core_read_stage == 6'd0;
      end
      if (core_edges_q >= 2'd2) begin
        start_invariants &= ring[0] && core_read_count == 6'd0;
      end
      if (core_edges_q == 2'd3) begin
        start_invariants &= write_count == 6'd0 && !u_fifo.room_q;
      end
      if (last_tx_edges_q >= 2'd1) begin
        start_invariants &= tx_write_stage == 6'd0;
      end
      if (last_tx_edges_q == 2'd2) begin
        start_invariants &= tx_write_count == 6'd0;
      end
    end

    // after it
    logic invariants;

    always_comb begin
      invariants = u_fifo.write_gray_q == (write_count ^ (write_count >> 1))
                   && reset_rounds_q <= 3'(RESET_ROUNDS) && !(request && pointer_clear)
                   && (!u_fifo.room_q || idle);

      // ring in a core reset, with the stages that the rounds have filled
      if (core_in_reset_q) begin
        invariants &= request && ring_changes <= 3'd2;
        case (reset_rounds_q)
          3'd0: ;
          3'd1: invariants &= !token_back || ring[4];
          3'd2: invariants &= ring[4] && (!token_back || ring[3]);
          3'd3: invariants &= ring[4:3] == 2'b11 && (!token_back || ring[2]);
          default: invariants &= ring[4:1] == 4'b1111;
        endcase
        if (ring_changes == 3'd2) begin
          invariants &= write_count == 6'd0 && read_count == 6'd0 && core_read_stage == 6'd0
                        && core_read_count == 6'd0 && full == 16'd0 && tx_write_stage == 6'd0
                        && (ring == 6'b101111 || tx_write_count == 6'd0);
        end
      end else begin
        invariants &= reset_rounds_q == 3'd0 && ring_changes <= 3'd1 && (!idle || ring == 6'd0);
      end

      // no echo: counts in order, room, and the shadow matches the counts
      if (!ring[2]) begin
        invariants &= spread <= 9'd16 && (!u_fifo.room_q || spread <= 9'd15) && full == window;
      end

      // echo while the request is up: the tx side has dropped every beat
      if (request && ring[2]) begin
        invariants &= read_count == 6'd0 && full == 16'd0 && (!ring[1] || core_read_stage == 6'd0)
                      && (!ring[0] || core_read_count == 6'd0);
      end

      // request down, waiting for the echo to fall: both sides are at zero
      if (pointer_clear) begin
        invariants &= write_count == 6'd0 && read_count == 6'd0 && core_read_stage == 6'd0
                      && core_read_count == 6'd0 && full == 16'd0 && (ring[4] || tx_write_stage == 6'd0)
                      && (ring[3] || tx_write_count == 6'd0);
      end
    end

    always_comb begin
      assert (started ? invariants : start_invariants);
    end
  end

endmodule

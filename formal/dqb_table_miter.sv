// Queue pipeline on a read-first table against a copy on a write-first table.
// The first copy sees the old word when it reads the entry written at the same edge, as
// the macro does. The second sees the new word, as the macro does with its write clock
// inverted. The copies share the arbiter and the table content, which is exact only while
// their table accesses and the ONUs they compare agree, and both are asserted.
module dqb_table_miter (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              init_active,
  input  logic [7:0]        init_row,

  input  logic              enqueue_valid,
  input  logic [7:0]        enqueue_onu,
  input  logic [9:0]        enqueue_cell,
  input  logic [5:0]        enqueue_bytes,
  input  logic              enqueue_end,

  input  logic              dequeue_room,
  input  logic              starved_dequeue_room,
  input  logic [3:0]        channel_request,
  input  logic [3:0][7:0]   channel_onu,
  input  logic [3:0]        channel_starved,
  input  logic              cfg_request,
  input  logic              cfg_write,
  input  logic [7:0]        cfg_onu,
  input  logic [1:0]        cfg_channel,
  input  logic              migrate_request,
  input  logic              migrate_move,
  input  logic [7:0]        migrate_onu,
  input  logic [1:0]        migrate_channel,

  input  logic [3:0][31:0]  link_read_data,
  input  logic [10:0]       held_limit
);

  // arbiter, fed by the reference copy
  logic       op_valid;
  logic       op_dequeue;
  logic       op_hold;
  logic       op_move;
  logic       op_cfg;
  logic       op_cfg_write;
  logic [7:0] op_onu;
  logic [1:0] op_channel;
  logic       op_same_t1;
  logic       op_same_t2;
  logic [3:0] channel_grant;
  logic       cfg_grant;
  logic       migrate_grant;

  // per copy, 0 on the read-first table and 1 on the write-first table
  logic [1:0]                  enqueue_slot;
  logic [1:0][7:0]             t1_onu;
  logic [1:0][7:0]             t2_onu;

  dqb_arbiter u_arbiter (
    .clk                  (clk),
    .rst_n                (rst_n),
    .check_reset_n        (rst_n),
    .enqueue_slot         (enqueue_slot[0]),
    .dequeue_room         (dequeue_room),
    .starved_dequeue_room (starved_dequeue_room),
    .channel_request      (channel_request),
    .channel_onu          (channel_onu),
    .channel_starved      (channel_starved),
    .channel_grant        (channel_grant),
    .cfg_request          (cfg_request),
    .cfg_write            (cfg_write),
    .cfg_onu              (cfg_onu),
    .cfg_channel          (cfg_channel),
    .cfg_grant            (cfg_grant),
    .migrate_request      (migrate_request),
    .migrate_move         (migrate_move),
    .migrate_onu          (migrate_onu),
    .migrate_channel      (migrate_channel),
    .migrate_grant        (migrate_grant),
    .op_valid             (op_valid),
    .op_dequeue           (op_dequeue),
    .op_hold              (op_hold),
    .op_move              (op_move),
    .op_cfg               (op_cfg),
    .op_cfg_write         (op_cfg_write),
    .op_onu               (op_onu),
    .op_channel           (op_channel),
    .t1_onu               (t1_onu[0]),
    .t2_onu               (t2_onu[0]),
    .op_same_t1           (op_same_t1),
    .op_same_t2           (op_same_t2)
  );

  logic [1:0][1:0]             table_read_enable;
  logic [1:0][6:0]             table_read_address;
  logic [1:0][1:0][63:0]       table_read_data;
  logic [1:0][1:0]             table_write_enable;
  logic [1:0][6:0]             table_write_address;
  logic [1:0][63:0]            table_write_data;

  logic [1:0][3:0]             link_enable;
  logic [1:0]                  link_write;
  logic [1:0][7:0]             link_row;
  logic [1:0][31:0]            link_write_data;
  logic [1:0][3:0]             cell_enable;
  logic [1:0]                  cell_write;
  logic [1:0][7:0]             cell_row;
  logic [1:0][3:0]             crossbar_load;
  logic [1:0][1:0]             crossbar_bank;
  logic [1:0][3:0]             dequeue_done;
  logic [1:0][7:0]             dequeue_onu;
  logic [1:0][4:0]             dequeue_bytes;
  logic [1:0]                  dequeue_end;
  logic [1:0][1:0]             dequeues_in_flight;
  logic [1:0]                  release_valid;
  logic [1:0][9:0]             release_cell;
  logic [1:0][255:0]           onu_nonempty;
  logic [1:0][255:0][1:0]      onu_channel;
  logic [1:0][255:0]           onu_boundary;
  logic [1:0][255:0]           onu_held;
  logic [1:0]                  done_valid;
  logic [1:0]                  done_hold;
  logic [1:0]                  done_move;
  logic [1:0]                  done_cfg;
  logic [1:0]                  done_refused;
  logic [1:0][7:0]             done_onu;
  logic [1:0][10:0]            done_depth;
  logic [1:0]                  done_boundary;
  logic [1:0]                  done_held;
  logic [1:0][1:0]             done_channel;
  logic [1:0][3:0][10:0]       channel_depth;
  logic [1:0][10:0]            held_cells;
  logic [1:0][11:0]            held_room;

  // pipeline state brought out by the proof script
  logic [1:0]                  t1_valid_q;
  logic [1:0]                  t1_from_t2_q;
  logic [1:0]                  t1_from_written_q;
  logic [1:0]                  t2_valid_q;
  logic [1:0][42:0]            t2_entry_q;
  logic [1:0][42:0]            written_entry_q;

  // pipeline copies
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    dqb_queue_pipe u_pipe (
      .clk                 (clk),
      .rst_n               (rst_n),
      .check_reset_n       (rst_n),
      .init_active         (init_active),
      .init_row            (init_row),
      .enqueue_slot        (enqueue_slot[copy]),
      .enqueue_valid       (enqueue_valid),
      .enqueue_onu         (enqueue_onu),
      .enqueue_cell        (enqueue_cell),
      .enqueue_bytes       (enqueue_bytes),
      .enqueue_end         (enqueue_end),
      .op_valid            (op_valid),
      .op_dequeue          (op_dequeue),
      .op_hold             (op_hold),
      .op_move             (op_move),
      .op_cfg              (op_cfg),
      .op_cfg_write        (op_cfg_write),
      .op_onu              (op_onu),
      .op_channel          (op_channel),
      .op_same_t1          (op_same_t1),
      .op_same_t2          (op_same_t2),
      .t1_onu              (t1_onu[copy]),
      .t2_onu              (t2_onu[copy]),
      .table_read_enable   (table_read_enable[copy]),
      .table_read_address  (table_read_address[copy]),
      .table_read_data     (table_read_data[copy]),
      .table_write_enable  (table_write_enable[copy]),
      .table_write_address (table_write_address[copy]),
      .table_write_data    (table_write_data[copy]),
      .link_enable         (link_enable[copy]),
      .link_write          (link_write[copy]),
      .link_row            (link_row[copy]),
      .link_write_data     (link_write_data[copy]),
      .link_read_data      (link_read_data),
      .cell_enable         (cell_enable[copy]),
      .cell_write          (cell_write[copy]),
      .cell_row            (cell_row[copy]),
      .crossbar_load       (crossbar_load[copy]),
      .crossbar_bank       (crossbar_bank[copy]),
      .dequeue_done        (dequeue_done[copy]),
      .dequeue_onu         (dequeue_onu[copy]),
      .dequeue_bytes       (dequeue_bytes[copy]),
      .dequeue_end         (dequeue_end[copy]),
      .dequeues_in_flight  (dequeues_in_flight[copy]),
      .release_valid       (release_valid[copy]),
      .release_cell        (release_cell[copy]),
      .onu_nonempty        (onu_nonempty[copy]),
      .onu_channel         (onu_channel[copy]),
      .onu_boundary        (onu_boundary[copy]),
      .onu_held            (onu_held[copy]),
      .done_valid          (done_valid[copy]),
      .done_hold           (done_hold[copy]),
      .done_move           (done_move[copy]),
      .done_cfg            (done_cfg[copy]),
      .done_refused        (done_refused[copy]),
      .done_onu            (done_onu[copy]),
      .done_depth          (done_depth[copy]),
      .done_boundary       (done_boundary[copy]),
      .done_held           (done_held[copy]),
      .done_channel        (done_channel[copy]),
      .held_limit          (held_limit),
      .channel_depth       (channel_depth[copy]),
      .held_cells          (held_cells[copy]),
      .held_room           (held_room[copy]),
      .t1_valid_q          (t1_valid_q[copy]),
      .t1_from_t2_q        (t1_from_t2_q[copy]),
      .t1_from_written_q   (t1_from_written_q[copy]),
      .t2_valid_q          (t2_valid_q[copy]),
      .t2_entry_q          (t2_entry_q[copy]),
      .written_entry_q     (written_entry_q[copy])
    );
  end

  // table halves
  // The word at the read address is left free and given to both copies. That
  // stands for any content, and is exact while both copies write the same
  // words, which the table stream checks below hold. The write mask of the
  // block is all ones, so the new word is the write data itself. Which halves
  // of the second copy read write-first is left free and fixed for the run.
  (* anyconst *) logic [1:0] write_first;

  logic [1:0]                  collision;
  logic [1:0]                  collision_q;

  for (genvar half = 0; half < 2; half++) begin : g_half
    (* anyseq *) logic [63:0] stored_word;

    assign collision[half] = write_first[half]
                          && table_read_enable[1][half] && table_write_enable[1][half]
                          && (table_read_address[1] == table_write_address[1]);

    always_ff @(posedge clk) begin
      if (table_read_enable[0][half]) begin
        table_read_data[0][half] <= stored_word;
      end
      if (table_read_enable[1][half]) begin
        table_read_data[1][half] <= collision[half] ? table_write_data[1] : stored_word;
        collision_q[half]        <= collision[half];
      end
    end
  end

  // No queue operation leaves reset while the table is initialized. The init_quiet
  // proof shows this on the whole block, for either table.
  logic t0_valid;

  assign t0_valid = enqueue_slot[0] ? enqueue_valid : op_valid;

  always_comb begin
    assume (!(rst_n && init_active && t0_valid));
  end

  // every step checked after the first reset
  logic started_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q <= 1'b1;
    end
  end

  initial begin
    assume (!rst_n);
  end

  // table streams
  always_comb begin
    if (started_q) begin
      assert (table_read_enable[0] == table_read_enable[1]);
      assert (table_read_address[0] == table_read_address[1]);
      assert (table_write_enable[0] == table_write_enable[1]);
      if (table_write_enable[0] != 2'd0) begin
        assert (table_write_address[0] == table_write_address[1]);
        assert (table_write_data[0] == table_write_data[1]);
      end
    end
  end

  // outputs, each under the condition its reader applies
  always_comb begin
    if (started_q) begin
      assert (enqueue_slot[0] == enqueue_slot[1]);
      if (t1_valid_q[0]) begin
        assert (t1_onu[0] == t1_onu[1]);
      end
      if (t2_valid_q[0]) begin
        assert (t2_onu[0] == t2_onu[1]);
      end

      assert (link_enable[0] == link_enable[1]);
      assert (link_write[0] == link_write[1]);
      assert (link_write_data[0] == link_write_data[1]);
      if (link_enable[0] != 4'd0) begin
        assert (link_row[0] == link_row[1]);
      end

      assert (cell_enable[0] == cell_enable[1]);
      assert (cell_write[0] == cell_write[1]);
      if (cell_enable[0] != 4'd0) begin
        assert (cell_row[0] == cell_row[1]);
      end

      assert (crossbar_load[0] == crossbar_load[1]);
      if (crossbar_load[0] != 4'd0) begin
        assert (crossbar_bank[0] == crossbar_bank[1]);
      end

      assert (dequeue_done[0] == dequeue_done[1]);
      assert (dequeues_in_flight[0] == dequeues_in_flight[1]);
      if (dequeue_done[0] != 4'd0) begin
        assert (dequeue_onu[0] == dequeue_onu[1]);
        assert (dequeue_bytes[0] == dequeue_bytes[1]);
        assert (dequeue_end[0] == dequeue_end[1]);
      end

      assert (release_valid[0] == release_valid[1]);
      if (release_valid[0]) begin
        assert (release_cell[0] == release_cell[1]);
      end

      assert (onu_nonempty[0] == onu_nonempty[1]);
      assert (onu_channel[0] == onu_channel[1]);
      assert (onu_boundary[0] == onu_boundary[1]);
      assert (onu_held[0] == onu_held[1]);

      assert (done_valid[0] == done_valid[1]);
      assert (done_hold[0] == done_hold[1]);
      assert (done_move[0] == done_move[1]);
      assert (done_cfg[0] == done_cfg[1]);
      assert (done_refused[0] == done_refused[1]);
      if (done_valid[0]) begin
        assert (done_onu[0] == done_onu[1]);
        assert (done_depth[0] == done_depth[1]);
        assert (done_boundary[0] == done_boundary[1]);
        assert (done_held[0] == done_held[1]);
        assert (done_channel[0] == done_channel[1]);
      end

      assert (channel_depth[0] == channel_depth[1]);
      assert (held_cells[0] == held_cells[1]);
      assert (held_room[0] == held_room[1]);
    end
  end

  // pipeline state
  // The last block is the point of the check: an operation that takes its
  // entry from the table never had its read collide with a write.
  always_comb begin
    if (started_q) begin
      assert (t1_valid_q[0] == t1_valid_q[1]);
      assert (t1_from_t2_q[0] == t1_from_t2_q[1]);
      assert (t1_from_written_q[0] == t1_from_written_q[1]);
      assert (t2_valid_q[0] == t2_valid_q[1]);
      if (t2_valid_q[0]) begin
        assert (t2_entry_q[0] == t2_entry_q[1]);
      end
      if (t1_from_written_q[0]) begin
        assert (written_entry_q[0] == written_entry_q[1]);
      end
      if (t1_valid_q[0] && !t1_from_t2_q[0] && !t1_from_written_q[0]) begin
        assert (!collision_q[t1_onu[0][0]]);
        assert (table_read_data[0][t1_onu[0][0]] == table_read_data[1][t1_onu[0][0]]);
      end
    end
  end

endmodule

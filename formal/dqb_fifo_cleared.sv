// The four egress FIFOs pulse cleared in the same cycles once a first core reset has
// flushed their clear flops. Every flop starts arbitrary, and every port and clock is free.
module dqb_fifo_cleared (
  input  logic         clk_core,
  input  logic         clk_tx,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_tx_n,
  input  logic         rst_cfg_n,
  input  logic         in_tvalid,
  input  logic [255:0] in_tdata,
  input  logic [31:0]  in_tkeep,
  input  logic         in_tlast,
  input  logic [7:0]   in_tuser,
  input  logic         tx0_tready,
  input  logic         tx1_tready,
  input  logic         tx2_tready,
  input  logic         tx3_tready,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [1:0]   scan_domain,
  input  logic [15:0]  scan_in
);

  // brought out by the proof script
  logic       core_clk;
  logic       tx_clk;
  logic       core_rst_n;
  logic [3:0] fifo_cleared;

  cotinga_dqb u_dqb (
    .clk_core          (clk_core),
    .clk_tx            (clk_tx),
    .clk_cfg           (clk_cfg),
    .rst_core_n        (rst_core_n),
    .rst_tx_n          (rst_tx_n),
    .rst_cfg_n         (rst_cfg_n),
    .in_tvalid         (in_tvalid),
    .in_tready         (),
    .in_tdata          (in_tdata),
    .in_tkeep          (in_tkeep),
    .in_tlast          (in_tlast),
    .in_tuser          (in_tuser),
    .in_xoff           (),
    .in_pause_valid    (),
    .in_pause_on       (),
    .in_pause_onu      (),
    .tx0_tvalid        (),
    .tx0_tready        (tx0_tready),
    .tx0_tdata         (),
    .tx0_tkeep         (),
    .tx0_tlast         (),
    .tx0_tuser         (),
    .tx1_tvalid        (),
    .tx1_tready        (tx1_tready),
    .tx1_tdata         (),
    .tx1_tkeep         (),
    .tx1_tlast         (),
    .tx1_tuser         (),
    .tx2_tvalid        (),
    .tx2_tready        (tx2_tready),
    .tx2_tdata         (),
    .tx2_tkeep         (),
    .tx2_tlast         (),
    .tx2_tuser         (),
    .tx3_tvalid        (),
    .tx3_tready        (tx3_tready),
    .tx3_tdata         (),
    .tx3_tkeep         (),
    .tx3_tlast         (),
    .tx3_tuser         (),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (),
    .cfg_rdata         (),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_domain       (scan_domain),
    .scan_in           (scan_in),
    .scan_out          (),
    .core_clk          (core_clk),
    .tx_clk            (tx_clk),
    .core_rst_n        (core_rst_n),
    .fifo_cleared      (fifo_cleared)
  );

  // first core reset, counted in edges of each clock
  logic       core_edge_q = 1'b0;
  logic [1:0] tx_edges_q = 2'd0;
  logic [1:0] last_core_edges_q = 2'd0;
  logic       flushed;

  always_ff @(posedge core_clk) begin
    core_edge_q <= 1'b1;
    if (tx_edges_q == 2'd3 && last_core_edges_q != 2'd2) begin
      last_core_edges_q <= last_core_edges_q + 2'd1;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (core_edge_q && tx_edges_q != 2'd3) begin
      tx_edges_q <= tx_edges_q + 2'd1;
    end
  end

  assign flushed = last_core_edges_q == 2'd2;

  always_comb begin
    if (!flushed) begin
      assume (!core_rst_n);
    end else begin
      assert (fifo_cleared == 4'b0000 || fifo_cleared == 4'b1111);
    end
  end

endmodule

`timescale 1ns/1ps

// Release 1.3's cell bank beside release 1.6's pair of halves, in lockstep
module bank_pair_tb;

  localparam int WORDS = 256;
  localparam int PHASE_CYCLES = 64;

  logic         clk = 1'b0;
  logic         enable = 1'b0;
  logic         write = 1'b0;
  logic [7:0]   address = '0;
  logic [255:0] write_data = '0;
  logic [255:0] read_data_1_3;
  logic [255:0] read_data_1_6;

  dqb_sram_cell_1_3 u_bank_1_3 (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data_1_3)
  );

  dqb_sram_cell_1_6 u_bank_1_6 (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data_1_6)
  );

  always #0.5 clk = !clk;

  // Run length and read floor
  int accesses = 200000;
  int min_reads = 50000;
  int seed = 1;

  int cycles = 0;
  int reads = 0;
  int writes = 0;
  int hot_reads = 0;
  int mismatches = 0;
  logic read_pending = 1'b0;

  // Phases on a few addresses
  logic       hot = 1'b0;
  int         pool_size = 1;
  logic [7:0] pool [4];

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int part = 0; part < 8; part++) word[part * 32 +: 32] = $urandom;
    return word;
  endfunction

  task automatic compare(input string what);
    if (read_data_1_6 !== read_data_1_3) begin
      mismatches++;
      if (mismatches <= 10)
        $error("read data differs %s at cycle %0d: 1.3 %h, 1.6 %h", what, cycles, read_data_1_3, read_data_1_6);
    end
  endtask

  task automatic next_access();
    if (cycles % PHASE_CYCLES == 0) begin
      hot = ($urandom % 2) == 0;
      pool_size = 1 + $urandom % 4;
      foreach (pool[slot]) pool[slot] = $urandom;
    end
    enable = ($urandom % 8) != 0;
    write = ($urandom % 5) < 2;
    address = hot ? pool[$urandom % pool_size] : 8'($urandom);
    write_data = random_word();
  endtask

  initial begin
    void'($value$plusargs("accesses=%d", accesses));
    void'($value$plusargs("min_reads=%d", min_reads));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Every word is written once first, so that no read returns X.
    @(negedge clk);
    for (int word = 0; word < WORDS; word++) begin
      enable = 1'b1;
      write = 1'b1;
      address = 8'(word);
      write_data = random_word();
      @(negedge clk);
    end

    // Random accesses
    repeat (accesses) begin
      next_access();
      read_pending = enable && !write;
      @(negedge clk);
      cycles++;
      if (read_pending) begin
        if ($isunknown(read_data_1_3)) begin
          mismatches++;
          $error("release 1.3's bank returned X at cycle %0d", cycles);
        end
        reads++;
        if (hot) hot_reads++;
        compare("after a read");
      end else begin
        if (enable) writes++;
        compare("while held");
      end
    end

    $display("bank pair: %0d cycles, %0d reads compared (%0d in hot phases), %0d writes, %0d mismatches",
             cycles, reads, hot_reads, writes, mismatches);
    if (reads < min_reads)
      $error("only %0d reads compared, fewer than %0d", reads, min_reads);
    if (mismatches == 0 && reads >= min_reads) $display("BANK PAIR PASS");
    else $display("BANK PAIR FAIL");
    $finish;
  end

endmodule

// The queue table macro with its write clock inverted against the real one, both with
// every pin driven from rising-edge flops. The clock is a free input of the solver, so
// it can stop or run with any duty cycle, and each solver step is one time slot.
module macro_wclk_miter (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [6:0]  read_address
);

  // One entry, picked by the solver and fixed for the run, is compared. The entries
  // never interact, so the proof covers every entry and every read.
  (* anyconst *) logic [6:0] watched_address;

  // pin flops
  logic        write_enable_q;
  logic [6:0]  write_address_q;
  logic [63:0] write_data_q;
  logic [63:0] write_mask_q;
  logic        read_enable_q;
  logic [6:0]  read_address_q;

  always_ff @(posedge clk) begin
    read_enable_q  <= read_enable;
    read_address_q <= read_address;
  end

`ifdef BAD_PINS
  // the write pins change at the falling edge, where the inverted copy samples them
  always_ff @(negedge clk) begin
`else
  always_ff @(posedge clk) begin
`endif
    write_enable_q  <= write_enable;
    write_address_q <= write_address;
    write_data_q    <= write_data;
    write_mask_q    <= write_mask;
  end

  logic [63:0] normal_read_data;
  logic [63:0] inverted_read_data;
  logic [63:0] normal_watched_word;
  logic [63:0] inverted_watched_word;

  macro_wclk_pair u_pair (
    .clk                   (clk),
    .write_enable          (write_enable_q),
    .write_address         (write_address_q),
    .write_data            (write_data_q),
    .write_mask            (write_mask_q),
    .read_enable           (read_enable_q),
    .read_address          (read_address_q),
    .watched_address       (watched_address),
    .normal_read_data      (normal_read_data),
    .inverted_read_data    (inverted_read_data),
    .normal_watched_word   (normal_watched_word),
    .inverted_watched_word (inverted_watched_word)
  );

  // last read of the watched entry
  // The old word is sampled at the read edge, before the normal copy stores the write
  // in flight, and the new word is that word merged with the write.
  logic        read_watched_q;
  logic        read_collided_q;
  logic [63:0] read_old_word_q;
  logic [63:0] read_new_word_q;

  always_ff @(posedge clk) begin
    if (read_enable_q) begin
      read_watched_q  <= read_address_q == watched_address;
      read_collided_q <= write_enable_q && (read_address_q == write_address_q);
      read_old_word_q <= normal_watched_word;
      read_new_word_q <= (normal_watched_word & ~write_mask_q) | (write_data_q & write_mask_q);
    end
  end

  // The run starts while the clock is high, just after a rising edge, with both
  // copies equal. Starting low would let the normal copy write a word, left in the
  // flops at power-up, that the inverted copy never saw fall.
  initial begin
    assume (clk);
    assume (normal_watched_word == inverted_watched_word);
    assume (!read_watched_q);
  end

  // While the clock is low the inverted copy already holds the write in flight, which
  // the normal copy stores at the next rising edge. While it is high both copies hold
  // the same word.
  always_comb begin
    if (!clk && write_enable_q && (write_address_q == watched_address)) begin
      assert (inverted_watched_word == ((normal_watched_word & ~write_mask_q)
                                      | (write_data_q & write_mask_q)));
    end else begin
      assert (inverted_watched_word == normal_watched_word);
    end
  end

  // A read at the edge where the write in flight lands on the same entry returns the
  // old word from the normal copy and the new word from the inverted one. Every
  // other read returns the same word from both.
  always_comb begin
    if (read_watched_q) begin
      assert (normal_read_data == read_old_word_q);
`ifdef BAD_EXCEPTION
      assert (inverted_read_data == read_old_word_q);
`else
      if (read_collided_q) begin
        assert (inverted_read_data == read_new_word_q);
      end else begin
        assert (inverted_read_data == read_old_word_q);
      end
`endif
    end
  end

endmodule

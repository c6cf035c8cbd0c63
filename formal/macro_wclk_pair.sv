// Two queue table macros, one written at the rising and one at the falling clock edge.
// The watched entry of each copy is read through a hierarchical reference, so this file
// goes through the SystemVerilog front end that resolves them (read_slang).
module macro_wclk_pair (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [63:0]  write_data,
  input  logic [63:0]  write_mask,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  input  logic [6:0]   watched_address,
  output logic [63:0]  normal_read_data,
  output logic [63:0]  inverted_read_data,
  output logic [63:0]  normal_watched_word,
  output logic [63:0]  inverted_watched_word
);

  fakeregfile_128x64 u_normal (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (normal_read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  fakeregfile_128x64 u_inverted (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (inverted_read_data),
    .wclk      (~clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  assign normal_watched_word   = u_normal.memory[watched_address];
  assign inverted_watched_word = u_inverted.memory[watched_address];

endmodule

// Release 1.2 in metal: the logic that the XOFF_FORCE change adds to the
// release 1.1 netlist, built from spare cells. The release 1.1 next states
// of in_xoff_q[3:0] and read_data_q[3:0] come in as they are, and the
// registers' flops (QN only) give their values inverted.
module xoff_force_eco (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       access_q_n,
  input  logic       access_write_q_n,
  input  logic [9:0] access_address_q_n,
  input  logic [3:0] access_data_q_n,
  input  logic [3:0] in_xoff_next,
  input  logic [3:0] read_data_next,
  output logic [3:0] in_xoff_d,
  output logic [3:0] read_data_d
);

  logic [9:0] address;
  logic       write_force;
  logic       read_id;
  logic       read_force;
  logic [3:0] xoff_force_q;

  assign address     = ~access_address_q_n;
  assign write_force = !access_q_n && !access_write_q_n && address == 10'h014;
  assign read_id     = core_rst_n && !access_q_n && access_write_q_n && address == 10'h000;
  assign read_force  = core_rst_n && !access_q_n && access_write_q_n && address == 10'h014;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      xoff_force_q <= 4'd0;
    end else if (write_force) begin
      xoff_force_q <= ~access_data_q_n;
    end
  end

  // FORCE enters the next state of the pin's register
  assign in_xoff_d = in_xoff_next | (xoff_force_q & {4{core_rst_n}});

  // XOFF_FORCE reads back in [3:0], and the ID's minor version goes from
  // 0x01 to 0x02
  assign read_data_d[0]   = (read_data_next[0] & !read_id) | (read_force & xoff_force_q[0]);
  assign read_data_d[1]   = read_data_next[1] | read_id | (read_force & xoff_force_q[1]);
  assign read_data_d[3:2] = read_data_next[3:2] | ({2{read_force}} & xoff_force_q[3:2]);

endmodule

// Seed list memory of 256 words, written on port 0 and read on port 1.
module sram_seed (
  input  logic        clk,
  input  logic        rst_n,              // for the check only
  input  logic        write_select_n,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_select_n,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0  (clk),
    .csb0  (write_select_n),
    .web0  (1'b0),
    .wmask0(4'hf),
    .addr0 (write_address),
    .din0  (write_data),
    .dout0 (),
    .clk1  (clk),
    .csb1  (read_select_n),
    .addr1 (read_address),
    .dout1 (read_data)
  );

  // PORT CONFLICT
  // Judged at the falling edge, on the state that the last rising edge left, so that the
  // unknown state before the first reset never reaches a check.
  always @(negedge clk)
    if (rst_n && !write_select_n && !read_select_n)
      assert (write_address != read_address);

endmodule

// Behavioural model of the 256x32 dual-port SRAM macro for the project's simulations.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output reg [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output reg [31:0] dout1
);

  reg [31:0] mem [0:255];

  reg        csb0_reg;
  reg        web0_reg;
  reg [3:0]  wmask0_reg;
  reg [7:0]  addr0_reg;
  reg [31:0] din0_reg;
  reg        csb1_reg;
  reg [7:0]  addr1_reg;

  // Deselected until the first clock edge registers the controller's outputs.
  initial begin
    csb0_reg = 1'b1;
    csb1_reg = 1'b1;
  end

  // PORT 0 INPUTS
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
  end

  // PORT 1 INPUTS
  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
  end

  // Read data is unknown from shortly after the sampling edge until it settles
  // 3 ns after the falling edge, so a capture on the wrong edge shows up in a
  // four-state simulation.
  always @(posedge clk0)
    if (!csb0 && web0)
      dout0 <= #1ns 32'bx;

  always @(posedge clk1)
    if (!csb1)
      dout1 <= #1ns 32'bx;

  // WRITE
  always @(negedge clk0)
    if (!csb0_reg && !web0_reg) begin
      if (wmask0_reg[0])
        mem[addr0_reg][7:0] <= din0_reg[7:0];
      if (wmask0_reg[1])
        mem[addr0_reg][15:8] <= din0_reg[15:8];
      if (wmask0_reg[2])
        mem[addr0_reg][23:16] <= din0_reg[23:16];
      if (wmask0_reg[3])
        mem[addr0_reg][31:24] <= din0_reg[31:24];
    end

  // READ
  always @(negedge clk0)
    if (!csb0_reg && web0_reg)
      dout0 <= #3ns mem[addr0_reg];

  // A read of the word that port 0 writes in the same cycle is undefined in the
  // macro, so it returns unknown data here.
  always @(negedge clk1)
    if (!csb1_reg)
      dout1 <= #3ns (!csb0_reg && !web0_reg && addr0_reg == addr1_reg) ? 32'bx : mem[addr1_reg];

endmodule

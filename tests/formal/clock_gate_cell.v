// Ungated stand-in for the kit's clock gate cell in the proofs.
module sky130_fd_sc_hd__sdlclkp_4 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  // Registers behind a gate then load in every cycle. Use it only where the checked
  // signals run on the ungated clock and nothing behind the gate reaches them.
  assign GCLK = CLK;

endmodule

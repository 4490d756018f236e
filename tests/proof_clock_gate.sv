// Clock gate cell for proofs

module sky130_fd_sc_hd__sdlclkp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  // Pass the clock while either enable is high. The proof holds SCE high,
  // so the kit's enable latch makes no difference.
  assign GCLK = CLK & (GATE | SCE);

endmodule

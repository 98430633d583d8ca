// Clock gate for the proofs that cut every flop, where only its enable is compared.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  assign GCLK = CLK & (ENA | SE);

endmodule

module cfr_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic se,
  output logic gclk
);

  ICGx1_ASAP7_75t_R gate (
    .CLK (clk),
    .ENA (en),
    .SE  (se),
    .GCLK(gclk)
  );

endmodule

// Clock gate wrapper around the kit's integrated clock-gating cell
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .ENA  (enable),
    .SE   (test_mode),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule

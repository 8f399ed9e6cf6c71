// Clock gate around the kit's integrated clock gating cell
module fsb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  // Held open during reset, so that the synchronous reset reaches the flops behind it.
  logic open;

  assign open = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(open),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule

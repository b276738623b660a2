// Integrated clock gate held open while its domain is in reset.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gclk
);

  // Reset opens the gate so that synchronous resets behind it see clock edges
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule

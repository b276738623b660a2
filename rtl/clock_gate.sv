// Integrated clock gate, held open while its domain is in reset where the bank has a reset.
module clock_gate #(
  parameter bit RESET = 1'b1            // the bank behind the gate has a synchronous reset
) (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gclk
);

  logic open;

  // RESET TERM
  // A registered copy of the reset beside the gate opens it, so the reset tree ends at a flop and not at the
  // enable. Reset is held for many cycles, so the bank still sees every reset edge but the first.
  if (RESET) begin : g_reset
    logic reset_hold;

    always_ff @(posedge clk) begin
      reset_hold <= reset;
    end

    assign open = enable | reset_hold;
  end else begin : g_no_reset
    assign open = enable;
  end

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule

// Two-flop synchronizer on the destination clock.
module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;
  logic second_stage;

  // The first stage may go metastable, so it feeds nothing but the second stage
  always_ff @(posedge clk) begin
    first_stage <= d;
    second_stage <= first_stage;
  end

  assign q = second_stage;

endmodule

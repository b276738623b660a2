// Reset synchronizer giving an active-high synchronous reset.
module reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_n,
  output logic reset
);

  logic reset_n_synced;

  sync_cell u_sync (
    .clk (clk),
    .d   (reset_n),
    .q   (reset_n_synced)
  );

  // Test mode hands the reset to the pin so that scan capture controls it directly
  assign reset = test_mode ? ~reset_n : ~reset_n_synced;

endmodule

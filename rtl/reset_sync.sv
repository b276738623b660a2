// Reset synchronizer giving an active-high synchronous reset.
module reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_n,
  output logic reset
);

  logic reset_n_synced;
  logic test_mode_n;

  sync_cell u_sync (
    .clk (clk),
    .d   (reset_n),
    .q   (reset_n_synced)
  );

  // Test mode hands the reset to the pin so that scan capture controls it directly:
  // reset = test_mode ? ~reset_n : ~reset_n_synced. The selection is built from kit cells, as the clock gate
  // holds its cell, so that synthesis keeps it as drawn. With test_mode low, the pin's pair of the AOI22 is
  // blocked, and case analysis leaves only the synchronized reset to reach the output.
  INVx1_ASAP7_75t_R u_bypass_select (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AOI22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (reset_n),
    .B1 (test_mode_n),
    .B2 (reset_n_synced),
    .Y  (reset)
  );

endmodule

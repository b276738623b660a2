// Ring node, reset synchronizers and the two clock crossings.
module ring_interface (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic [1:0]  node_id,
  output logic        clk_reset,
  output logic        cfg_load,
  output logic        cfg_ready,
  output logic        cfg_enable,
  output logic        cfg_adapt,
  output logic [7:0]  cfg_delay,
  output logic [23:0] cfg_nco2_step,
  output logic [23:0] cfg_nco3_step,
  output logic [8:0]  cfg_block_len,
  output logic [15:0] cfg_forget,
  input  logic [31:0] status_word
);

  // RESET SYNCHRONIZERS
  logic compute_reset;       // rst_n in the compute domain
  logic ring_reset;          // ring_rst_n in the ring domain
  logic compute_ring_reset;  // ring_rst_n in the compute domain
  logic ring_compute_reset;  // rst_n in the ring domain

  reset_sync u_compute_reset_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .reset_n   (rst_n),
    .reset     (compute_reset)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .test_mode (test_mode),
    .reset_n   (ring_rst_n),
    .reset     (ring_reset)
  );

  reset_sync u_compute_ring_reset_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .reset_n   (ring_rst_n),
    .reset     (compute_ring_reset)
  );

  reset_sync u_ring_compute_reset_sync (
    .clk       (ring_clk),
    .test_mode (test_mode),
    .reset_n   (rst_n),
    .reset     (ring_compute_reset)
  );

  assign clk_reset = compute_reset;

  // RING NODE
  logic        commit;
  logic [1:0]  control;
  logic [7:0]  delay;
  logic [23:0] nco2_step;
  logic [23:0] nco3_step;
  logic [8:0]  block_len;
  logic [15:0] forget;
  logic [31:0] status;

  ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .node_id        (node_id),
    .status         (status),
    .control        (control),
    .delay          (delay),
    .nco2_step      (nco2_step),
    .nco3_step      (nco3_step),
    .block_len      (block_len),
    .forget         (forget),
    .commit         (commit)
  );

  // CROSSINGS
  config_crossing u_config (
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .ring_compute_reset (ring_compute_reset),
    .commit             (commit),
    .control            (control),
    .delay              (delay),
    .nco2_step          (nco2_step),
    .nco3_step          (nco3_step),
    .block_len          (block_len),
    .forget             (forget),
    .clk                (clk),
    .compute_reset      (compute_reset),
    .compute_ring_reset (compute_ring_reset),
    .scan_en            (scan_en),
    .cfg_load           (cfg_load),
    .cfg_ready          (cfg_ready),
    .cfg_enable         (cfg_enable),
    .cfg_adapt          (cfg_adapt),
    .cfg_delay          (cfg_delay),
    .cfg_nco2_step      (cfg_nco2_step),
    .cfg_nco3_step      (cfg_nco3_step),
    .cfg_block_len      (cfg_block_len),
    .cfg_forget         (cfg_forget)
  );

  status_crossing u_status (
    .clk                (clk),
    .compute_reset      (compute_reset),
    .compute_ring_reset (compute_ring_reset),
    .status_word        (status_word),
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .ring_compute_reset (ring_compute_reset),
    .status             (status)
  );

endmodule

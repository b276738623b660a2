// Uplink-harmonic self-interference canceller.
module canceller #(
  parameter int M = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tx_valid,
  input  logic [31:0] tx_data,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic [1:0]  node_id,
  input  logic        dl_valid,
  input  logic [31:0] dl_data,
  output logic        clean_valid,
  output logic [31:0] clean_data,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // CONFIGURATION AND RESET
  logic         reset;
  logic         cfg_load;
  logic         cfg_ready;
  logic         cfg_enable;
  logic         cfg_adapt;
  logic [7:0]   cfg_delay;
  logic [23:0]  cfg_nco2_step;
  logic [23:0]  cfg_nco3_step;
  logic [8:0]   cfg_block_len;
  logic [15:0]  cfg_forget;
  logic [31:0]  status_word;

  // SAMPLE CONTROL
  logic         strobe;
  logic         accept;
  logic         estimate_due;
  logic         estimate_enable;
  logic [3:0]   sample_tag;
  logic         work_start;
  logic [3:0]   work_tag;
  logic         work_filled;
  logic         restart;

  // DATAPATH
  logic         swap_next;
  logic         capture_next;
  logic         sample_valid;
  logic [31:0]  sample;
  logic [5:0]   sample_info;
  logic         nco2_start;
  logic         nco3_start;
  logic [15:0]  cosine2;
  logic [15:0]  sine2;
  logic [15:0]  cosine3;
  logic [15:0]  sine3;
  logic         terms_valid;
  logic [191:0] terms;
  logic [5:0]   terms_info;
  logic         estimate_valid;
  logic [31:0]  estimate;
  logic [3:0]   estimate_tag;
  logic         received_valid;
  logic [31:0]  received_data;

  // SOLVER INTERFACE
  logic         block_start;
  logic [8:0]   block_len;
  logic [15:0]  forget;
  logic         block_ready;
  logic         block_done;
  logic         capture_busy;
  logic         solver_busy;
  logic         low_diagonal;
  logic         cap_rd_en;
  logic [7:0]   cap_rd_addr;
  logic [255:0] cap_rd_data;
  logic         coef_we;
  logic [4:0]   coef_index;
  logic [35:0]  coef_data;
  logic         swap_request;
  logic         swap_done;

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

  ring_interface u_ring (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .node_id        (node_id),
    .clk_reset      (reset),
    .cfg_load       (cfg_load),
    .cfg_ready      (cfg_ready),
    .cfg_enable     (cfg_enable),
    .cfg_adapt      (cfg_adapt),
    .cfg_delay      (cfg_delay),
    .cfg_nco2_step  (cfg_nco2_step),
    .cfg_nco3_step  (cfg_nco3_step),
    .cfg_block_len  (cfg_block_len),
    .cfg_forget     (cfg_forget),
    .status_word    (status_word)
  );

  sample_control #(.M(M)) u_sample_control (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .cfg_load        (cfg_load),
    .cfg_ready       (cfg_ready),
    .cfg_enable      (cfg_enable),
    .cfg_delay       (cfg_delay),
    .cfg_nco2_step   (cfg_nco2_step),
    .cfg_nco3_step   (cfg_nco3_step),
    .strobe          (strobe),
    .accept          (accept),
    .estimate_due    (estimate_due),
    .estimate_enable (estimate_enable),
    .sample_tag      (sample_tag),
    .work_start      (work_start),
    .work_tag        (work_tag),
    .work_filled     (work_filled),
    .restart         (restart),
    .capture_busy    (capture_busy),
    .solver_busy     (solver_busy),
    .low_diagonal    (low_diagonal),
    .swap_done       (swap_done),
    .block_done      (block_done),
    .status_word     (status_word)
  );

  // Sample information: swap, capture row, tag
  delay_line u_delay_line (
    .clk          (clk),
    .reset        (reset),
    .restart      (restart),
    .scan_en      (scan_en),
    .ready        (cfg_ready),
    .tx_valid     (tx_valid),
    .tx_data      (tx_data),
    .read_start   (work_start),
    .delay        (cfg_delay),
    .info_in      ({swap_next, capture_next, work_tag}),
    .sample_valid (sample_valid),
    .sample       (sample),
    .info_out     (sample_info)
  );

  nco u_nco2 (
    .clk     (clk),
    .reset   (reset),
    .restart (restart),
    .scan_en (scan_en),
    .start   (nco2_start),
    .step    (cfg_nco2_step),
    .cosine  (cosine2),
    .sine    (sine2)
  );

  nco u_nco3 (
    .clk     (clk),
    .reset   (reset),
    .restart (restart),
    .scan_en (scan_en),
    .start   (nco3_start),
    .step    (cfg_nco3_step),
    .cosine  (cosine3),
    .sine    (sine3)
  );

  basis_generator u_basis_generator (
    .clk         (clk),
    .reset       (reset),
    .restart     (restart),
    .scan_en     (scan_en),
    .start       (sample_valid),
    .sample      (sample),
    .info_in     (sample_info),
    .cosine2     (cosine2),
    .sine2       (sine2),
    .cosine3     (cosine3),
    .sine3       (sine3),
    .nco2_start  (nco2_start),
    .nco3_start  (nco3_start),
    .terms_valid (terms_valid),
    .terms       (terms),
    .info_out    (terms_info)
  );

  filter #(.M(M)) u_filter (
    .clk            (clk),
    .reset          (reset),
    .restart        (restart),
    .scan_en        (scan_en),
    .work_start     (work_start),
    .swap_next      (swap_next),
    .terms_valid    (terms_valid),
    .terms          (terms),
    .terms_swap     (terms_info[5]),
    .terms_tag      (terms_info[3:0]),
    .coef_we        (coef_we),
    .coef_index     (coef_index),
    .coef_data      (coef_data),
    .swap_request   (swap_request),
    .swap_done      (swap_done),
    .estimate_valid (estimate_valid),
    .estimate       (estimate),
    .estimate_tag   (estimate_tag)
  );

  downlink_port u_downlink_port (
    .clk             (clk),
    .reset           (reset),
    .restart         (restart),
    .scan_en         (scan_en),
    .dl_valid        (dl_valid),
    .dl_data         (dl_data),
    .strobe          (strobe),
    .accept          (accept),
    .estimate_due    (estimate_due),
    .estimate_enable (estimate_enable),
    .sample_tag      (sample_tag),
    .estimate_valid  (estimate_valid),
    .estimate        (estimate),
    .estimate_tag    (estimate_tag),
    .clean_valid     (clean_valid),
    .clean_data      (clean_data),
    .received_valid  (received_valid),
    .received_data   (received_data)
  );

  capture u_capture (
    .clk            (clk),
    .reset          (reset),
    .restart        (restart),
    .scan_en        (scan_en),
    .work_start     (work_start),
    .work_filled    (work_filled),
    .adapt          (cfg_adapt),
    .cfg_block_len  (cfg_block_len),
    .cfg_forget     (cfg_forget),
    .capture_next   (capture_next),
    .terms_valid    (terms_valid),
    .terms          (terms),
    .terms_capture  (terms_info[4]),
    .received_valid (received_valid),
    .received_data  (received_data),
    .block_start    (block_start),
    .block_len      (block_len),
    .forget         (forget),
    .block_ready    (block_ready),
    .block_done     (block_done),
    .cap_rd_en      (cap_rd_en),
    .cap_rd_addr    (cap_rd_addr),
    .cap_rd_data    (cap_rd_data),
    .busy           (capture_busy)
  );

  solver #(.M(M)) u_solver (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .restart      (restart),
    .block_start  (block_start),
    .block_len    (block_len),
    .forget       (forget),
    .block_ready  (block_ready),
    .cap_rd_en    (cap_rd_en),
    .cap_rd_addr  (cap_rd_addr),
    .cap_rd_data  (cap_rd_data),
    .coef_we      (coef_we),
    .coef_index   (coef_index),
    .coef_data    (coef_data),
    .swap_request (swap_request),
    .swap_done    (swap_done),
    .block_done   (block_done),
    .busy         (solver_busy),
    .low_diagonal (low_diagonal)
  );

endmodule

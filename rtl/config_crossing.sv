// Toggle handshake that carries the ring registers into the compute clock domain.
module config_crossing (
  input  logic        ring_clk,
  input  logic        ring_reset,          // ring_rst_n in the ring domain
  input  logic        ring_compute_reset,  // rst_n in the ring domain
  input  logic        commit,
  input  logic [1:0]  control,
  input  logic [7:0]  delay,
  input  logic [23:0] nco2_step,
  input  logic [23:0] nco3_step,
  input  logic [8:0]  block_len,
  input  logic [15:0] forget,
  input  logic        clk,
  input  logic        compute_reset,       // rst_n in the compute domain
  input  logic        compute_ring_reset,  // ring_rst_n in the compute domain
  input  logic        scan_en,
  output logic        cfg_load,
  output logic        cfg_ready,
  output logic        cfg_enable,
  output logic        cfg_adapt,
  output logic [7:0]  cfg_delay,
  output logic [23:0] cfg_nco2_step,
  output logic [23:0] cfg_nco3_step,
  output logic [8:0]  cfg_block_len,
  output logic [15:0] cfg_forget
);

  // RING SIDE
  logic        ring_handshake_reset;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_synced;
  logic        pending;
  logic        start;
  logic [1:0]  transfer_control;
  logic [7:0]  transfer_delay;
  logic [23:0] transfer_nco2_step;
  logic [23:0] transfer_nco3_step;
  logic [8:0]  transfer_block_len;
  logic [15:0] transfer_forget;

  assign ring_handshake_reset = ring_reset | ring_compute_reset;

  sync_cell u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  // The end of either reset leaves a transfer pending, so the compute side
  // receives the live registers (the defaults after a ring reset).
  assign start = pending & (request == acknowledge_synced);

  always_ff @(posedge ring_clk) begin
    if (ring_handshake_reset) begin
      pending <= 1'b1;
      request <= 1'b0;
    end else begin
      pending <= (pending & ~start) | commit;
      request <= request ^ start;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (start) begin
      transfer_control <= control;
      transfer_delay <= delay;
      transfer_nco2_step <= nco2_step;
      transfer_nco3_step <= nco3_step;
      transfer_block_len <= block_len;
      transfer_forget <= forget;
    end
  end

  // COMPUTE SIDE HANDSHAKE
  logic compute_handshake_reset;
  logic request_synced;
  logic load;

  assign compute_handshake_reset = compute_reset | compute_ring_reset;

  sync_cell u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  assign load = (request_synced ^ acknowledge) & ~compute_handshake_reset;

  always_ff @(posedge clk) begin
    if (compute_handshake_reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synced;
    end
  end

  always_ff @(posedge clk) begin
    if (compute_reset) begin
      cfg_load <= 1'b0;
      cfg_ready <= 1'b0;
    end else begin
      cfg_load <= load;
      cfg_ready <= cfg_ready | load;
    end
  end

  // CLAMPS
  logic [7:0]  delay_clamped;
  logic [8:0]  block_len_clamped;
  logic [15:0] forget_clamped;

  always_comb begin
    delay_clamped = transfer_delay;
    if (transfer_delay < 8'd5) begin
      delay_clamped = 8'd5;
    end
  end

  always_comb begin
    block_len_clamped = transfer_block_len;
    if (transfer_block_len < 9'd32) begin
      block_len_clamped = 9'd32;
    end
    if (transfer_block_len > 9'd256) begin
      block_len_clamped = 9'd256;
    end
  end

  always_comb begin
    forget_clamped = transfer_forget;
    if (transfer_forget < 16'h8000) begin
      forget_clamped = 16'h8000;
    end
    if (transfer_forget > 16'hFFF0) begin
      forget_clamped = 16'hFFF0;
    end
  end

  // CONFIGURATION COPY
  // The copy keeps its value through a ring reset and takes the defaults under rst_n.
  logic copy_clk;

  clock_gate u_copy_clock_gate (
    .clk         (clk),
    .enable      (load),
    .reset       (compute_reset),
    .test_enable (scan_en),
    .gclk        (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (compute_reset) begin
      cfg_enable <= 1'b0;
      cfg_adapt <= 1'b0;
      cfg_delay <= 8'd5;
      cfg_nco2_step <= 24'd0;
      cfg_nco3_step <= 24'd0;
      cfg_block_len <= 9'd64;
      cfg_forget <= 16'hFF00;
    end else begin
      cfg_enable <= transfer_control[0];
      cfg_adapt <= transfer_control[1];
      cfg_delay <= delay_clamped;
      cfg_nco2_step <= transfer_nco2_step;
      cfg_nco3_step <= transfer_nco3_step;
      cfg_block_len <= block_len_clamped;
      cfg_forget <= forget_clamped;
    end
  end

endmodule

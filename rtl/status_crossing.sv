// Toggle handshake that copies the status word into the ring clock domain.
module status_crossing (
  input  logic        clk,
  input  logic        compute_reset,       // rst_n in the compute domain
  input  logic        compute_ring_reset,  // ring_rst_n in the compute domain
  input  logic [31:0] status_word,
  input  logic        ring_clk,
  input  logic        ring_reset,          // ring_rst_n in the ring domain
  input  logic        ring_compute_reset,  // rst_n in the ring domain
  output logic [31:0] status
);

  // COMPUTE SIDE
  logic        compute_handshake_reset;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_synced;
  logic        snapshot;
  logic [31:0] holding;

  assign compute_handshake_reset = compute_reset | compute_ring_reset;

  sync_cell u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  assign snapshot = (request == acknowledge_synced) & ~compute_handshake_reset;

  always_ff @(posedge clk) begin
    if (compute_handshake_reset) begin
      request <= 1'b0;
    end else begin
      request <= request ^ snapshot;
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot) begin
      holding <= status_word;
    end
  end

  // RING SIDE
  logic ring_handshake_reset;
  logic request_synced;
  logic load;

  assign ring_handshake_reset = ring_reset | ring_compute_reset;

  sync_cell u_request_sync (
    .clk (ring_clk),
    .d   (request),
    .q   (request_synced)
  );

  assign load = (request_synced ^ acknowledge) & ~ring_handshake_reset;

  always_ff @(posedge ring_clk) begin
    if (ring_handshake_reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synced;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_handshake_reset) begin
      status <= 32'd0;
    end else if (load) begin
      status <= holding;
    end
  end

endmodule

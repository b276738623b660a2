// Double-buffered coefficient file: the solver writes the shadow bank, a swap copies it into the active bank.
module coefficient_file #(
  parameter int N = 18
) (
  input  logic            shadow_clk,     // gated on writes
  input  logic            lower_clk,      // lane 0 clock, active entries 0 to N/2-1
  input  logic            upper_clk,      // lane 1 clock, active entries N/2 to N-1
  input  logic            reset,
  input  logic            restart,
  input  logic            scan_en,
  input  logic            write_enable,
  input  logic [4:0]      write_index,
  input  logic [35:0]     write_data,
  input  logic            swap,
  output logic [N*18-1:0] active_lower,   // entries 0 to N/2-1
  output logic [N*18-1:0] active_upper    // entries N/2 to N-1
);

  logic        active_lower_clk;
  logic        active_upper_clk;
  logic        active_enable;

  logic [35:0] shadow [N];

  // SHADOW BANK
  always_ff @(posedge shadow_clk) begin
    for (int i = 0; i < N; i++) begin
      if (reset || restart) begin
        shadow[i] <= '0;
      end else if (write_enable && write_index == 5'(i)) begin
        shadow[i] <= write_data;
      end
    end
  end

  // ACTIVE BANK
  assign active_enable = swap | restart;

  clock_gate u_active_gate_0 (
    .clk         (lower_clk),
    .enable      (active_enable),
    .reset       (reset),
    .test_enable (scan_en),
    .gclk        (active_lower_clk)
  );

  clock_gate u_active_gate_1 (
    .clk         (upper_clk),
    .enable      (active_enable),
    .reset       (reset),
    .test_enable (scan_en),
    .gclk        (active_upper_clk)
  );

  always_ff @(posedge active_lower_clk) begin
    for (int i = 0; i < N / 2; i++) begin
      if (reset || restart) begin
        active_lower[36*i +: 36] <= '0;
      end else if (swap) begin
        active_lower[36*i +: 36] <= shadow[i];
      end
    end
  end

  always_ff @(posedge active_upper_clk) begin
    for (int i = 0; i < N / 2; i++) begin
      if (reset || restart) begin
        active_upper[36*i +: 36] <= '0;
      end else if (swap) begin
        active_upper[36*i +: 36] <= shadow[N/2 + i];
      end
    end
  end

endmodule

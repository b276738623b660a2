// Tap history, two complex MAC lanes over the coefficient file, and the narrowed estimate.
module filter #(
  parameter int M = 3
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         restart,
  input  logic         scan_en,
  input  logic         work_start,
  output logic         swap_next,      // the work starting now takes the new bank
  input  logic         terms_valid,
  input  logic [191:0] terms,
  input  logic         terms_swap,
  input  logic [3:0]   terms_tag,
  input  logic         coef_we,
  input  logic [4:0]   coef_index,
  input  logic [35:0]  coef_data,
  input  logic         swap_request,
  output logic         swap_done,
  output logic         estimate_valid,
  output logic [31:0]  estimate,
  output logic [3:0]   estimate_tag
);

  localparam int N = 6 * M;
  localparam int HALF = N / 2;

  logic               lower_clk;
  logic               upper_clk;
  logic               shadow_clk;
  logic               history_lower_clk;
  logic               history_upper_clk;
  logic               sum_low_clk;
  logic               sum_high_clk;
  logic               estimate_clk;
  logic               lane_enable;
  logic               shadow_enable;

  logic               swap_pending;
  logic               running;
  logic [4:0]         count;
  logic [7:0]         tail;
  logic [3:0]         tag_lanes;
  logic [3:0]         tag_sum;

  logic [N*16-1:0]    history_lower;
  logic [N*16-1:0]    history_upper;
  logic [N*18-1:0]    active_lower;
  logic [N*18-1:0]    active_upper;
  logic [39:0]        lower_real;
  logic [39:0]        lower_imag;
  logic [39:0]        upper_real;
  logic [39:0]        upper_imag;

  logic               sum_carry_real;
  logic               sum_carry_imag;
  logic [39:15]       sum_real;
  logic [39:15]       sum_imag;

  // NARROWING
  function automatic logic [15:0] narrow(input logic [24:0] shifted);
    if (shifted[24:15] == '0 || shifted[24:15] == '1) begin
      return shifted[15:0];
    end
    return shifted[24] ? 16'h8000 : 16'h7fff;
  endfunction

  // SWAP
  // A swap requested before a work start applies to that sample and all later ones, so the
  // copy waits until that sample reaches the lanes.
  always_ff @(posedge clk) begin
    if (reset || restart) begin
      swap_pending <= 1'b0;
      swap_done <= 1'b0;
    end else begin
      swap_done <= terms_valid & terms_swap;
      if (swap_request) begin
        swap_pending <= 1'b1;
      end else if (work_start) begin
        swap_pending <= 1'b0;
      end
    end
  end

  assign swap_next = swap_pending;

  // SEQUENCE
  // count runs while the lanes select their operands. The tail follows the last product through
  // the accumulators and the lane sum, overlapping the next sample at M = 5.
  always_ff @(posedge clk) begin
    if (reset || restart) begin
      running <= 1'b0;
      count <= '0;
      tail <= '0;
    end else begin
      tail <= {tail[6:0], running && count == 5'(HALF)};
      if (terms_valid) begin
        running <= 1'b1;
        count <= 5'd1;
      end else if (running) begin
        running <= count != 5'(HALF);
        count <= count + 5'd1;
      end
    end
  end

  assign estimate_valid = tail[7];

  // CLOCK GATES
  assign lane_enable = terms_valid | running | (|tail) | restart;
  assign shadow_enable = coef_we | restart;

  clock_gate u_lane_gate_0 (
    .clk         (clk),
    .enable      (lane_enable),
    .reset       (reset),
    .test_enable (scan_en),
    .gclk        (lower_clk)
  );

  clock_gate u_lane_gate_1 (
    .clk         (clk),
    .enable      (lane_enable),
    .reset       (reset),
    .test_enable (scan_en),
    .gclk        (upper_clk)
  );

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_enable),
    .reset       (reset),
    .test_enable (scan_en),
    .gclk        (shadow_clk)
  );

  // The banks behind these gates load on every edge of their gate, which opens exactly on the bank's load
  clock_gate #(.RESET(1'b0)) u_history_gate_0 (
    .clk         (lower_clk),
    .enable      (terms_valid),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (history_lower_clk)
  );

  clock_gate #(.RESET(1'b0)) u_history_gate_1 (
    .clk         (upper_clk),
    .enable      (terms_valid),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (history_upper_clk)
  );

  clock_gate #(.RESET(1'b0)) u_sum_low_gate (
    .clk         (lower_clk),
    .enable      (tail[4]),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (sum_low_clk)
  );

  clock_gate #(.RESET(1'b0)) u_sum_high_gate (
    .clk         (lower_clk),
    .enable      (tail[5]),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (sum_high_clk)
  );

  clock_gate #(.RESET(1'b0)) u_estimate_gate (
    .clk         (lower_clk),
    .enable      (tail[6]),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (estimate_clk)
  );

  // TAP HISTORY
  // Element 6k+t holds term t of the sample k strobes back
  for (genvar i = 0; i < N; i++) begin : g_history
    logic [31:0] incoming;
    if (i < 6) begin : g_newest
      assign incoming = terms[32*i +: 32];
    end else if (i - 6 < HALF) begin : g_older_lower
      assign incoming = history_lower[32*(i-6) +: 32];
    end else begin : g_older_upper
      assign incoming = history_upper[32*(i-6-HALF) +: 32];
    end
    if (i < HALF) begin : g_lower
      always_ff @(posedge history_lower_clk) begin
        history_lower[32*i +: 32] <= incoming;
      end
    end else begin : g_upper
      always_ff @(posedge history_upper_clk) begin
        history_upper[32*(i-HALF) +: 32] <= incoming;
      end
    end
  end

  // COEFFICIENTS
  coefficient_file #(.N(N)) u_coefficient_file (
    .shadow_clk   (shadow_clk),
    .lower_clk    (lower_clk),
    .upper_clk    (upper_clk),
    .reset        (reset),
    .restart      (restart),
    .scan_en      (scan_en),
    .write_enable (coef_we),
    .write_index  (coef_index),
    .write_data   (coef_data),
    .swap         (terms_valid & terms_swap),
    .active_lower (active_lower),
    .active_upper (active_upper)
  );

  // LANES
  mac_lane #(.TERMS(HALF), .ROUND(1'b1)) u_lane_0 (
    .clk              (lower_clk),
    .reset            (reset),
    .restart          (restart),
    .scan_en          (scan_en),
    .start            (terms_valid),
    .taps             (history_lower),
    .coefficients     (active_lower),
    .accumulator_real (lower_real),
    .accumulator_imag (lower_imag)
  );

  mac_lane #(.TERMS(HALF), .ROUND(1'b0)) u_lane_1 (
    .clk              (upper_clk),
    .reset            (reset),
    .restart          (restart),
    .scan_en          (scan_en),
    .start            (terms_valid),
    .taps             (history_upper),
    .coefficients     (active_upper),
    .accumulator_real (upper_real),
    .accumulator_imag (upper_imag)
  );

  // LANE SUM
  // Split at bit 20 like the accumulators, low half first
  always_ff @(posedge sum_low_clk) begin
    {sum_carry_real, sum_real[19:15]} <= 6'(({1'b0, lower_real[19:0]} + {1'b0, upper_real[19:0]}) >> 15);
    {sum_carry_imag, sum_imag[19:15]} <= 6'(({1'b0, lower_imag[19:0]} + {1'b0, upper_imag[19:0]}) >> 15);
  end

  always_ff @(posedge sum_high_clk) begin
    sum_real[39:20] <= lower_real[39:20] + upper_real[39:20] + 20'(sum_carry_real);
    sum_imag[39:20] <= lower_imag[39:20] + upper_imag[39:20] + 20'(sum_carry_imag);
  end

  always_ff @(posedge estimate_clk) begin
    estimate <= {narrow(sum_real[39:15]), narrow(sum_imag[39:15])};
    estimate_tag <= tag_sum;
  end

  // SAMPLE TAG
  // The lane tag loads with the newest taps, on their gate
  always_ff @(posedge history_lower_clk) begin
    tag_lanes <= terms_tag;
  end

  always_ff @(posedge lower_clk) begin
    if (running && count == 5'(HALF)) begin
      tag_sum <= tag_lanes;
    end
  end

endmodule

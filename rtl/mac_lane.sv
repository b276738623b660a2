// One complex multiply-accumulate lane over its half of the regressor and coefficient file.
module mac_lane #(
  parameter int TERMS = 9,
  parameter bit ROUND = 1'b0        // add 2^14 on the first product
) (
  input  logic                  clk,            // lane clock, gated
  input  logic                  reset,
  input  logic                  restart,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic [TERMS*32-1:0]   taps,           // {I[15:0], Q[15:0]} each
  input  logic [TERMS*36-1:0]   coefficients,   // {I[17:0], Q[17:0]} each
  output logic [39:0]           accumulator_real,
  output logic [39:0]           accumulator_imag
);

  logic               operand_clk;
  logic               low_clk;
  logic               high_clk;

  logic [TERMS-1:0]   select;
  logic               selecting;
  logic [31:0]        tap_selected;
  logic [35:0]        coefficient_selected;
  logic [31:0]        tap;
  logic [35:0]        coefficient;
  logic               round;
  logic [3:0]         valid;
  logic [3:0]         first;
  logic               valid_high;
  logic               first_high;

  logic signed [34:0] product_real;
  logic signed [34:0] product_imag;
  logic [19:0]        product_real_high;
  logic [19:0]        product_imag_high;
  logic               carry_real;
  logic               carry_imag;

  // SELECT
  // One-hot select shifts one position a cycle, so each decode is ready a cycle ahead of its mux
  always_ff @(posedge clk) begin
    if (reset || restart) begin
      select <= '0;
    end else begin
      select <= TERMS'({select, start});
    end
  end

  assign selecting = |select;

  // CLOCK GATES
  // Each bank loads on every edge of its gate, which opens exactly on the bank's load.
  clock_gate #(.RESET(1'b0)) u_operand_gate (
    .clk         (clk),
    .enable      (selecting),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  clock_gate #(.RESET(1'b0)) u_low_gate (
    .clk         (clk),
    .enable      (valid[3]),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (low_clk)
  );

  clock_gate #(.RESET(1'b0)) u_high_gate (
    .clk         (clk),
    .enable      (valid_high),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (high_clk)
  );

  // OPERAND MUX
  always_comb begin
    tap_selected = '0;
    coefficient_selected = '0;
    for (int j = 0; j < TERMS; j++) begin
      tap_selected = tap_selected | (taps[32*j +: 32] & {32{select[j]}});
      coefficient_selected = coefficient_selected | (coefficients[36*j +: 36] & {36{select[j]}});
    end
  end

  // The operands hold between samples, as the product stages and the accumulators take them only under valid
  always_ff @(posedge operand_clk) begin
    tap <= tap_selected;
    coefficient <= coefficient_selected;
    round <= ROUND & select[0];
  end

  // PRODUCTS
  // Real part wr*ur - wi*ui, imaginary part wr*ui + wi*ur
  dot_product #(.WIDTH_A(18)) u_real (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (valid[2:0]),
    .a       (coefficient[35:18]),
    .b       (tap[31:16]),
    .c       (coefficient[17:0]),
    .d       (tap[15:0]),
    .negate  (1'b1),
    .round   (round),
    .result  (product_real)
  );

  dot_product #(.WIDTH_A(18)) u_imag (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (valid[2:0]),
    .a       (coefficient[35:18]),
    .b       (tap[15:0]),
    .c       (coefficient[17:0]),
    .d       (tap[31:16]),
    .negate  (1'b0),
    .round   (round),
    .result  (product_imag)
  );

  // Valid and first flags travel beside the operand register and the three product stages
  always_ff @(posedge clk) begin
    if (reset || restart) begin
      valid <= '0;
      first <= '0;
      valid_high <= 1'b0;
      first_high <= 1'b0;
    end else begin
      valid <= {valid[2:0], selecting};
      first <= {first[2:0], select[0]};
      valid_high <= valid[3];
      first_high <= first[3];
    end
  end

  // ACCUMULATORS
  // Each 40-bit sum is split at bit 20: the low half adds first and hands its carry to the high
  // half one cycle later, so neither add is wider than 21 bits.
  always_ff @(posedge low_clk) begin
    if (first[3]) begin
      {carry_real, accumulator_real[19:0]} <= {1'b0, product_real[19:0]};
      {carry_imag, accumulator_imag[19:0]} <= {1'b0, product_imag[19:0]};
    end else begin
      {carry_real, accumulator_real[19:0]} <= {1'b0, accumulator_real[19:0]} + {1'b0, product_real[19:0]};
      {carry_imag, accumulator_imag[19:0]} <= {1'b0, accumulator_imag[19:0]} + {1'b0, product_imag[19:0]};
    end
    product_real_high <= {{5{product_real[34]}}, product_real[34:20]};
    product_imag_high <= {{5{product_imag[34]}}, product_imag[34:20]};
  end

  always_ff @(posedge high_clk) begin
    if (first_high) begin
      accumulator_real[39:20] <= product_real_high;
      accumulator_imag[39:20] <= product_imag_high;
    end else begin
      accumulator_real[39:20] <= accumulator_real[39:20] + product_real_high + 20'(carry_real);
      accumulator_imag[39:20] <= accumulator_imag[39:20] + product_imag_high + 20'(carry_imag);
    end
  end

endmodule

// Iterative signed division, rounded half up and saturated to 18 bits.
module rounding_divider (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        start,
  input  logic [49:0] numerator,        // signed
  input  logic [23:0] divisor,          // positive
  output logic        done,
  output logic [17:0] quotient
);

  // The quotient of (2n + d) / 2d is taken with an offset of 2^17 so that the iterations stay unsigned.
  // The setup splits that sum so that no adder is wider than the 34-bit upper part.

  logic        setup;
  logic        iterate;
  logic [4:0]  count;
  logic [32:0] numerator_high;
  logic [24:0] low_sum;
  logic [23:0] divisor_held;
  logic [33:0] upper;
  logic [17:0] low_bits;
  logic [24:0] remainder;
  logic [17:0] quotient_bits;
  logic        first;
  logic        negative;
  logic        overflow;
  logic [25:0] shifted;
  logic [25:0] difference;
  logic        fits;
  logic        negative_next;
  logic        overflow_next;
  logic [17:0] quotient_next;
  logic        setup_clk;
  logic        iterate_clk;

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      setup <= 1'b0;
      iterate <= 1'b0;
      count <= '0;
      done <= 1'b0;
      first <= 1'b0;
    end else begin
      done <= 1'b0;
      setup <= start;
      if (setup) begin
        iterate <= 1'b1;
        first <= 1'b1;
        count <= 5'd17;
      end else if (iterate) begin
        first <= 1'b0;
        count <= count - 5'd1;
        if (count == '0) begin
          iterate <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // CLOCK GATES
  clock_gate #(
    .RESET(1'b0)
  ) u_setup_gate (
    .clk(clk),
    .enable(start),
    .reset(1'b0),
    .test_enable(scan_en),
    .gclk(setup_clk)
  );

  clock_gate #(
    .RESET(1'b0)
  ) u_iterate_gate (
    .clk(clk),
    .enable(setup || iterate),
    .reset(1'b0),
    .test_enable(scan_en),
    .gclk(iterate_clk)
  );

  // SETUP
  // The held divisor serves every iteration while the inputs may change, so the bank keeps its load condition
  // rather than rely on the gate alone
  always_ff @(posedge setup_clk) begin
    if (start) begin
      numerator_high <= numerator[49:17];
      low_sum <= {7'd0, numerator[16:0], 1'b0} + {1'b0, divisor};
      divisor_held <= divisor;
    end
  end

  // The iteration gate opens for setup and every step, while upper loads only at setup
  always_ff @(posedge iterate_clk) begin
    if (setup) begin
      upper <= {numerator_high[32], numerator_high} + {27'd0, low_sum[24:18]} + {10'd0, divisor_held};
    end
  end

  // ITERATIONS
  always_comb begin
    if (first) begin
      shifted = {upper[24:0], low_bits[17]};
      negative_next = upper[33];
      overflow_next = ~upper[33] & ((upper[32:25] != '0) | (upper[24:0] >= {divisor_held, 1'b0}));
    end else begin
      shifted = {remainder, low_bits[17]};
      negative_next = negative;
      overflow_next = overflow;
    end
    difference = shifted - {1'b0, divisor_held, 1'b0};
    fits = ~difference[25];
    quotient_next = {quotient_bits[16:0], fits};
  end

  always_ff @(posedge iterate_clk) begin
    if (setup) begin
      low_bits <= low_sum[17:0];
    end else if (iterate) begin
      remainder <= fits ? difference[24:0] : shifted[24:0];
      low_bits <= {low_bits[16:0], 1'b0};
    end
    if (iterate) begin
      quotient_bits <= quotient_next;
      negative <= negative_next;
      overflow <= overflow_next;
      if (count == '0) begin
        if (negative_next) begin
          quotient <= 18'h20000;
        end else if (overflow_next) begin
          quotient <= 18'h1ffff;
        end else begin
          quotient <= {~quotient_next[17], quotient_next[16:0]};
        end
      end
    end
  end

endmodule

// Three-stage sum of two signed products, a*b plus or minus c*d, with Booth-coded b and d.
module dot_product #(
  parameter int WIDTH_A = 16
) (
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic [2:0]                load,     // stage s takes its input
  input  logic signed [WIDTH_A-1:0] a,
  input  logic signed [15:0]        b,
  input  logic signed [WIDTH_A-1:0] c,
  input  logic signed [15:0]        d,
  input  logic                      negate,   // subtract c*d
  input  logic                      round,    // add 2^14
  output logic signed [WIDTH_A+16:0] result
);

  localparam int WIDTH = WIDTH_A + 17;

  logic [WIDTH-1:0] first_level  [12];
  logic [WIDTH-1:0] second_level [8];
  logic [WIDTH-1:0] third_level  [6];
  logic [WIDTH-1:0] fourth_level [4];
  logic [WIDTH-1:0] fifth_level  [3];
  logic [WIDTH-1:0] stage_one    [8];
  logic [WIDTH-1:0] stage_two    [3];
  logic [WIDTH-1:0] rows         [17];

  logic             stage_one_clk;
  logic             stage_two_clk;
  logic             stage_three_clk;

  // CLOCK GATES
  // Each stage loads on every edge of its gate, which opens exactly on the stage's load.
  clock_gate #(.RESET(1'b0)) u_stage_one_gate (
    .clk         (clk),
    .enable      (load[0]),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (stage_one_clk)
  );

  clock_gate #(.RESET(1'b0)) u_stage_two_gate (
    .clk         (clk),
    .enable      (load[1]),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (stage_two_clk)
  );

  clock_gate #(.RESET(1'b0)) u_stage_three_gate (
    .clk         (clk),
    .enable      (load[2]),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (stage_three_clk)
  );

  // CARRY-SAVE ADDERS
  function automatic logic [WIDTH-1:0] sum3(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y,
                                            input logic [WIDTH-1:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [WIDTH-1:0] carry3(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y,
                                              input logic [WIDTH-1:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // BOOTH PARTIAL PRODUCTS
  // Row j is -2*y[2j+1] + y[2j] + y[2j-1] times the multiplicand, shifted by 2j. A negative row is
  // inverted, and its +1 goes into the free low bits of row j+1. The last two +1 bits and the
  // rounding bit share one row.
  function automatic logic [WIDTH-1:0] booth_row(input logic signed [WIDTH_A-1:0] multiplicand,
                                                 input logic [2:0] triple, input logic negative);
    logic [WIDTH-1:0] extended;
    logic [WIDTH-1:0] magnitude;
    logic             one;
    logic             two;
    extended = WIDTH'(multiplicand);
    one = triple[0] ^ triple[1];
    two = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
    magnitude = one ? extended : (two ? extended << 1 : '0);
    return negative ? ~magnitude : magnitude;
  endfunction

  always_comb begin
    logic [16:0] b_extended;
    logic [16:0] d_extended;
    logic [7:0]  b_negative;
    logic [7:0]  d_negative;
    b_extended = {b, 1'b0};
    d_extended = {d, 1'b0};
    for (int j = 0; j < 8; j++) begin
      b_negative[j] = b_extended[2*j+2];
      d_negative[j] = d_extended[2*j+2] ^ negate;
      rows[j] = booth_row(a, b_extended[2*j+2 -: 3], b_negative[j]) << (2 * j);
      rows[8+j] = booth_row(c, d_extended[2*j+2 -: 3], d_negative[j]) << (2 * j);
      if (j > 0) begin
        rows[j][2*j-2] = b_negative[j-1];
        rows[8+j][2*j-2] = d_negative[j-1];
      end
    end
    rows[16] = '0;
    rows[16][14] = b_negative[7] ^ d_negative[7] ^ round;
    rows[16][15] = (b_negative[7] & d_negative[7]) | (b_negative[7] & round) | (d_negative[7] & round);
  end

  // STAGE ONE: SEVENTEEN ROWS TO EIGHT
  always_comb begin
    for (int g = 0; g < 5; g++) begin
      first_level[2*g] = sum3(rows[3*g], rows[3*g+1], rows[3*g+2]);
      first_level[2*g+1] = carry3(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    first_level[10] = rows[15];
    first_level[11] = rows[16];
    for (int g = 0; g < 4; g++) begin
      second_level[2*g] = sum3(first_level[3*g], first_level[3*g+1], first_level[3*g+2]);
      second_level[2*g+1] = carry3(first_level[3*g], first_level[3*g+1], first_level[3*g+2]);
    end
  end

  // The rows load one by one. Written as one assignment of the whole array behind the gated clock, the RTL is
  // read by the sign-off RTL check with extra registers, and the stage's constant bits are left unproved.
  always_ff @(posedge stage_one_clk) begin
    for (int row = 0; row < 8; row++) begin
      stage_one[row] <= second_level[row];
    end
  end

  // STAGE TWO: EIGHT ROWS TO THREE
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      third_level[2*g] = sum3(stage_one[3*g], stage_one[3*g+1], stage_one[3*g+2]);
      third_level[2*g+1] = carry3(stage_one[3*g], stage_one[3*g+1], stage_one[3*g+2]);
    end
    third_level[4] = stage_one[6];
    third_level[5] = stage_one[7];
    for (int g = 0; g < 2; g++) begin
      fourth_level[2*g] = sum3(third_level[3*g], third_level[3*g+1], third_level[3*g+2]);
      fourth_level[2*g+1] = carry3(third_level[3*g], third_level[3*g+1], third_level[3*g+2]);
    end
    fifth_level[0] = sum3(fourth_level[0], fourth_level[1], fourth_level[2]);
    fifth_level[1] = carry3(fourth_level[0], fourth_level[1], fourth_level[2]);
    fifth_level[2] = fourth_level[3];
  end

  always_ff @(posedge stage_two_clk) begin
    for (int row = 0; row < 3; row++) begin
      stage_two[row] <= fifth_level[row];
    end
  end

  // STAGE THREE: LAST ROW AND CARRY-PROPAGATE ADD
  always_ff @(posedge stage_three_clk) begin
    result <= sum3(stage_two[0], stage_two[1], stage_two[2]) + carry3(stage_two[0], stage_two[1], stage_two[2]);
  end

endmodule

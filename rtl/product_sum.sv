// Pipelined sum of signed products from radix-4 Booth partial products and a carry-save tree.
module product_sum #(
  parameter int COUNT = 3,
  parameter int A_WIDTH = 24,
  parameter int B_WIDTH = 18,             // Booth coded, even
  parameter int SUM_WIDTH = 44,
  parameter logic [COUNT-1:0] NEGATE = '0,
  parameter int FIRST_LEVELS = 2,         // compressor levels beside the Booth select
  parameter int STAGES = 4,               // register stages, the last one holds the carry-propagate sum
  parameter bit HOLD = 1'b0               // stages keep their load condition behind the gate
) (
  input  logic [STAGES-1:0]                 stage_clk,    // clock of each register stage, gated on its load
  input  logic [STAGES-1:0]                 stage_load,
  input  logic [COUNT-1:0][A_WIDTH-1:0]     multiplicand,
  input  logic [COUNT-1:0][B_WIDTH-1:0]     multiplier,
  input  logic [SUM_WIDTH-1:0]              addend,
  output logic [SUM_WIDTH-1:0]              sum
);

  localparam int DIGITS = B_WIDTH / 2;
  localparam int ROWS = COUNT * (DIGITS + 1) + 2;

  // TREE SHAPE
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();
  localparam int MIDDLE = (LEVELS - FIRST_LEVELS + STAGES - 3) / (STAGES - 2);

  function automatic bit registered_level(input int level);
    if (level == LEVELS) begin
      return 1'b1;
    end
    if (level == FIRST_LEVELS) begin
      return 1'b1;
    end
    return level > FIRST_LEVELS && (level - FIRST_LEVELS) % MIDDLE == 0;
  endfunction

  function automatic int stage_of(input int level);
    int stage;
    stage = 0;
    for (int lower = 1; lower < level; lower++) begin
      if (registered_level(lower)) begin
        stage++;
      end
    end
    return stage;
  endfunction

  // Sign extension of every partial product is replaced by an inverted sign bit and this constant.
  function automatic logic [SUM_WIDTH-1:0] correction();
    logic [SUM_WIDTH-1:0] value;
    value = '0;
    for (int product = 0; product < COUNT; product++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        if (A_WIDTH + 2 * digit < SUM_WIDTH) begin
          value = value - (SUM_WIDTH'(1) << (A_WIDTH + 2 * digit));
        end
      end
    end
    return value;
  endfunction

  logic [SUM_WIDTH-1:0] partial_rows [ROWS];

  // BOOTH PARTIAL PRODUCTS
  for (genvar product = 0; product < COUNT; product++) begin : g_product
    logic [DIGITS-1:0] negative;
    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic        high;
      logic        middle;
      logic        low;
      logic        one;
      logic        two;
      logic [A_WIDTH:0] selected;
      logic [A_WIDTH:0] partial;
      logic [SUM_WIDTH-1:0] row;

      assign high = multiplier[product][2*digit+1];
      assign middle = multiplier[product][2*digit];
      if (digit == 0) begin : g_first
        assign low = 1'b0;
      end else begin : g_next
        assign low = multiplier[product][2*digit-1];
      end
      assign one = middle ^ low;
      assign two = (high & ~middle & ~low) | (~high & middle & low);
      assign negative[digit] = high ^ NEGATE[product];
      assign selected = ({(A_WIDTH+1){one}} & {multiplicand[product][A_WIDTH-1], multiplicand[product]})
                      | ({(A_WIDTH+1){two}} & {multiplicand[product], 1'b0});
      assign partial = selected ^ {(A_WIDTH+1){negative[digit]}};

      always_comb begin
        row = '0;
        for (int bit_index = 0; bit_index < A_WIDTH; bit_index++) begin
          if (2 * digit + bit_index < SUM_WIDTH) begin
            row[2*digit+bit_index] = partial[bit_index];
          end
        end
        if (2 * digit + A_WIDTH < SUM_WIDTH) begin
          row[2*digit+A_WIDTH] = ~partial[A_WIDTH];
        end
      end

      if (digit == 0) begin : g_row_first
        assign partial_rows[product*(DIGITS+1)+digit] = row;
      end else begin : g_row_next
        assign partial_rows[product*(DIGITS+1)+digit] = row | (SUM_WIDTH'(negative[digit-1]) << (2 * digit - 2));
      end
    end

    // last digit's increment in a row of its own
    assign partial_rows[product*(DIGITS+1)+DIGITS] = SUM_WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2);
  end

  assign partial_rows[ROWS-2] = correction();
  assign partial_rows[ROWS-1] = addend;

  // CARRY-SAVE TREE
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int IN_ROWS = rows_after(level - 1);
    localparam int OUT_ROWS = rows_after(level);
    localparam int GROUPS = IN_ROWS / 3;
    logic [SUM_WIDTH-1:0] rows_in [ROWS];
    logic [SUM_WIDTH-1:0] reduced [ROWS];
    logic [SUM_WIDTH-1:0] rows_out [ROWS];

    if (level == 1) begin : g_first
      assign rows_in = partial_rows;
    end else begin : g_next
      assign rows_in = g_level[level-1].rows_out;
    end

    always_comb begin
      for (int row = 0; row < ROWS; row++) begin
        reduced[row] = '0;
      end
      for (int group = 0; group < GROUPS; group++) begin
        reduced[2*group] = rows_in[3*group] ^ rows_in[3*group+1]
                         ^ rows_in[3*group+2];
        reduced[2*group+1] = ((rows_in[3*group] & rows_in[3*group+1])
                            | (rows_in[3*group] & rows_in[3*group+2])
                            | (rows_in[3*group+1] & rows_in[3*group+2])) << 1;
      end
      for (int row = 3 * GROUPS; row < IN_ROWS; row++) begin
        reduced[row-GROUPS] = rows_in[row];
      end
    end

    if (registered_level(level)) begin : g_register
      localparam int STAGE = stage_of(level);
      logic [SUM_WIDTH-1:0] stage_rows [OUT_ROWS];

      if (HOLD) begin : g_hold
        always_ff @(posedge stage_clk[STAGE]) begin
          if (stage_load[STAGE]) begin
            for (int row = 0; row < OUT_ROWS; row++) begin
              stage_rows[row] <= reduced[row];
            end
          end
        end
      end else begin : g_load
        always_ff @(posedge stage_clk[STAGE]) begin
          for (int row = 0; row < OUT_ROWS; row++) begin
            stage_rows[row] <= reduced[row];
          end
        end
      end

      for (genvar row = 0; row < ROWS; row++) begin : g_row
        if (row < OUT_ROWS) begin : g_used
          assign rows_out[row] = stage_rows[row];
        end else begin : g_unused
          assign rows_out[row] = '0;
        end
      end
    end else begin : g_wire
      assign rows_out = reduced;
    end
  end

  // CARRY-PROPAGATE SUM
  if (HOLD) begin : g_sum_hold
    always_ff @(posedge stage_clk[STAGES-1]) begin
      if (stage_load[STAGES-1]) begin
        sum <= g_level[LEVELS].rows_out[0] + g_level[LEVELS].rows_out[1];
      end
    end
  end else begin : g_sum_load
    always_ff @(posedge stage_clk[STAGES-1]) begin
      sum <= g_level[LEVELS].rows_out[0] + g_level[LEVELS].rows_out[1];
    end
  end

endmodule

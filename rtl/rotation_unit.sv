// Complex Givens rotation of one factor element and one row element a cycle.
module rotation_unit #(
  parameter int TAG_WIDTH = 16
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic                 in_round,
  input  logic [23:0]          in_rr,
  input  logic [23:0]          in_ri,
  input  logic [23:0]          in_ur,
  input  logic [23:0]          in_ui,
  input  logic [17:0]          in_c,
  input  logic [17:0]          in_sr,
  input  logic [17:0]          in_si,
  input  logic [17:0]          in_cb,
  input  logic [17:0]          in_sbr,
  input  logic [17:0]          in_sbi,
  output logic                 sum_valid,       // exact sums of the row trees, one cycle before the outputs
  output logic [TAG_WIDTH-1:0] sum_tag,
  output logic [43:0]          sum_ur,
  output logic [43:0]          sum_ui,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [23:0]          out_rr,
  output logic [23:0]          out_ri,
  output logic [23:0]          out_ur,
  output logic [23:0]          out_ui
);

  localparam int TREE_LATENCY = 4;

  logic                 valid [TREE_LATENCY+1];
  logic [TAG_WIDTH-1:0] tag [TREE_LATENCY+1];
  logic [23:0]          rr;
  logic [23:0]          ri;
  logic [23:0]          ur;
  logic [23:0]          ui;
  logic [17:0]          c;
  logic [17:0]          sr;
  logic [17:0]          si;
  logic [17:0]          cb;
  logic [17:0]          sbr;
  logic [17:0]          sbi;
  logic [43:0]          rounding;
  logic [43:0]          sum_rr;
  logic [43:0]          sum_ri;

  // OPERANDS
  always_ff @(posedge clk) begin
    if (in_valid) begin
      rr <= in_rr;
      ri <= in_ri;
      ur <= in_ur;
      ui <= in_ui;
      c <= in_c;
      sr <= in_sr;
      si <= in_si;
      cb <= in_cb;
      sbr <= in_sbr;
      sbi <= in_sbi;
      rounding <= in_round ? 44'd32768 : 44'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage <= TREE_LATENCY; stage++) begin
        valid[stage] <= 1'b0;
      end
    end else begin
      valid[0] <= in_valid;
      for (int stage = 1; stage <= TREE_LATENCY; stage++) begin
        valid[stage] <= valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag[0] <= in_tag;
    for (int stage = 1; stage <= TREE_LATENCY; stage++) begin
      tag[stage] <= tag[stage-1];
    end
  end

  // PRODUCT TREES
  // Rr' = cb*Rr + sr*ur + si*ui
  product_sum #(
    .COUNT(3),
    .A_WIDTH(24),
    .B_WIDTH(18),
    .SUM_WIDTH(44),
    .NEGATE(3'b000),
    .STAGES(TREE_LATENCY)
  ) u_tree_rr (
    .clk(clk),
    .multiplicand({ui, ur, rr}),
    .multiplier({si, sr, cb}),
    .addend(rounding),
    .sum(sum_rr)
  );

  // Ri' = cb*Ri + sr*ui - si*ur
  product_sum #(
    .COUNT(3),
    .A_WIDTH(24),
    .B_WIDTH(18),
    .SUM_WIDTH(44),
    .NEGATE(3'b100),
    .STAGES(TREE_LATENCY)
  ) u_tree_ri (
    .clk(clk),
    .multiplicand({ur, ui, ri}),
    .multiplier({si, sr, cb}),
    .addend(rounding),
    .sum(sum_ri)
  );

  // ur' = c*ur - sbr*Rr + sbi*Ri
  product_sum #(
    .COUNT(3),
    .A_WIDTH(24),
    .B_WIDTH(18),
    .SUM_WIDTH(44),
    .NEGATE(3'b010),
    .STAGES(TREE_LATENCY)
  ) u_tree_ur (
    .clk(clk),
    .multiplicand({ri, rr, ur}),
    .multiplier({sbi, sbr, c}),
    .addend(rounding),
    .sum(sum_ur)
  );

  // ui' = c*ui - sbr*Ri - sbi*Rr
  product_sum #(
    .COUNT(3),
    .A_WIDTH(24),
    .B_WIDTH(18),
    .SUM_WIDTH(44),
    .NEGATE(3'b110),
    .STAGES(TREE_LATENCY)
  ) u_tree_ui (
    .clk(clk),
    .multiplicand({rr, ri, ui}),
    .multiplier({sbi, sbr, c}),
    .addend(rounding),
    .sum(sum_ui)
  );

  assign sum_valid = valid[TREE_LATENCY];
  assign sum_tag = tag[TREE_LATENCY];

  // SATURATION
  function automatic logic [23:0] saturate(input logic [43:0] value);
    if (value[43:39] == 5'b00000 || value[43:39] == 5'b11111) begin
      return value[39:16];
    end
    return value[43] ? 24'h800000 : 24'h7fffff;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid[TREE_LATENCY];
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= tag[TREE_LATENCY];
    out_rr <= saturate(sum_rr);
    out_ri <= saturate(sum_ri);
    out_ur <= saturate(sum_ur);
    out_ui <= saturate(sum_ui);
  end

endmodule

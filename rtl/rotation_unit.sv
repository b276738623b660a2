// Complex Givens rotation of one factor element and one row element a cycle.
module rotation_unit #(
  parameter int TAG_WIDTH = 16
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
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
  logic                 operand_clk;
  logic [TAG_WIDTH-1:0] operand_tag;
  logic [3:0]           stage_clk;
  logic [3:0]           stage_load;
  logic                 output_clk;

  // CLOCK GATES
  // Every bank loads on each edge of its gate, which opens exactly on the bank's valid bit, and every
  // reader takes it only under the matching valid.
  clock_gate #(
    .RESET(1'b0)
  ) u_operand_gate (
    .clk(clk),
    .enable(in_valid),
    .reset(1'b0),
    .test_enable(scan_en),
    .gclk(operand_clk)
  );

  // one gate for each tree stage, shared by the four trees and the tag
  for (genvar stage = 0; stage < TREE_LATENCY; stage++) begin : g_stage
    logic [TAG_WIDTH-1:0] stage_tag;

    assign stage_load[stage] = valid[stage];

    clock_gate #(
      .RESET(1'b0)
    ) u_stage_gate (
      .clk(clk),
      .enable(valid[stage]),
      .reset(1'b0),
      .test_enable(scan_en),
      .gclk(stage_clk[stage])
    );

    always_ff @(posedge stage_clk[stage]) begin
      stage_tag <= tag[stage];
    end

    assign tag[stage+1] = stage_tag;
  end

  clock_gate #(
    .RESET(1'b0)
  ) u_output_gate (
    .clk(clk),
    .enable(valid[TREE_LATENCY]),
    .reset(1'b0),
    .test_enable(scan_en),
    .gclk(output_clk)
  );

  // OPERANDS
  always_ff @(posedge operand_clk) begin
    operand_tag <= in_tag;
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

  assign tag[0] = operand_tag;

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
    .stage_clk(stage_clk),
    .stage_load(stage_load),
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
    .stage_clk(stage_clk),
    .stage_load(stage_load),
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
    .stage_clk(stage_clk),
    .stage_load(stage_load),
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
    .stage_clk(stage_clk),
    .stage_load(stage_load),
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

  always_ff @(posedge output_clk) begin
    out_tag <= tag[TREE_LATENCY];
    out_rr <= saturate(sum_rr);
    out_ri <= saturate(sum_ri);
    out_ur <= saturate(sum_ur);
    out_ui <= saturate(sum_ui);
  end

endmodule

// Givens angle with the forgetting factor folded in, and the divisions of back-substitution.
module angle_unit (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [15:0] beta,
  input  logic        diag_valid,
  input  logic [23:0] diag,
  output logic        prep_empty,
  input  logic        start_window,     // high in every cycle that can raise start
  input  logic        start,
  input  logic [23:0] start_ur,
  input  logic [23:0] start_ui,
  output logic        root_valid,
  output logic [23:0] root,
  output logic        angle_valid,
  output logic [17:0] c,
  output logic [17:0] sr,
  output logic [17:0] si,
  output logic [17:0] cb,
  output logic [17:0] sbr,
  output logic [17:0] sbi,
  input  logic        divide_start,
  input  logic [49:0] dividend_r,
  input  logic [49:0] dividend_i,
  input  logic [23:0] divisor,
  output logic        quotient_valid,
  output logic [17:0] quotient_r,
  output logic [17:0] quotient_i
);

  localparam int PRODUCT_LATENCY = 4;

  typedef enum logic [2:0] {
    OP_NONE,
    OP_A,
    OP_A2,
    OP_P,
    OP_CB,
    OP_SBR,
    OP_SBI
  } operation_t;

  typedef enum logic [1:0] {
    PREP_EMPTY,
    PREP_LOADED,
    PREP_SQUARE,
    PREP_READY
  } prep_state_t;

  typedef enum logic [3:0] {
    MAIN_IDLE,
    MAIN_POWER,
    MAIN_SQRT,
    MAIN_ROOT,
    MAIN_LAUNCH,
    MAIN_DIVIDE,
    MAIN_SCALE,
    MAIN_WAIT
  } main_state_t;

  prep_state_t prep_state;
  main_state_t main_state;
  logic        prep_busy;
  logic        start_pending;
  logic [23:0] diag_held;
  logic [23:0] a_next;
  logic [45:0] a_square;
  logic [23:0] a_current;
  logic [23:0] ur;
  logic [23:0] ui;
  logic        zero;
  logic        divide_angle;
  logic [2:0]  divide_done;
  logic [17:0] quotient [3];

  // SHARED MULTIPLIER
  logic [1:0][23:0]  multiplicand;
  logic [1:0][23:0]  multiplier;
  logic [49:0]       addend;
  logic [49:0]       product;
  operation_t        issue;
  operation_t        operation [PRODUCT_LATENCY+1];
  logic [1:0]        scale_count;
  logic              main_issue;
  logic              scale_issue;
  logic              prep_issue;
  logic [17:0]       cosine;
  logic [23:0]       power_ur;
  logic [23:0]       power_ui;
  logic [3:0]        stage_clk;
  logic [3:0]        stage_load;

  // CLOCK GATES
  // Each bank keeps its own load condition. The enables cover those conditions from state registers alone,
  // so no gate waits on the issue logic.
  logic operand_enable;
  logic operand_clk;
  logic result_enable;
  logic result_clk;
  logic diag_clk;
  logic start_enable;
  logic start_clk;
  logic root_enable;
  logic root_clk;
  logic quotient_enable;
  logic quotient_clk;

  assign operand_enable = (main_state == MAIN_DIVIDE && divide_done[0]) || main_state == MAIN_SCALE
                        || (main_state == MAIN_IDLE && prep_state == PREP_READY)
                        || (~prep_busy && (prep_state == PREP_LOADED || prep_state == PREP_SQUARE));
  assign result_enable = operation[PRODUCT_LATENCY] != OP_NONE;
  assign start_enable = start_window || start_pending;
  assign root_enable = main_state == MAIN_POWER || main_state == MAIN_SQRT || main_state == MAIN_ROOT;
  assign quotient_enable = main_state == MAIN_DIVIDE && divide_done[0];

  clock_gate #(
    .RESET(1'b0)
  ) u_operand_gate (
    .clk(clk),
    .enable(operand_enable),
    .reset(1'b0),
    .test_enable(scan_en),
    .gclk(operand_clk)
  );

  clock_gate #(
    .RESET(1'b0)
  ) u_result_gate (
    .clk(clk),
    .enable(result_enable),
    .reset(1'b0),
    .test_enable(scan_en),
    .gclk(result_clk)
  );

  clock_gate #(
    .RESET(1'b0)
  ) u_diag_gate (
    .clk(clk),
    .enable(diag_valid),
    .reset(1'b0),
    .test_enable(scan_en),
    .gclk(diag_clk)
  );

  clock_gate #(
    .RESET(1'b0)
  ) u_start_gate (
    .clk(clk),
    .enable(start_enable),
    .reset(1'b0),
    .test_enable(scan_en),
    .gclk(start_clk)
  );

  clock_gate #(
    .RESET(1'b0)
  ) u_root_gate (
    .clk(clk),
    .enable(root_enable),
    .reset(1'b0),
    .test_enable(scan_en),
    .gclk(root_clk)
  );

  clock_gate #(
    .RESET(1'b0)
  ) u_quotient_gate (
    .clk(clk),
    .enable(quotient_enable),
    .reset(1'b0),
    .test_enable(scan_en),
    .gclk(quotient_clk)
  );

  // One gate for each multiplier stage, open while that stage carries an operation. The stages keep their
  // load condition, because without it the proof that a stuck-open stage gate reaches no output needs
  // several cycles and does not settle.
  for (genvar stage = 0; stage < PRODUCT_LATENCY; stage++) begin : g_stage
    assign stage_load[stage] = operation[stage] != OP_NONE;

    clock_gate #(
      .RESET(1'b0)
    ) u_stage_gate (
      .clk(clk),
      .enable(stage_load[stage]),
      .reset(1'b0),
      .test_enable(scan_en),
      .gclk(stage_clk[stage])
    );
  end

  product_sum #(
    .COUNT(2),
    .A_WIDTH(24),
    .B_WIDTH(24),
    .SUM_WIDTH(50),
    .STAGES(PRODUCT_LATENCY),
    .HOLD(1'b1)
  ) u_product (
    .stage_clk(stage_clk),
    .stage_load(stage_load),
    .multiplicand(multiplicand),
    .multiplier(multiplier),
    .addend(addend),
    .sum(product)
  );

  assign main_issue = (main_state == MAIN_IDLE && (start_pending || start) && prep_state == PREP_READY)
                    || scale_issue;
  assign scale_issue = main_state == MAIN_SCALE || (main_state == MAIN_DIVIDE && divide_done[0] && divide_angle);
  assign prep_issue = ~main_issue && ~prep_busy
                    && (prep_state == PREP_LOADED || prep_state == PREP_SQUARE);

  always_comb begin
    issue = OP_NONE;
    if (main_state == MAIN_DIVIDE) begin
      if (scale_issue) begin
        issue = OP_CB;
      end
    end else if (main_state == MAIN_SCALE) begin
      issue = scale_count == 2'd1 ? OP_SBR : OP_SBI;
    end else if (main_issue) begin
      issue = OP_P;
    end
    if (prep_issue) begin
      issue = (prep_state == PREP_LOADED) ? OP_A : OP_A2;
    end
  end

  // the cosine goes to the multiplier as it leaves the divider
  assign cosine = zero ? 18'h10000 : quotient[0];
  assign power_ur = start_pending ? ur : start_ur;
  assign power_ui = start_pending ? ui : start_ui;

  // operands
  always_ff @(posedge operand_clk) begin
    case (issue)
      OP_A: begin
        multiplicand <= {24'd0, diag_held};
        multiplier <= {24'd0, 8'd0, beta};
        addend <= 50'd32768;
      end
      OP_A2: begin
        multiplicand <= {24'd0, a_next};
        multiplier <= {24'd0, a_next};
        addend <= '0;
      end
      OP_P: begin
        multiplicand <= {power_ui, power_ur};
        multiplier <= {power_ui, power_ur};
        addend <= {4'd0, a_square};
      end
      OP_CB: begin
        multiplicand <= {24'd0, 8'd0, beta};
        multiplier <= {24'd0, {6{cosine[17]}}, cosine};
        addend <= 50'd32768;
      end
      OP_SBR: begin
        multiplicand <= {24'd0, 8'd0, beta};
        multiplier <= {24'd0, {6{sr[17]}}, sr};
        addend <= 50'd32768;
      end
      OP_SBI: begin
        multiplicand <= {24'd0, 8'd0, beta};
        multiplier <= {24'd0, {6{si[17]}}, si};
        addend <= 50'd32768;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage <= PRODUCT_LATENCY; stage++) begin
        operation[stage] <= OP_NONE;
      end
    end else begin
      operation[0] <= issue;
      for (int stage = 1; stage <= PRODUCT_LATENCY; stage++) begin
        operation[stage] <= operation[stage-1];
      end
    end
  end

  // NEXT DIAGONAL
  always_ff @(posedge clk) begin
    if (reset) begin
      prep_state <= PREP_EMPTY;
      prep_busy <= 1'b0;
    end else begin
      case (prep_state)
        PREP_EMPTY: begin
          if (diag_valid) begin
            prep_state <= PREP_LOADED;
          end
        end
        PREP_LOADED: begin
          if (prep_issue) begin
            prep_busy <= 1'b1;
          end
          if (operation[PRODUCT_LATENCY] == OP_A) begin
            prep_state <= PREP_SQUARE;
            prep_busy <= 1'b0;
          end
        end
        PREP_SQUARE: begin
          if (prep_issue) begin
            prep_busy <= 1'b1;
          end
          if (operation[PRODUCT_LATENCY] == OP_A2) begin
            prep_state <= PREP_READY;
            prep_busy <= 1'b0;
          end
        end
        default: begin
          if (main_state == MAIN_IDLE && main_issue) begin
            prep_state <= PREP_EMPTY;
          end
        end
      endcase
    end
  end

  assign prep_empty = prep_state == PREP_EMPTY;

  // The gate opens on every diagonal, and the held one stays until the preparation takes it
  always_ff @(posedge diag_clk) begin
    if (prep_state == PREP_EMPTY && diag_valid) begin
      diag_held <= diag;
    end
  end

  // PRODUCT RESULTS
  always_ff @(posedge result_clk) begin
    if (operation[PRODUCT_LATENCY] == OP_A) begin
      a_next <= product[39:16];
    end
    if (operation[PRODUCT_LATENCY] == OP_A2) begin
      a_square <= product[45:0];
    end

    case (operation[PRODUCT_LATENCY])
      OP_CB: cb <= product[33:16];
      OP_SBR: sbr <= product[33:16];
      OP_SBI: sbi <= product[33:16];
      default: begin
      end
    endcase
  end

  // SQUARE ROOT
  logic [49:0] radicand;
  logic [26:0] partial;
  logic [24:0] root_bits;
  logic [4:0]  sqrt_count;
  logic [28:0] widened;
  logic [28:0] trial;
  logic [25:0] rounded;

  assign widened = {partial, radicand[49:48]};
  assign trial = widened - {2'd0, root_bits, 2'b01};
  assign rounded = ({1'b0, root_bits} + 26'd1) >> 1;

  // DIVISIONS
  logic        divide_go;
  logic [49:0] numerator [3];
  logic [23:0] divide_by;

  always_comb begin
    if (divide_angle) begin
      numerator[0] = {10'd0, a_current, 16'd0};
      numerator[1] = {{10{ur[23]}}, ur, 16'd0};
      numerator[2] = {{10{ui[23]}}, ui, 16'd0};
      divide_by = root;
    end else begin
      numerator[0] = dividend_r;
      numerator[1] = dividend_i;
      numerator[2] = '0;
      divide_by = divisor;
    end
  end

  for (genvar lane = 0; lane < 3; lane++) begin : g_divider
    rounding_divider u_divider (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .start(divide_go),
      .numerator(numerator[lane]),
      .divisor(divide_by),
      .done(divide_done[lane]),
      .quotient(quotient[lane])
    );
  end

  assign divide_go = (main_state == MAIN_LAUNCH) || (main_state == MAIN_IDLE && divide_start);

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      main_state <= MAIN_IDLE;
      start_pending <= 1'b0;
      root_valid <= 1'b0;
      angle_valid <= 1'b0;
      quotient_valid <= 1'b0;
      divide_angle <= 1'b0;
      scale_count <= '0;
    end else begin
      root_valid <= 1'b0;
      angle_valid <= 1'b0;
      quotient_valid <= 1'b0;
      if (start && !(main_state == MAIN_IDLE && main_issue)) begin
        start_pending <= 1'b1;
      end
      // The angle is announced four cycles before the last scaled sine is ready, which is
      // how long the element stream takes to reach the rotation operands.
      if (operation[0] == OP_SBI) begin
        angle_valid <= 1'b1;
      end
      case (main_state)
        MAIN_IDLE: begin
          if (main_issue) begin
            start_pending <= 1'b0;
            main_state <= MAIN_POWER;
          end else if (divide_start) begin
            divide_angle <= 1'b0;
            main_state <= MAIN_DIVIDE;
          end
        end
        MAIN_POWER: begin
          if (operation[PRODUCT_LATENCY] == OP_P) begin
            main_state <= MAIN_SQRT;
          end
        end
        MAIN_SQRT: begin
          if (sqrt_count == '0) begin
            main_state <= MAIN_ROOT;
          end
        end
        MAIN_ROOT: begin
          root_valid <= 1'b1;
          divide_angle <= 1'b1;
          main_state <= MAIN_LAUNCH;
        end
        MAIN_LAUNCH: begin
          main_state <= MAIN_DIVIDE;
        end
        MAIN_DIVIDE: begin
          if (divide_done[0]) begin
            if (divide_angle) begin
              scale_count <= 2'd1;
              main_state <= MAIN_SCALE;
            end else begin
              quotient_valid <= 1'b1;
              main_state <= MAIN_IDLE;
            end
          end
        end
        MAIN_SCALE: begin
          scale_count <= scale_count + 2'd1;
          if (scale_count == 2'd2) begin
            main_state <= MAIN_WAIT;
          end
        end
        default: begin
          if (operation[PRODUCT_LATENCY] == OP_SBI) begin
            divide_angle <= 1'b0;
            main_state <= MAIN_IDLE;
          end
        end
      endcase
    end
  end

  // datapath of the sequence
  always_ff @(posedge start_clk) begin
    if (start) begin
      ur <= start_ur;
      ui <= start_ui;
    end
    if (main_state == MAIN_IDLE && main_issue) begin
      a_current <= a_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_state == MAIN_POWER && operation[PRODUCT_LATENCY] == OP_P) begin
      sqrt_count <= 5'd24;
    end else if (main_state == MAIN_SQRT) begin
      sqrt_count <= sqrt_count - 5'd1;
    end
  end

  always_ff @(posedge root_clk) begin
    if (main_state == MAIN_POWER && operation[PRODUCT_LATENCY] == OP_P) begin
      radicand <= {product[47:0], 2'b00};
      partial <= '0;
      root_bits <= '0;
    end else if (main_state == MAIN_SQRT) begin
      radicand <= {radicand[47:0], 2'b00};
      if (trial[28]) begin
        partial <= widened[26:0];
        root_bits <= {root_bits[23:0], 1'b0};
      end else begin
        partial <= trial[26:0];
        root_bits <= {root_bits[23:0], 1'b1};
      end
    end

    if (main_state == MAIN_ROOT) begin
      root <= rounded[25:23] != '0 ? 24'h7fffff : {1'b0, rounded[22:0]};
      zero <= root_bits == '0;
    end
  end

  always_ff @(posedge quotient_clk) begin
    if (main_state == MAIN_DIVIDE && divide_done[0] && divide_angle) begin
      c <= cosine;
      sr <= zero ? 18'h00000 : quotient[1];
      si <= zero ? 18'h00000 : quotient[2];
    end
    if (main_state == MAIN_DIVIDE && divide_done[0] && ~divide_angle) begin
      quotient_r <= quotient[0];
      quotient_i <= quotient[1];
    end
  end

endmodule

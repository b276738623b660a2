// Six Volterra basis terms of one transmit sample, mixed by the two NCOs, from two shared product units.
module basis_generator (
  input  logic         clk,
  input  logic         reset,
  input  logic         restart,
  input  logic         scan_en,
  input  logic         start,          // transmit sample valid
  input  logic [31:0]  sample,
  input  logic [5:0]   info_in,
  input  logic [15:0]  cosine2,
  input  logic [15:0]  sine2,
  input  logic [15:0]  cosine3,
  input  logic [15:0]  sine3,
  output logic         nco2_start,
  output logic         nco3_start,
  output logic         terms_valid,
  output logic [191:0] terms,          // b5 .. b0, each {I, Q}
  output logic [5:0]   info_out
);

  // Intermediate values of the power unit
  localparam int SQUARE_REAL = 0;
  localparam int SQUARE_IMAG = 1;
  localparam int POWER       = 2;
  localparam int CUBE_REAL   = 3;
  localparam int CUBE_IMAG   = 4;
  localparam int T1_REAL     = 5;
  localparam int T1_IMAG     = 6;
  localparam int T4_REAL     = 7;
  localparam int T4_IMAG     = 8;
  localparam int T2_REAL     = 9;
  localparam int T2_IMAG     = 10;
  localparam int T5_REAL     = 11;
  localparam int T5_IMAG     = 12;

  logic        gclk;
  logic        enable;

  logic        power_active;
  logic [4:0]  power_cycle;
  logic        mix_active;
  logic [3:0]  mix_cycle;

  logic signed [15:0] sample_real;
  logic signed [15:0] sample_imag;
  logic [12:0][15:0]  value;

  logic signed [15:0] power_a;
  logic signed [15:0] power_b;
  logic signed [15:0] power_c;
  logic signed [15:0] power_d;
  logic               power_negate;
  logic signed [32:0] power_result;
  logic [3:0]         power_target;
  logic [3:0]         power_target_pipe [4];
  logic [3:0]         power_store_pipe;

  logic signed [15:0] mix_a;
  logic signed [15:0] mix_b;
  logic signed [15:0] mix_c;
  logic signed [15:0] mix_d;
  logic               mix_negate;
  logic signed [32:0] mix_result;
  logic [3:0]         mix_target;
  logic [3:0]         mix_target_pipe [4];
  logic [3:0]         mix_store_pipe;

  logic [5:0]  info_power;

  // NARROWING
  function automatic logic [15:0] narrow(input logic signed [17:0] shifted);
    if (shifted[17:15] == 3'b000 || shifted[17:15] == 3'b111) begin
      return shifted[15:0];
    end
    return shifted[17] ? 16'h8000 : 16'h7fff;
  endfunction

  // CLOCK GATE
  assign enable = start | power_active | mix_active | (|power_store_pipe) | (|mix_store_pipe) | restart;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .reset       (reset),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // SEQUENCE
  // The power unit issues over cycles 0 to 17 after the sample arrives and the mix unit over
  // cycles 8 to 23, so a new sample every 18 cycles never meets the previous one in either unit.
  always_ff @(posedge clk) begin
    if (reset || restart) begin
      power_active <= 1'b0;
      power_cycle <= '0;
    end else if (start) begin
      power_active <= 1'b1;
      power_cycle <= '0;
    end else if (power_active) begin
      power_active <= power_cycle != 5'd17;
      power_cycle <= power_cycle + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      mix_active <= 1'b0;
      mix_cycle <= '0;
    end else if (power_active && power_cycle == 5'd7) begin
      mix_active <= 1'b1;
      mix_cycle <= '0;
    end else if (mix_active) begin
      mix_active <= mix_cycle != 4'd15;
      mix_cycle <= mix_cycle + 4'd1;
    end
  end

  // NCO outputs change four cycles after their start, outside the cycles that read them
  always_ff @(posedge clk) begin
    if (reset || restart) begin
      nco2_start <= 1'b0;
      nco3_start <= 1'b0;
    end else begin
      nco2_start <= power_active && power_cycle == 5'd1;
      nco3_start <= power_active && power_cycle == 5'd3;
    end
  end

  // SAMPLE INFORMATION
  always_ff @(posedge gclk) begin
    if (start) begin
      info_power <= info_in;
    end
    if (power_active && power_cycle == 5'd11) begin
      info_out <= info_power;
    end
  end

  // POWER UNIT OPERANDS
  // Target codes count from 1, zero marks an idle slot
  assign sample_real = sample[31:16];
  assign sample_imag = sample[15:0];

  always_comb begin
    power_target = '0;
    if (power_active) begin
      case (power_cycle)
        5'd0:    power_target = 4'(SQUARE_REAL + 1);
        5'd1:    power_target = 4'(SQUARE_IMAG + 1);
        5'd2:    power_target = 4'(POWER + 1);
        5'd6:    power_target = 4'(CUBE_REAL + 1);
        5'd7:    power_target = 4'(CUBE_IMAG + 1);
        5'd8:    power_target = 4'(T1_REAL + 1);
        5'd9:    power_target = 4'(T1_IMAG + 1);
        5'd11:   power_target = 4'(T4_REAL + 1);
        5'd12:   power_target = 4'(T4_IMAG + 1);
        5'd13:   power_target = 4'(T2_REAL + 1);
        5'd14:   power_target = 4'(T2_IMAG + 1);
        5'd16:   power_target = 4'(T5_REAL + 1);
        5'd17:   power_target = 4'(T5_IMAG + 1);
        default: power_target = '0;
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    power_c <= '0;
    power_d <= '0;
    power_negate <= 1'b0;
    if (power_active) begin
      case (power_cycle)
        5'd0: begin
          power_a <= sample_real;
          power_b <= sample_real;
          power_c <= sample_imag;
          power_d <= sample_imag;
          power_negate <= 1'b1;
        end
        5'd1: begin
          power_a <= sample_real;
          power_b <= sample_imag;
          power_c <= sample_real;
          power_d <= sample_imag;
        end
        5'd2: begin
          power_a <= sample_real;
          power_b <= sample_real;
          power_c <= sample_imag;
          power_d <= sample_imag;
        end
        5'd6: begin
          power_a <= value[SQUARE_REAL];
          power_b <= sample_real;
          power_c <= value[SQUARE_IMAG];
          power_d <= sample_imag;
          power_negate <= 1'b1;
        end
        5'd7: begin
          power_a <= value[SQUARE_REAL];
          power_b <= sample_imag;
          power_c <= value[SQUARE_IMAG];
          power_d <= sample_real;
        end
        5'd8: begin
          power_a <= value[SQUARE_REAL];
          power_b <= value[POWER];
        end
        5'd9: begin
          power_a <= value[SQUARE_IMAG];
          power_b <= value[POWER];
        end
        5'd11: begin
          power_a <= value[CUBE_REAL];
          power_b <= value[POWER];
        end
        5'd12: begin
          power_a <= value[CUBE_IMAG];
          power_b <= value[POWER];
        end
        5'd13: begin
          power_a <= value[T1_REAL];
          power_b <= value[POWER];
        end
        5'd14: begin
          power_a <= value[T1_IMAG];
          power_b <= value[POWER];
        end
        5'd16: begin
          power_a <= value[T4_REAL];
          power_b <= value[POWER];
        end
        5'd17: begin
          power_a <= value[T4_IMAG];
          power_b <= value[POWER];
        end
        default: begin
        end
      endcase
    end
  end

  // POWER UNIT
  dot_product #(.WIDTH_A(16)) u_power_unit (
    .clk     (gclk),
    .scan_en (scan_en),
    .load    (power_store_pipe[2:0]),
    .a       (power_a),
    .b       (power_b),
    .c       (power_c),
    .d       (power_d),
    .negate  (power_negate),
    .round   (1'b1),
    .result  (power_result)
  );

  // Targets travel beside the operand register and the three product stages
  always_ff @(posedge clk) begin
    if (reset || restart) begin
      for (int s = 0; s < 4; s++) begin
        power_target_pipe[s] <= '0;
      end
    end else begin
      power_target_pipe[0] <= power_target;
      for (int s = 1; s < 4; s++) begin
        power_target_pipe[s] <= power_target_pipe[s-1];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      power_store_pipe[s] = power_target_pipe[s] != 4'd0;
    end
  end

  // Each value loads once per sample, on every edge of its own gate
  for (genvar v = 0; v < 13; v++) begin : g_value
    logic value_clk;
    logic value_load;

    assign value_load = power_target_pipe[3] == 4'(v + 1);

    clock_gate #(.RESET(1'b0)) u_value_gate (
      .clk         (gclk),
      .enable      (value_load),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gclk        (value_clk)
    );

    always_ff @(posedge value_clk) begin
      value[v] <= narrow(power_result[32:15]);
    end
  end

  // MIX UNIT OPERANDS
  // Second-harmonic terms use NCO 2 and third-harmonic terms NCO 3
  always_comb begin
    mix_target = '0;
    if (mix_active) begin
      case (mix_cycle)
        4'd0:    mix_target = 4'd1;
        4'd1:    mix_target = 4'd2;
        4'd4:    mix_target = 4'd7;
        4'd5:    mix_target = 4'd8;
        4'd6:    mix_target = 4'd3;
        4'd7:    mix_target = 4'd4;
        4'd9:    mix_target = 4'd9;
        4'd10:   mix_target = 4'd10;
        4'd11:   mix_target = 4'd5;
        4'd12:   mix_target = 4'd6;
        4'd14:   mix_target = 4'd11;
        4'd15:   mix_target = 4'd12;
        default: mix_target = '0;
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    mix_negate <= 1'b0;
    if (mix_active) begin
      case (mix_cycle)
        4'd0: begin
          mix_a <= value[SQUARE_REAL];
          mix_b <= cosine2;
          mix_c <= value[SQUARE_IMAG];
          mix_d <= sine2;
          mix_negate <= 1'b1;
        end
        4'd1: begin
          mix_a <= value[SQUARE_REAL];
          mix_b <= sine2;
          mix_c <= value[SQUARE_IMAG];
          mix_d <= cosine2;
        end
        4'd4: begin
          mix_a <= value[CUBE_REAL];
          mix_b <= cosine3;
          mix_c <= value[CUBE_IMAG];
          mix_d <= sine3;
          mix_negate <= 1'b1;
        end
        4'd5: begin
          mix_a <= value[CUBE_REAL];
          mix_b <= sine3;
          mix_c <= value[CUBE_IMAG];
          mix_d <= cosine3;
        end
        4'd6: begin
          mix_a <= value[T1_REAL];
          mix_b <= cosine2;
          mix_c <= value[T1_IMAG];
          mix_d <= sine2;
          mix_negate <= 1'b1;
        end
        4'd7: begin
          mix_a <= value[T1_REAL];
          mix_b <= sine2;
          mix_c <= value[T1_IMAG];
          mix_d <= cosine2;
        end
        4'd9: begin
          mix_a <= value[T4_REAL];
          mix_b <= cosine3;
          mix_c <= value[T4_IMAG];
          mix_d <= sine3;
          mix_negate <= 1'b1;
        end
        4'd10: begin
          mix_a <= value[T4_REAL];
          mix_b <= sine3;
          mix_c <= value[T4_IMAG];
          mix_d <= cosine3;
        end
        4'd11: begin
          mix_a <= value[T2_REAL];
          mix_b <= cosine2;
          mix_c <= value[T2_IMAG];
          mix_d <= sine2;
          mix_negate <= 1'b1;
        end
        4'd12: begin
          mix_a <= value[T2_REAL];
          mix_b <= sine2;
          mix_c <= value[T2_IMAG];
          mix_d <= cosine2;
        end
        4'd14: begin
          mix_a <= value[T5_REAL];
          mix_b <= cosine3;
          mix_c <= value[T5_IMAG];
          mix_d <= sine3;
          mix_negate <= 1'b1;
        end
        4'd15: begin
          mix_a <= value[T5_REAL];
          mix_b <= sine3;
          mix_c <= value[T5_IMAG];
          mix_d <= cosine3;
        end
        default: begin
        end
      endcase
    end
  end

  // MIX UNIT
  dot_product #(.WIDTH_A(16)) u_mix_unit (
    .clk     (gclk),
    .scan_en (scan_en),
    .load    (mix_store_pipe[2:0]),
    .a       (mix_a),
    .b       (mix_b),
    .c       (mix_c),
    .d       (mix_d),
    .negate  (mix_negate),
    .round   (1'b1),
    .result  (mix_result)
  );

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      for (int s = 0; s < 4; s++) begin
        mix_target_pipe[s] <= '0;
      end
    end else begin
      mix_target_pipe[0] <= mix_target;
      for (int s = 1; s < 4; s++) begin
        mix_target_pipe[s] <= mix_target_pipe[s-1];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      mix_store_pipe[s] = mix_target_pipe[s] != 4'd0;
    end
  end

  // BASIS TERMS
  // Target 2t+1 is the I half and 2t+2 the Q half of term t
  // Each half term loads once per sample on every edge of its own gate, half h from target h+1
  for (genvar h = 0; h < 12; h++) begin : g_term
    logic term_clk;
    logic term_load;

    assign term_load = mix_target_pipe[3] == 4'(h + 1);

    clock_gate #(.RESET(1'b0)) u_term_gate (
      .clk         (gclk),
      .enable      (term_load),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gclk        (term_clk)
    );

    always_ff @(posedge term_clk) begin
      terms[32*(h/2)+16*(1-h%2) +: 16] <= narrow(mix_result[32:15]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      terms_valid <= 1'b0;
    end else begin
      terms_valid <= mix_target_pipe[3] == 4'd12;
    end
  end

endmodule

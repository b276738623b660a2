// Register ring node holding the configuration registers and the status copy.
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic [1:0]  node_id,
  input  logic [31:0] status,
  output logic [1:0]  control,
  output logic [7:0]  delay,
  output logic [23:0] nco2_step,
  output logic [23:0] nco3_step,
  output logic [8:0]  block_len,
  output logic [15:0] forget,
  output logic        commit
);

  localparam logic [11:0] ADDR_CONTROL   = 12'h000;
  localparam logic [11:0] ADDR_DELAY     = 12'h001;
  localparam logic [11:0] ADDR_NCO2_STEP = 12'h002;
  localparam logic [11:0] ADDR_NCO3_STEP = 12'h003;
  localparam logic [11:0] ADDR_BLOCK_LEN = 12'h004;
  localparam logic [11:0] ADDR_FORGET    = 12'h005;
  localparam logic [11:0] ADDR_STATUS    = 12'h008;

  localparam logic [1:0] OP_READ  = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;

  // INPUT REGISTER
  // The input is sampled in reset too, so an idle in the last reset cycle lets
  // a header in the first cycle after it be taken. Such samples are never forwarded.
  logic        in_valid;
  logic [15:0] in_data;
  logic        in_live;    // sampled out of reset

  always_ff @(posedge ring_clk) begin
    in_valid <= ring_in_valid;
    in_data <= ring_in_data;
    in_live <= ~ring_reset;
  end

  // HEADER DECODE
  logic [1:0]  word_count;    // valid words so far in the current run
  logic        ignore_run;    // malformed run, or no idle seen since reset
  logic        header;
  logic        request_hit;
  logic        read_hit;      // current run started with a read request to this node
  logic [5:0]  write_target;  // one-hot register of a write request to this node
  logic [5:0]  address_select;
  logic [31:0] register_value;
  logic [31:0] read_data;

  assign header = in_valid & ~ignore_run & (word_count == 2'd0);
  assign request_hit = header & (in_data[15:14] == node_id) & ~in_data[13];

  always_comb begin
    address_select = 6'd0;
    case (in_data[11:0])
      ADDR_CONTROL:   address_select[0] = 1'b1;
      ADDR_DELAY:     address_select[1] = 1'b1;
      ADDR_NCO2_STEP: address_select[2] = 1'b1;
      ADDR_NCO3_STEP: address_select[3] = 1'b1;
      ADDR_BLOCK_LEN: address_select[4] = 1'b1;
      ADDR_FORGET:    address_select[5] = 1'b1;
      default:        address_select = 6'd0;
    endcase
  end

  always_comb begin
    case (in_data[11:0])
      ADDR_CONTROL:   register_value = {30'd0, control};
      ADDR_DELAY:     register_value = {24'd0, delay};
      ADDR_NCO2_STEP: register_value = {8'd0, nco2_step};
      ADDR_NCO3_STEP: register_value = {8'd0, nco3_step};
      ADDR_BLOCK_LEN: register_value = {23'd0, block_len};
      ADDR_FORGET:    register_value = {16'd0, forget};
      ADDR_STATUS:    register_value = status;
      default:        register_value = 32'd0;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (request_hit && in_data[13:12] == OP_READ) begin
      read_data <= register_value;
    end
  end

  // PACKET FRAMING
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      word_count <= 2'd0;
      ignore_run <= 1'b1;
      read_hit <= 1'b0;
      write_target <= 6'd0;
    end else if (!in_valid) begin
      word_count <= 2'd0;
      ignore_run <= 1'b0;
      read_hit <= 1'b0;
      write_target <= 6'd0;
    end else if (!ignore_run) begin
      if (word_count == 2'd3) begin
        ignore_run <= 1'b1;
      end else begin
        word_count <= word_count + 2'd1;
      end
      if (header) begin
        read_hit <= request_hit & (in_data[13:12] == OP_READ);
        write_target <= address_select & {6{request_hit & (in_data[13:12] == OP_WRITE)}};
      end
    end
  end

  // OUTPUT REGISTER
  logic [15:0] out_word;

  always_comb begin
    out_word = in_data;
    if (request_hit) begin
      out_word[13] = 1'b1;
    end
    if (read_hit && word_count == 2'd1) begin
      out_word = read_data[31:16];
    end
    if (read_hit && word_count == 2'd2) begin
      out_word = read_data[15:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= in_valid & in_live;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= out_word;
  end

  // WRITE COMMIT
  // A write request leaves its data unchanged, so word 2 is still in the output
  // register during the idle cycle and serves as the low half of the write data.
  // No register is wider than 24 bits, so only the low byte of word 1 is kept.
  logic [7:0]  data_high;
  logic [23:0] write_data;
  logic [5:0]  write_enable;

  always_ff @(posedge ring_clk) begin
    if (word_count == 2'd1) begin
      data_high <= in_data[7:0];
    end
  end

  assign write_data = {data_high, ring_out_data};
  assign write_enable = write_target & {6{~in_valid & ~ignore_run & (word_count == 2'd3)}};
  assign commit = |write_enable;

  // REGISTERS
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      control <= 2'd0;
      delay <= 8'd5;
      nco2_step <= 24'd0;
      nco3_step <= 24'd0;
      block_len <= 9'd64;
      forget <= 16'hFF00;
    end else begin
      if (write_enable[0]) begin
        control <= write_data[1:0];
      end
      if (write_enable[1]) begin
        delay <= write_data[7:0];
      end
      if (write_enable[2]) begin
        nco2_step <= write_data[23:0];
      end
      if (write_enable[3]) begin
        nco3_step <= write_data[23:0];
      end
      if (write_enable[4]) begin
        block_len <= write_data[8:0];
      end
      if (write_enable[5]) begin
        forget <= write_data[15:0];
      end
    end
  end

endmodule

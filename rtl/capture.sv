// Block capture of basis vectors and received samples into the two capture SRAMs, and the solver's read port.
module capture (
  input  logic         clk,
  input  logic         reset,
  input  logic         restart,
  input  logic         scan_en,
  input  logic         work_start,
  input  logic         work_filled,
  input  logic         adapt,
  input  logic [8:0]   cfg_block_len,
  input  logic [15:0]  cfg_forget,
  output logic         capture_next,     // the work starting now is a block row
  input  logic         terms_valid,
  input  logic [191:0] terms,
  input  logic         terms_capture,
  input  logic         received_valid,
  input  logic [31:0]  received_data,
  output logic         block_start,
  output logic [8:0]   block_len,
  output logic [15:0]  forget,
  output logic         block_ready,
  input  logic         block_done,
  input  logic         cap_rd_en,
  input  logic [7:0]   cap_rd_addr,
  output logic [255:0] cap_rd_data,
  output logic         busy
);

  localparam int DEPTH = 4;

  logic         gclk;
  logic         enable;
  logic         block_clk;
  logic         pending_clk;
  logic         write_a_clk;
  logic         write_b_clk;

  logic         issuing;
  logic [8:0]   remaining;
  logic [4:0]   row_flags;
  logic [8:0]   row_a;
  logic [8:0]   row_b;
  logic         last_row;

  logic         write_a;
  logic         write_b;
  logic [2:0]   pending_count;
  logic [63:0]  pending_terms [DEPTH];

  logic         ram_a_ce;
  logic         ram_a_we;
  logic [7:0]   ram_a_addr;
  logic [127:0] ram_a_wdata;
  logic         ram_b_ce;
  logic         ram_b_we;
  logic [7:0]   ram_b_addr;
  logic [95:0]  ram_b_wdata;
  logic [127:0] ram_a_rdata;
  logic [127:0] ram_b_rdata;

  // BLOCK START
  // A block starts at the first filled sample whose work starts while capture and solver are idle
  assign capture_next = issuing | (~busy & adapt & work_filled);

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      busy <= 1'b0;
      issuing <= 1'b0;
      remaining <= '0;
      block_start <= 1'b0;
    end else begin
      block_start <= 1'b0;
      if (work_start && capture_next) begin
        if (!busy) begin
          busy <= 1'b1;
          issuing <= 1'b1;
          remaining <= cfg_block_len - 9'd1;
          block_start <= 1'b1;
        end else begin
          issuing <= remaining != 9'd1;
          remaining <= remaining - 9'd1;
        end
      end else if (block_done) begin
        busy <= 1'b0;
      end
    end
  end

  clock_gate #(.RESET(1'b0)) u_block_gate (
    .clk         (clk),
    .enable      (work_start),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (block_clk)
  );

  // The gate opens once a sample, and the settings load only at a block start, so a ring write never reaches
  // the running block
  always_ff @(posedge block_clk) begin
    if (work_start && capture_next && !busy) begin
      block_len <= cfg_block_len;
      forget <= cfg_forget;
    end
  end

  // ROW FLAGS
  // Flag 4 belongs to the sample whose received value arrives now, four strobes after its work started
  always_ff @(posedge clk) begin
    if (reset || restart) begin
      row_flags <= '0;
    end else if (work_start) begin
      row_flags <= {row_flags[3:0], capture_next};
    end
  end

  // ROW WRITES
  assign write_a = terms_valid & terms_capture;
  assign write_b = received_valid & row_flags[4];

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      row_a <= '0;
      row_b <= '0;
      last_row <= 1'b0;
      block_ready <= 1'b0;
    end else begin
      if (block_start) begin
        row_a <= '0;
        row_b <= '0;
      end else begin
        row_a <= row_a + 9'(write_a);
        row_b <= row_b + 9'(write_b);
      end
      last_row <= write_b && row_b == block_len - 9'd1;
      block_ready <= last_row;
    end
  end

  // The 128-bit macros have no write mask, so b4 and b5 wait here for the received sample
  always_ff @(posedge clk) begin
    if (reset || restart) begin
      pending_count <= '0;
    end else begin
      pending_count <= pending_count + 3'(write_a) - 3'(write_b);
    end
  end

  always_ff @(posedge pending_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_b) begin
        if (write_a && 3'(i + 1) == pending_count) begin
          pending_terms[i] <= terms[191:128];
        end else if (i < DEPTH - 1) begin
          pending_terms[i] <= pending_terms[(i + 1) % DEPTH];
        end
      end else if (write_a && 3'(i) == pending_count) begin
        pending_terms[i] <= terms[191:128];
      end
    end
  end

  // CLOCK GATE
  assign enable = write_a | write_b | cap_rd_en;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .reset       (reset),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Row data banks load only on their writes, not on the solver's reads
  clock_gate #(.RESET(1'b0)) u_pending_gate (
    .clk         (gclk),
    .enable      (write_a | write_b),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (pending_clk)
  );

  clock_gate #(.RESET(1'b0)) u_write_a_gate (
    .clk         (gclk),
    .enable      (write_a),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (write_a_clk)
  );

  clock_gate #(.RESET(1'b0)) u_write_b_gate (
    .clk         (gclk),
    .enable      (write_b),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (write_b_clk)
  );

  // SRAM REQUESTS
  // Capture writes and solver reads never overlap: the solver reads only between block_ready and block_done
  always_ff @(posedge clk) begin
    if (reset || restart) begin
      ram_a_ce <= 1'b0;
      ram_a_we <= 1'b0;
      ram_b_ce <= 1'b0;
      ram_b_we <= 1'b0;
    end else begin
      ram_a_ce <= write_a | cap_rd_en;
      ram_a_we <= write_a;
      ram_b_ce <= write_b | cap_rd_en;
      ram_b_we <= write_b;
    end
  end

  always_ff @(posedge gclk) begin
    if (cap_rd_en) begin
      ram_a_addr <= cap_rd_addr;
      ram_b_addr <= cap_rd_addr;
    end else begin
      if (write_a) begin
        ram_a_addr <= row_a[7:0];
      end
      if (write_b) begin
        ram_b_addr <= row_b[7:0];
      end
    end
  end

  // The write data gates open on every write, but a read of the same cycle takes the port and the data hold
  always_ff @(posedge write_a_clk) begin
    if (write_a && !cap_rd_en) begin
      ram_a_wdata <= terms[127:0];
    end
  end

  always_ff @(posedge write_b_clk) begin
    if (write_b && !cap_rd_en) begin
      ram_b_wdata <= {received_data, pending_terms[0]};
    end
  end

  sram_256x128 u_capture_ram_a (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_a_ce),
    .we      (ram_a_we),
    .addr    (ram_a_addr),
    .wdata   (ram_a_wdata),
    .rdata   (ram_a_rdata)
  );

  sram_256x128 u_capture_ram_b (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_b_ce),
    .we      (ram_b_we),
    .addr    (ram_b_addr),
    .wdata   ({32'd0, ram_b_wdata}),
    .rdata   (ram_b_rdata)
  );

  assign cap_rd_data = {ram_b_rdata, ram_a_rdata};

  // CHECKS
  assert property (@(posedge clk) disable iff (reset !== 1'b0) cap_rd_en |-> !write_a && !write_b);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) write_b |-> pending_count != 3'd0);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) write_a |-> pending_count != 3'(DEPTH) || write_b);

endmodule

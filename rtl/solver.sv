// Square-root block RLS solver with forgetting, back-substitution and coefficient hand-off.
module solver #(
  parameter int M = 3
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         restart,
  input  logic         block_start,
  input  logic [8:0]   block_len,
  input  logic [15:0]  forget,
  input  logic         block_ready,
  output logic         cap_rd_en,
  output logic [7:0]   cap_rd_addr,
  input  logic [255:0] cap_rd_data,
  output logic         coef_we,
  output logic [4:0]   coef_index,
  output logic [35:0]  coef_data,
  output logic         swap_request,
  input  logic         swap_done,
  output logic         block_done,
  output logic         busy,
  output logic         low_diagonal
);

  localparam int N = 6 * M;
  localparam logic [4:0] LAST = 5'(N);
  localparam logic [4:0] LAST_STEP = 5'(N - 1);
  localparam logic [4:0] COUNT_0 = 5'(N / 3 + 1);
  localparam logic [4:0] COUNT_1 = 5'(N / 3);
  localparam logic [4:0] COUNT_2 = 5'(N / 3);
  localparam logic [23:0] DELTA = 24'd2048;
  localparam logic [23:0] LOW_LIMIT = 24'd16;
  localparam int TAG_WIDTH = 18;

  // Element (i, j) of [R z] sits in bank j mod 3, rows packed one after another in each bank.
  function automatic logic [255:0] diagonal_table();
    logic [255:0] addresses;
    int base [3];
    int count [3];
    addresses = '0;
    base = '{0, 0, 0};
    count = '{N / 3 + 1, N / 3, N / 3};
    for (int i = 0; i < N; i++) begin
      addresses[i*8+:8] = 8'(base[i%3]);
      for (int bank = 0; bank < 3; bank++) begin
        base[bank] = base[bank] + count[bank];
      end
      count[i%3] = count[i%3] - 1;
    end
    return addresses;
  endfunction

  localparam logic [255:0] DIAGONAL = diagonal_table();

  function automatic logic [2:0] rotate_up(input logic [2:0] phase);
    return {phase[1:0], phase[2]};
  endfunction

  function automatic logic [2:0] rotate_down(input logic [2:0] phase);
    return {phase[0], phase[2:1]};
  endfunction

  // CLOCK GATE
  logic gclk;
  logic clear;
  logic gate_enable;
  logic working;
  logic linger;
  logic ready_pending;

  assign clear = reset | restart;
  assign gate_enable = working | linger | ready_pending | restart | block_start | block_ready | swap_done | block_done;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .reset(reset),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // BANK CLOCKS
  // Each bank below keeps its own load condition, and its gate opens on that condition or a superset of it.
  logic block_clk;
  logic element_clk [3];
  logic writeback_clk;
  logic bank_enable;
  logic bank_clk;
  logic divisor_clk;
  logic coefficient_clk;
  logic capture_enable;
  logic capture_clk;

  // MEMORIES
  logic [2:0]       bank_ce;
  logic [2:0]       bank_we;
  logic [7:0]       bank_addr [3];
  logic [63:0]      bank_wdata [3];
  logic [63:0]      bank_rdata [3];
  logic             row_ren;
  logic [5:0]       row_raddr;
  logic [63:0]      row_rdata;
  logic             row_wen;
  logic [5:0]       row_waddr;
  logic [63:0]      row_wdata;

  sram_256x64 u_factor_ram_0 (
    .clk(gclk),
    .scan_en(scan_en),
    .ce(bank_ce[0]),
    .we(bank_we[0]),
    .addr(bank_addr[0]),
    .wdata(bank_wdata[0]),
    .rdata(bank_rdata[0])
  );

  sram_256x64 u_factor_ram_1 (
    .clk(gclk),
    .scan_en(scan_en),
    .ce(bank_ce[1]),
    .we(bank_we[1]),
    .addr(bank_addr[1]),
    .wdata(bank_wdata[1]),
    .rdata(bank_rdata[1])
  );

  sram_256x64 u_factor_ram_2 (
    .clk(gclk),
    .scan_en(scan_en),
    .ce(bank_ce[2]),
    .we(bank_we[2]),
    .addr(bank_addr[2]),
    .wdata(bank_wdata[2]),
    .rdata(bank_rdata[2])
  );

  regfile_64x64 u_row_ram (
    .clk(gclk),
    .scan_en(scan_en),
    .ren(row_ren),
    .raddr(row_raddr),
    .rdata(row_rdata),
    .wen(row_wen),
    .waddr(row_waddr),
    .wdata(row_wdata)
  );

  // BLOCK CONTROL
  typedef enum logic [2:0] {
    MODE_CLEAR,
    MODE_IDLE,
    MODE_ROWS,
    MODE_BACK,
    MODE_SWAP
  } mode_t;

  mode_t       mode;
  logic [8:0]  length;
  logic [15:0] beta;
  logic        rows_finished;
  logic        back_finished;
  logic        low_row;
  logic        clear_finished;

  assign working = mode != MODE_IDLE && mode != MODE_SWAP;

  clock_gate #(
    .RESET(1'b0)
  ) u_block_gate (
    .clk(gclk),
    .enable(block_start),
    .reset(1'b0),
    .test_enable(scan_en),
    .gclk(block_clk)
  );

  // The gate opens on every block start, but a start while busy must not reach the running block's settings
  always_ff @(posedge block_clk) begin
    if (block_start && !busy) begin
      length <= block_len;
      beta <= forget;
    end
  end

  always_ff @(posedge gclk) begin
    if (clear) begin
      mode <= MODE_CLEAR;
      linger <= 1'b1;
      ready_pending <= 1'b0;
      busy <= 1'b0;
      block_done <= 1'b0;
      swap_request <= 1'b0;
    end else begin
      linger <= working;
      block_done <= 1'b0;
      swap_request <= 1'b0;
      if (block_ready) begin
        ready_pending <= 1'b1;
      end
      case (mode)
        MODE_CLEAR: begin
          if (clear_finished) begin
            mode <= MODE_IDLE;
          end
        end
        MODE_IDLE: begin
          if (ready_pending) begin
            ready_pending <= 1'b0;
            busy <= 1'b1;
            mode <= MODE_ROWS;
          end
        end
        MODE_ROWS: begin
          if (rows_finished) begin
            if (low_row) begin
              busy <= 1'b0;
              block_done <= 1'b1;
              mode <= MODE_IDLE;
            end else begin
              mode <= MODE_BACK;
            end
          end
        end
        MODE_BACK: begin
          if (back_finished) begin
            swap_request <= 1'b1;
            mode <= MODE_SWAP;
          end
        end
        default: begin
          if (swap_done) begin
            busy <= 1'b0;
            block_done <= 1'b1;
            mode <= MODE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      low_diagonal <= 1'b0;
    end else if (mode == MODE_ROWS && rows_finished && low_row) begin
      low_diagonal <= 1'b1;
    end else if (mode == MODE_SWAP && swap_done) begin
      low_diagonal <= 1'b0;
    end
  end

  // FACTOR ADDRESSES
  // Row i of the factor starts at base[b] in bank b and holds count[b] elements there.
  logic [7:0] base [3];
  logic [4:0] count [3];
  logic [2:0] phase;
  logic [4:0] step;
  logic       address_init;
  logic       address_advance;
  logic       address_retreat;
  logic [2:0] phase_back;
  logic [4:0] step_back;

  assign phase_back = rotate_down(phase);
  assign step_back = step - 5'd1;

  always_ff @(posedge gclk) begin
    if (clear || address_init) begin
      for (int bank = 0; bank < 3; bank++) begin
        base[bank] <= '0;
      end
      count[0] <= COUNT_0;
      count[1] <= COUNT_1;
      count[2] <= COUNT_2;
      phase <= 3'b001;
      step <= '0;
    end else if (address_advance) begin
      for (int bank = 0; bank < 3; bank++) begin
        base[bank] <= base[bank] + 8'(count[bank]);
        count[bank] <= count[bank] - 5'(phase[bank]);
      end
      phase <= rotate_up(phase);
      step <= step + 5'd1;
    end else if (address_retreat) begin
      for (int bank = 0; bank < 3; bank++) begin
        base[bank] <= base[bank] - 8'(count[bank]) - 8'(phase_back[bank]);
        count[bank] <= count[bank] + 5'(phase_back[bank]);
      end
      phase <= phase_back;
      step <= step - 5'd1;
    end
  end

  // ELEMENT STREAM
  logic       stream_go;
  logic       stream_back;
  logic       stream_active;
  logic [4:0] stream_index;
  logic [2:0] stream_bank;
  logic       stream_first;
  logic [7:0] stream_pointer [3];
  logic [7:0] stream_address;

  always_comb begin
    stream_address = '0;
    for (int bank = 0; bank < 3; bank++) begin
      if (stream_bank[bank]) begin
        stream_address = stream_pointer[bank];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (clear) begin
      stream_active <= 1'b0;
    end else if (stream_go) begin
      stream_active <= 1'b1;
    end else if (stream_active && stream_index == LAST) begin
      stream_active <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (stream_go) begin
      stream_index <= step + 5'd1;
      stream_bank <= rotate_up(phase);
      stream_first <= 1'b1;
      for (int bank = 0; bank < 3; bank++) begin
        stream_pointer[bank] <= base[bank] + 8'(phase[bank]);
      end
    end else if (stream_active) begin
      stream_index <= stream_index + 5'd1;
      stream_bank <= rotate_up(stream_bank);
      stream_first <= 1'b0;
      for (int bank = 0; bank < 3; bank++) begin
        if (stream_bank[bank]) begin
          stream_pointer[bank] <= stream_pointer[bank] + 8'd1;
        end
      end
    end
  end

  // READ TAGS
  // Read data is valid two cycles after the request registers, so every request carries its tag that far.
  typedef struct packed {
    logic       back;
    logic       first;
    logic [4:0] index;
    logic [2:0] bank;
    logic [7:0] address;
  } element_tag_t;

  logic         start_read;
  element_tag_t element_tag [3];
  logic         element_valid [3];
  logic         side_valid [3];
  logic [2:0]   side_bank [3];
  logic         side_divisor [3];
  logic         start_valid [3];

  // ROTATION UNIT
  logic         rotate_valid;
  element_tag_t rotate_tag;
  logic [23:0]  rotate_rr;
  logic [23:0]  rotate_ri;
  logic [23:0]  rotate_ur;
  logic [23:0]  rotate_ui;
  logic [17:0]  rotate_c;
  logic [17:0]  rotate_sr;
  logic [17:0]  rotate_si;
  logic [17:0]  rotate_cb;
  logic [17:0]  rotate_sbr;
  logic [17:0]  rotate_sbi;
  logic         sum_valid;
  element_tag_t sum_tag;
  logic [43:0]  sum_ur;
  logic [43:0]  sum_ui;
  logic         out_valid;
  element_tag_t out_tag;
  logic [23:0]  out_rr;
  logic [23:0]  out_ri;
  logic [23:0]  out_ur;
  logic [23:0]  out_ui;

  // angle unit results
  logic        angle_valid;
  logic [17:0] angle_c;
  logic [17:0] angle_sr;
  logic [17:0] angle_si;
  logic [17:0] angle_cb;
  logic [17:0] angle_sbr;
  logic [17:0] angle_sbi;

  logic [63:0] factor_word;

  always_comb begin
    factor_word = '0;
    for (int bank = 0; bank < 3; bank++) begin
      if (element_tag[2].bank[bank]) begin
        factor_word = bank_rdata[bank];
      end
    end
  end

  always_comb begin
    rotate_valid = element_valid[2];
    rotate_tag = element_tag[2];
    rotate_rr = factor_word[47:24];
    rotate_ri = factor_word[23:0];
    if (element_tag[2].back) begin
      rotate_ur = '0;
      rotate_ui = '0;
      rotate_c = '0;
      rotate_sr = '0;
      rotate_si = '0;
      rotate_cb = '0;
      // z enters the sum as z * 2^15 through a weight of -2^15
      if (element_tag[2].index == LAST) begin
        rotate_sbr = 18'h38000;
        rotate_sbi = '0;
      end else begin
        rotate_sbr = row_rdata[41:24];
        rotate_sbi = row_rdata[17:0];
      end
    end else begin
      rotate_ur = row_rdata[47:24];
      rotate_ui = row_rdata[23:0];
      rotate_c = angle_c;
      rotate_sr = angle_sr;
      rotate_si = angle_si;
      rotate_cb = angle_cb;
      rotate_sbr = angle_sbr;
      rotate_sbi = angle_sbi;
    end
  end

  rotation_unit #(
    .TAG_WIDTH(TAG_WIDTH)
  ) u_rotation (
    .clk(gclk),
    .reset(clear),
    .scan_en(scan_en),
    .in_valid(rotate_valid),
    .in_tag(rotate_tag),
    .in_round(~element_tag[2].back),
    .in_rr(rotate_rr),
    .in_ri(rotate_ri),
    .in_ur(rotate_ur),
    .in_ui(rotate_ui),
    .in_c(rotate_c),
    .in_sr(rotate_sr),
    .in_si(rotate_si),
    .in_cb(rotate_cb),
    .in_sbr(rotate_sbr),
    .in_sbi(rotate_sbi),
    .sum_valid(sum_valid),
    .sum_tag(sum_tag),
    .sum_ur(sum_ur),
    .sum_ui(sum_ui),
    .out_valid(out_valid),
    .out_tag(out_tag),
    .out_rr(out_rr),
    .out_ri(out_ri),
    .out_ur(out_ur),
    .out_ui(out_ui)
  );

  // WRITE-BACK TRANSPORT
  logic        writeback_valid;
  logic [2:0]  writeback_bank;
  logic [7:0]  writeback_address;
  logic [4:0]  writeback_index;
  logic [47:0] writeback_factor;
  logic [47:0] writeback_row;

  always_ff @(posedge gclk) begin
    if (clear) begin
      writeback_valid <= 1'b0;
    end else begin
      writeback_valid <= out_valid && !out_tag.back;
    end
  end

  // Every reader of the write-back registers waits for writeback_valid, so they load on every edge of a gate
  // that opens exactly on out_valid.
  clock_gate #(
    .RESET(1'b0)
  ) u_writeback_gate (
    .clk(gclk),
    .enable(out_valid),
    .reset(1'b0),
    .test_enable(scan_en),
    .gclk(writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    writeback_bank <= out_tag.bank;
    writeback_address <= out_tag.address;
    writeback_index <= out_tag.index;
    writeback_factor <= {out_rr, out_ri};
    writeback_row <= {out_ur, out_ui};
  end

  // ANGLE UNIT
  logic        angle_diag_valid;
  logic [23:0] angle_diag;
  logic        prep_empty;
  logic        angle_start_window;
  logic        angle_start;
  logic [23:0] angle_start_ur;
  logic [23:0] angle_start_ui;
  logic        root_valid;
  logic [23:0] root;
  logic        divide_start;
  logic [49:0] dividend_r;
  logic [49:0] dividend_i;
  logic [23:0] divisor;
  logic        quotient_valid;
  logic [17:0] quotient_r;
  logic [17:0] quotient_i;

  logic [63:0] factor_word_side;

  assign angle_diag_valid = side_valid[2] && !side_divisor[2];
  assign angle_diag = factor_word_side[47:24];

  always_comb begin
    factor_word_side = '0;
    for (int bank = 0; bank < 3; bank++) begin
      if (side_bank[2][bank]) begin
        factor_word_side = bank_rdata[bank];
      end
    end
  end

  assign angle_start_window = start_valid[2] || out_valid;

  // the first output of step i is element i+1, whose angle comes next
  always_comb begin
    if (start_valid[2]) begin
      angle_start = 1'b1;
      angle_start_ur = row_rdata[47:24];
      angle_start_ui = row_rdata[23:0];
    end else begin
      angle_start = out_valid && !out_tag.back && out_tag.first && out_tag.index != LAST;
      angle_start_ur = out_ur;
      angle_start_ui = out_ui;
    end
  end

  angle_unit u_angle (
    .clk(gclk),
    .reset(clear),
    .scan_en(scan_en),
    .beta(beta),
    .diag_valid(angle_diag_valid),
    .diag(angle_diag),
    .prep_empty(prep_empty),
    .start_window(angle_start_window),
    .start(angle_start),
    .start_ur(angle_start_ur),
    .start_ui(angle_start_ui),
    .root_valid(root_valid),
    .root(root),
    .angle_valid(angle_valid),
    .c(angle_c),
    .sr(angle_sr),
    .si(angle_si),
    .cb(angle_cb),
    .sbr(angle_sbr),
    .sbi(angle_sbi),
    .divide_start(divide_start),
    .dividend_r(dividend_r),
    .dividend_i(dividend_i),
    .divisor(divisor),
    .quotient_valid(quotient_valid),
    .quotient_r(quotient_r),
    .quotient_i(quotient_i)
  );

  // SIDE REQUESTS
  // The next diagonal is read, and the new diagonal written, in a cycle when neither the
  // element stream nor the write-back uses that bank.
  logic       fetch_pending;
  logic [2:0] fetch_bank;
  logic [7:0] fetch_address;
  logic       fetch_divisor;
  logic       fetch_busy;
  logic       diagonal_pending;
  logic [2:0] diagonal_bank;
  logic [7:0] diagonal_address;
  logic [23:0] diagonal_value;

  // REQUEST ARBITRATION
  logic       clearing;
  logic [4:0] clear_offset;
  logic [2:0] writeback_hit;
  logic [2:0] stream_hit;
  logic [2:0] clear_hit;
  logic [2:0] diagonal_hit;
  logic [2:0] fetch_hit;
  logic [2:0] read_request;
  logic [2:0] write_request;

  assign clearing = mode == MODE_CLEAR && !clear_finished;

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      writeback_hit[bank] = writeback_valid && writeback_bank[bank];
      stream_hit[bank] = stream_active && stream_bank[bank];
      clear_hit[bank] = clearing && clear_offset < count[bank];
      diagonal_hit[bank] = diagonal_pending && diagonal_bank[bank] && !writeback_hit[bank] && !stream_hit[bank];
      fetch_hit[bank] = fetch_pending && fetch_bank[bank] && !writeback_hit[bank] && !stream_hit[bank]
                      && !diagonal_hit[bank];
      read_request[bank] = stream_hit[bank] || fetch_hit[bank];
      write_request[bank] = writeback_hit[bank] || clear_hit[bank] || diagonal_hit[bank];
    end
  end

  always_ff @(posedge gclk) begin
    if (clear) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      for (int bank = 0; bank < 3; bank++) begin
        bank_ce[bank] <= read_request[bank] || write_request[bank];
        bank_we[bank] <= write_request[bank];
      end
    end
  end

  assign bank_enable = writeback_valid || stream_active || clearing || diagonal_pending || fetch_pending;

  clock_gate #(
    .RESET(1'b0)
  ) u_bank_gate (
    .clk(gclk),
    .enable(bank_enable),
    .reset(1'b0),
    .test_enable(scan_en),
    .gclk(bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    for (int bank = 0; bank < 3; bank++) begin
      if (writeback_hit[bank]) begin
        bank_addr[bank] <= writeback_address;
        bank_wdata[bank] <= {16'd0, writeback_factor};
      end else if (stream_hit[bank]) begin
        bank_addr[bank] <= stream_pointer[bank];
      end else if (clear_hit[bank]) begin
        bank_addr[bank] <= base[bank] + 8'(clear_offset);
        bank_wdata[bank] <= (phase[bank] && clear_offset == '0) ? {16'd0, DELTA, 24'd0} : '0;
      end else if (diagonal_hit[bank]) begin
        bank_addr[bank] <= diagonal_address;
        bank_wdata[bank] <= {16'd0, diagonal_value, 24'd0};
      end else if (fetch_hit[bank]) begin
        bank_addr[bank] <= fetch_address;
      end
    end
  end

  // One port per bank: a read and a write, or two writes, must never be requested in one cycle.
  always_ff @(posedge gclk) begin
    if (!clear) begin
      for (int bank = 0; bank < 3; bank++) begin
        assert (!(read_request[bank] && write_request[bank]));
        assert (!(writeback_hit[bank] && (stream_hit[bank] || clear_hit[bank])));
      end
    end
  end

  // tag pipelines
  always_ff @(posedge gclk) begin
    if (clear) begin
      for (int stage = 0; stage < 3; stage++) begin
        element_valid[stage] <= 1'b0;
        side_valid[stage] <= 1'b0;
        start_valid[stage] <= 1'b0;
      end
    end else begin
      element_valid[0] <= stream_active;
      side_valid[0] <= |fetch_hit;
      start_valid[0] <= start_read;
      for (int stage = 1; stage < 3; stage++) begin
        element_valid[stage] <= element_valid[stage-1];
        side_valid[stage] <= side_valid[stage-1];
        start_valid[stage] <= start_valid[stage-1];
      end
    end
  end

  // The rotation operands take the element tag only under element_valid[2], so each stage loads on every edge
  // of a gate that opens exactly on its valid.
  for (genvar stage = 0; stage < 3; stage++) begin : g_element_stage
    logic         load;
    element_tag_t incoming;
    element_tag_t held;

    if (stage == 0) begin : g_first
      assign load = stream_active;
      assign incoming = '{back: stream_back, first: stream_first, index: stream_index, bank: stream_bank,
                          address: stream_address};
    end else begin : g_next
      assign load = element_valid[stage-1];
      assign incoming = element_tag[stage-1];
    end

    clock_gate #(
      .RESET(1'b0)
    ) u_element_gate (
      .clk(gclk),
      .enable(load),
      .reset(1'b0),
      .test_enable(scan_en),
      .gclk(element_clk[stage])
    );

    always_ff @(posedge element_clk[stage]) begin
      held <= incoming;
    end

    assign element_tag[stage] = held;
  end

  always_ff @(posedge gclk) begin
    side_bank[0] <= fetch_bank;
    side_divisor[0] <= fetch_divisor;
    for (int stage = 1; stage < 3; stage++) begin
      side_bank[stage] <= side_bank[stage-1];
      side_divisor[stage] <= side_divisor[stage-1];
    end
  end

  // CLEAR PASS
  logic clear_row_done;

  assign clear_row_done = 5'(clear_offset + 5'd1) >= count[0] && 5'(clear_offset + 5'd1) >= count[1]
                        && 5'(clear_offset + 5'd1) >= count[2];

  always_ff @(posedge gclk) begin
    if (clear) begin
      clear_offset <= '0;
      clear_finished <= 1'b0;
    end else if (clearing) begin
      if (clear_row_done) begin
        clear_offset <= '0;
        if (step == LAST_STEP) begin
          clear_finished <= 1'b1;
        end
      end else begin
        clear_offset <= clear_offset + 5'd1;
      end
    end
  end

  // ROW LOADER
  typedef enum logic [2:0] {
    LOAD_IDLE,
    LOAD_READ,
    LOAD_WAIT,
    LOAD_WRITE,
    LOAD_FULL
  } load_state_t;

  load_state_t  load_state;
  logic [7:0]   load_row;
  logic [2:0]   load_tap;
  logic [2:0]   load_term;
  logic [4:0]   load_element;
  logic         load_buffer;
  logic [8:0]   load_rows_left;
  logic [1:0]   load_wait;
  logic [223:0] capture_word;
  logic [1:0]   loaded;
  logic         load_write;
  logic [4:0]   load_write_index;
  logic [31:0]  load_sample;
  logic         row_done;
  logic         current_buffer;

  always_comb begin
    case (load_term)
      3'd0: load_sample = capture_word[31:0];
      3'd1: load_sample = capture_word[63:32];
      3'd2: load_sample = capture_word[95:64];
      3'd3: load_sample = capture_word[127:96];
      3'd4: load_sample = capture_word[159:128];
      3'd5: load_sample = capture_word[191:160];
      default: load_sample = capture_word[223:192];
    endcase
  end
  assign load_write_index = load_term == 3'd6 ? LAST : load_element;
  assign load_write = load_state == LOAD_WRITE && !writeback_valid;

  always_ff @(posedge gclk) begin
    if (clear) begin
      load_state <= LOAD_IDLE;
      cap_rd_en <= 1'b0;
      loaded <= '0;
    end else begin
      cap_rd_en <= 1'b0;
      if (row_done) begin
        loaded[current_buffer] <= 1'b0;
      end
      case (load_state)
        LOAD_IDLE: begin
          if (mode == MODE_IDLE && ready_pending) begin
            load_row <= 8'(M - 1);
            load_rows_left <= length - 9'(M - 1);
            load_buffer <= 1'b0;
            load_tap <= '0;
            load_element <= '0;
            load_state <= LOAD_READ;
          end
        end
        LOAD_READ: begin
          cap_rd_en <= 1'b1;
          cap_rd_addr <= load_row - 8'(load_tap);
          load_wait <= '0;
          load_state <= LOAD_WAIT;
        end
        LOAD_WAIT: begin
          load_wait <= load_wait + 2'd1;
          if (load_wait == 2'd3) begin
            load_term <= load_tap == '0 ? 3'd6 : 3'd0;
            load_state <= LOAD_WRITE;
          end
        end
        LOAD_WRITE: begin
          if (load_write) begin
            load_term <= load_term == 3'd6 ? 3'd0 : load_term + 3'd1;
            if (load_term != 3'd6) begin
              load_element <= load_element + 5'd1;
            end
            if (load_term == 3'd5) begin
              if (load_tap == 3'(M - 1)) begin
                loaded[load_buffer] <= 1'b1;
                load_buffer <= ~load_buffer;
                load_row <= load_row + 8'd1;
                load_rows_left <= load_rows_left - 9'd1;
                load_tap <= '0;
                load_element <= '0;
                load_state <= load_rows_left == 9'd1 ? LOAD_IDLE : LOAD_FULL;
              end else begin
                load_tap <= load_tap + 3'd1;
                load_state <= LOAD_READ;
              end
            end
          end
        end
        default: begin
          if (!loaded[load_buffer]) begin
            load_state <= LOAD_READ;
          end
        end
      endcase
    end
  end

  assign capture_enable = load_state == LOAD_WAIT && load_wait == 2'd3;

  clock_gate #(
    .RESET(1'b0)
  ) u_capture_gate (
    .clk(gclk),
    .enable(capture_enable),
    .reset(1'b0),
    .test_enable(scan_en),
    .gclk(capture_clk)
  );

  // A clear in the read's last wait cycle opens the gate but must not load the word
  always_ff @(posedge capture_clk) begin
    if (!clear && capture_enable) begin
      capture_word <= cap_rd_data[223:0];
    end
  end

  // ROW ENGINE
  typedef enum logic [3:0] {
    ENGINE_IDLE,
    ENGINE_ANGLE,
    ENGINE_STREAM,
    ENGINE_END,
    BACK_SETUP,
    BACK_LAUNCH,
    BACK_STREAM,
    BACK_DRAIN,
    BACK_DIVIDE
  } engine_state_t;

  engine_state_t engine_state;
  logic [8:0]    rows_left;
  logic          angle_ready;
  logic [5:0]    in_flight;
  logic [4:0]    fetch_step;
  logic [2:0]    fetch_phase;
  logic [4:0]    root_step;
  logic [2:0]    root_phase;
  logic          element_done;
  logic          stream_last;
  logic          store_weight;
  logic          back_start;
  logic          accumulate;
  logic          settle;

  assign stream_last = stream_active && stream_index == LAST;
  assign element_done = writeback_valid || (sum_valid && sum_tag.back);
  assign start_read = engine_state == ENGINE_IDLE && mode == MODE_ROWS && loaded[current_buffer]
                      && !rows_finished;
  assign row_done = engine_state == ENGINE_END && in_flight == '0 && !diagonal_pending;
  assign back_start = mode == MODE_ROWS && rows_finished && !low_row;

  always_comb begin
    address_init = start_read;
    address_advance = (clearing && clear_row_done) || (engine_state == ENGINE_STREAM && stream_last);
    address_retreat = engine_state == BACK_SETUP;
    stream_go = (engine_state == ENGINE_ANGLE && (angle_ready || angle_valid) && in_flight == '0 && !stream_active)
              || engine_state == BACK_LAUNCH;
  end

  always_ff @(posedge gclk) begin
    if (clear) begin
      engine_state <= ENGINE_IDLE;
      in_flight <= '0;
      angle_ready <= 1'b0;
      current_buffer <= 1'b0;
      rows_finished <= 1'b0;
      back_finished <= 1'b0;
      low_row <= 1'b0;
      stream_back <= 1'b0;
      settle <= 1'b0;
    end else begin
      in_flight <= in_flight + 6'(stream_active) - 6'(element_done);
      back_finished <= 1'b0;
      if (angle_valid) begin
        angle_ready <= 1'b1;
      end
      if (root_valid && root < LOW_LIMIT) begin
        low_row <= 1'b1;
      end
      case (engine_state)
        ENGINE_IDLE: begin
          if (mode == MODE_IDLE && ready_pending) begin
            rows_left <= length - 9'(M - 1);
            current_buffer <= 1'b0;
            rows_finished <= 1'b0;
          end
          if (start_read) begin
            low_row <= 1'b0;
            engine_state <= ENGINE_ANGLE;
          end
          if (back_start) begin
            rows_finished <= 1'b0;
            stream_back <= 1'b1;
            engine_state <= BACK_SETUP;
          end
        end
        ENGINE_ANGLE: begin
          if (stream_go) begin
            angle_ready <= 1'b0;
            engine_state <= ENGINE_STREAM;
          end
        end
        ENGINE_STREAM: begin
          if (stream_last) begin
            engine_state <= step == LAST_STEP ? ENGINE_END : ENGINE_ANGLE;
          end
        end
        ENGINE_END: begin
          if (row_done) begin
            current_buffer <= ~current_buffer;
            rows_left <= rows_left - 9'd1;
            if (rows_left == 9'd1) begin
              rows_finished <= 1'b1;
            end
            engine_state <= ENGINE_IDLE;
          end
        end
        BACK_SETUP: begin
          engine_state <= BACK_LAUNCH;
        end
        BACK_LAUNCH: begin
          engine_state <= BACK_STREAM;
        end
        BACK_STREAM: begin
          if (stream_last) begin
            engine_state <= BACK_DRAIN;
          end
        end
        BACK_DRAIN: begin
          settle <= in_flight == '0 && !fetch_busy;
          if (settle) begin
            settle <= 1'b0;
            engine_state <= BACK_DIVIDE;
          end
        end
        default: begin
          if (store_weight) begin
            if (step == '0) begin
              back_finished <= 1'b1;
              stream_back <= 1'b0;
              engine_state <= ENGINE_IDLE;
            end else begin
              engine_state <= BACK_SETUP;
            end
          end
        end
      endcase
    end
  end

  // diagonal prefetch and write
  always_ff @(posedge gclk) begin
    if (clear) begin
      fetch_pending <= 1'b0;
      fetch_busy <= 1'b0;
      diagonal_pending <= 1'b0;
      fetch_step <= '0;
      fetch_phase <= 3'b001;
      root_step <= '0;
      root_phase <= 3'b001;
    end else begin
      if (|fetch_hit) begin
        fetch_pending <= 1'b0;
      end
      if (side_valid[2]) begin
        fetch_busy <= 1'b0;
      end
      if (|diagonal_hit) begin
        diagonal_pending <= 1'b0;
      end
      if (start_read) begin
        fetch_step <= '0;
        fetch_phase <= 3'b001;
        root_step <= '0;
        root_phase <= 3'b001;
      end else if (engine_state != ENGINE_IDLE && !stream_back && fetch_step != LAST && prep_empty
                   && !fetch_busy) begin
        fetch_pending <= 1'b1;
        fetch_busy <= 1'b1;
        fetch_bank <= fetch_phase;
        fetch_address <= DIAGONAL[8*fetch_step+:8];
        fetch_divisor <= 1'b0;
        fetch_step <= fetch_step + 5'd1;
        fetch_phase <= rotate_up(fetch_phase);
      end else if (engine_state == BACK_SETUP) begin
        fetch_pending <= 1'b1;
        fetch_busy <= 1'b1;
        fetch_bank <= phase_back;
        fetch_address <= DIAGONAL[8*step_back+:8];
        fetch_divisor <= 1'b1;
      end
      if (root_valid) begin
        diagonal_pending <= 1'b1;
        diagonal_bank <= root_phase;
        diagonal_address <= DIAGONAL[8*root_step+:8];
        diagonal_value <= root;
        root_step <= root_step + 5'd1;
        root_phase <= rotate_up(root_phase);
      end
    end
  end

  // BACK-SUBSTITUTION
  logic [24:0] sum_low_r;
  logic [24:0] sum_low_i;
  logic [24:0] sum_high_r;
  logic [24:0] sum_high_i;
  logic [24:0] carry_high_r;
  logic [24:0] carry_high_i;
  logic        carry_r;
  logic        carry_i;
  logic [49:0] wide_ur;
  logic [49:0] wide_ui;

  assign accumulate = sum_valid && sum_tag.back;
  assign wide_ur = {{6{sum_ur[43]}}, sum_ur};
  assign wide_ui = {{6{sum_ui[43]}}, sum_ui};

  // The 50-bit sums are kept in two halves, the upper half one cycle behind.
  always_ff @(posedge gclk) begin
    if (engine_state == BACK_SETUP) begin
      sum_low_r <= '0;
      sum_low_i <= '0;
      sum_high_r <= '0;
      sum_high_i <= '0;
      carry_high_r <= '0;
      carry_high_i <= '0;
      carry_r <= 1'b0;
      carry_i <= 1'b0;
    end else begin
      if (accumulate) begin
        {carry_r, sum_low_r} <= {1'b0, sum_low_r} + {1'b0, wide_ur[24:0]};
        {carry_i, sum_low_i} <= {1'b0, sum_low_i} + {1'b0, wide_ui[24:0]};
        carry_high_r <= wide_ur[49:25];
        carry_high_i <= wide_ui[49:25];
      end else begin
        carry_r <= 1'b0;
        carry_i <= 1'b0;
        carry_high_r <= '0;
        carry_high_i <= '0;
      end
      sum_high_r <= sum_high_r + carry_high_r + 25'(carry_r);
      sum_high_i <= sum_high_i + carry_high_i + 25'(carry_i);
    end
  end

  clock_gate #(
    .RESET(1'b0)
  ) u_divisor_gate (
    .clk(gclk),
    .enable(side_valid[2] && side_divisor[2]),
    .reset(1'b0),
    .test_enable(scan_en),
    .gclk(divisor_clk)
  );

  always_ff @(posedge divisor_clk) begin
    divisor <= factor_word_side[47:24];
  end

  assign dividend_r = {sum_high_r, sum_low_r};
  assign dividend_i = {sum_high_i, sum_low_i};
  assign divide_start = engine_state == BACK_DRAIN && settle;
  assign store_weight = engine_state == BACK_DIVIDE && quotient_valid;

  // COEFFICIENTS
  always_ff @(posedge gclk) begin
    if (clear) begin
      coef_we <= 1'b0;
    end else begin
      coef_we <= store_weight;
    end
  end

  clock_gate #(
    .RESET(1'b0)
  ) u_coefficient_gate (
    .clk(gclk),
    .enable(store_weight),
    .reset(1'b0),
    .test_enable(scan_en),
    .gclk(coefficient_clk)
  );

  // The coefficient index and data keep their load condition. The filter's shadow bank takes them one edge
  // after store_weight, and without the condition the proof that a stuck-open gate reaches no output does not
  // settle.
  always_ff @(posedge coefficient_clk) begin
    if (store_weight) begin
      coef_index <= step;
      coef_data <= {quotient_r, quotient_i};
    end
  end

  // ROW MEMORY REQUESTS
  // Rotation write-back has the write port first; the loader fills its row in the other cycles.
  always_ff @(posedge gclk) begin
    if (clear) begin
      row_ren <= 1'b0;
      row_wen <= 1'b0;
    end else begin
      row_ren <= start_read || (stream_active && (!stream_back || stream_index != LAST));
      row_wen <= writeback_valid || store_weight || load_write;
    end
  end

  always_ff @(posedge gclk) begin
    if (start_read) begin
      row_raddr <= {current_buffer, 5'd0};
    end else if (stream_back) begin
      row_raddr <= {1'b0, stream_index};
    end else begin
      row_raddr <= {current_buffer, stream_index};
    end

    if (writeback_valid) begin
      row_waddr <= {current_buffer, writeback_index};
      row_wdata <= {16'd0, writeback_row};
    end else if (store_weight) begin
      row_waddr <= {1'b0, step};
      row_wdata <= {16'd0, {6{quotient_r[17]}}, quotient_r, {6{quotient_i[17]}}, quotient_i};
    end else begin
      row_waddr <= {load_buffer, load_write_index};
      row_wdata <= {16'd0, {8{load_sample[31]}}, load_sample[31:16], {8{load_sample[15]}}, load_sample[15:0]};
    end
  end

  always_ff @(posedge gclk) begin
    if (!clear) begin
      assert (!(row_ren && row_wen && row_raddr == row_waddr));
    end
  end

endmodule

`timescale 1ns/1ps

module canceller_tb;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        tx_valid = 1'b0;
  logic [31:0] tx_data = 32'd0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = 16'd0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic [1:0]  node_id = 2'd2;
  logic        dl_valid = 1'b0;
  logic [31:0] dl_data = 32'd0;
  logic        clean_valid;
  logic [31:0] clean_data;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = 12'd0;
  logic [11:0] scan_out;

  canceller dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .tx_valid       (tx_valid),
    .tx_data        (tx_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .node_id        (node_id),
    .dl_valid       (dl_valid),
    .dl_data        (dl_data),
    .clean_valid    (clean_valid),
    .clean_data     (clean_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // TYPES
  localparam logic [1:0] CLASS_ACCEPT = 2'd0;
  localparam logic [1:0] CLASS_REJECT = 2'd1;
  localparam logic [1:0] CLASS_MAYBE = 2'd2;

  localparam int CHECK_PASS = 0;
  localparam int CHECK_CANDIDATES = 1;
  localparam int CHECK_LOOSE = 2;
  localparam int CHECK_ENABLE = 3;
  localparam int CHECK_SWITCH = 4;
  localparam int CHECK_ALIGNED = 5;
  localparam int CHECK_BURST = 6;

  typedef struct packed {
    longint      tick;
    logic [31:0] dl;
    int          g;
    logic [1:0]  cls;
    logic [2:0]  check;
  } strobe_t;

  typedef struct packed {
    logic        valid;
    logic [15:0] data;
    int          tag;
  } ring_word_t;

  // CONSTANTS
  localparam int SAMPLE_CYCLES = 18;
  localparam real RING_PERIOD = 10.0;
  localparam real RESET_MIN_NS = 50.0;

  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_DELAY = 12'h001;
  localparam logic [11:0] ADDR_NCO2 = 12'h002;
  localparam logic [11:0] ADDR_NCO3 = 12'h003;
  localparam logic [11:0] ADDR_BLOCK_LEN = 12'h004;
  localparam logic [11:0] ADDR_FORGET = 12'h005;
  localparam logic [11:0] ADDR_STATUS = 12'h008;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_RESPONSE = 2'd2;
  localparam logic [1:0] OP_DONE = 2'd3;

  // Commit of a ring write to the first strobe that uses it (Canceller interface, Timing of configuration).
  localparam real WRITE_TO_USE_LIMIT_NS = 49.0;
  // First configuration load after the rise of rst_n (same section).
  localparam real FIRST_LOAD_NS = 34.0;

  // RUN SETTINGS
  string test_name = "workload";
  real   clk_period = 0.904;
  real   ring_offset = 1.3;
  int    seed = 1;

  // ERRORS AND END OF RUN
  int errors = 0;
  int checked_samples = 0;
  int tests_left = 0;      // tests of the +test list after this one
  int list_errors = 0;     // errors of the tests before it

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, tick, message);
    if (errors == 40) $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void report_test();
    $display("checked %0d cleaned samples, %0d ring words, %0d ring commits, %0d STATUS polls; %0d errors",
             checked_samples, ring_words_out, ring_commits, polls_judged, errors);
  endfunction

  function automatic void finish_run();
    int total;
    if (tests_left > 0)
      fail($sformatf("run %s stopped the simulation, %0d tests of the list not run", test_name, tests_left));
    report_test();
    total = errors + list_errors;
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", total);
    $finish;
  endfunction

  // VECTORS
  localparam int HEADER_WORDS = 256;
  localparam int VECTOR_WORDS = 1 << 17;
  localparam logic [31:0] VECTOR_MAGIC = 32'h43414E43;

  logic [31:0] vectors [VECTOR_WORDS];
  int case_taps = 0;
  int case_count = 0;
  int case_gap_start = 0;
  int case_gap_end = 0;
  int case_arrays = 0;
  int tx_base = 0;
  int dl_base = 0;
  int array_base [28];
  int array_start [28];
  int array_length [28];
  int array_epoch [28];
  int array_fill [28];
  int array_block [28];
  int array_block_len [28];
  int array_flags [28];
  int array_rows [28];
  logic [31:0] case_control = 0;
  logic [31:0] case_delay = 0;
  logic [31:0] case_nco2 = 0;
  logic [31:0] case_nco3 = 0;
  logic [31:0] case_block_len = 0;
  logic [31:0] case_forget = 0;
  int case_parameter [6];
  int case_row_cycles = 0;
  real model_before_db = 0.0;
  real model_after_db = 0.0;

  task automatic load_case(input string name);
    string path;
    int stored;
    int base;
    string folder;
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases";
    path = {folder, "/", name, ".hex"};
    for (int i = 0; i < HEADER_WORDS; i++) vectors[i] = 32'd0;
    $readmemh(path, vectors);
    if (vectors[0] != VECTOR_MAGIC || vectors[1] != 32'd1) begin
      fail($sformatf("cannot read the vector file %s", path));
      finish_run();
    end
    case_taps = int'(vectors[2]);
    case_count = int'(vectors[3]);
    case_gap_start = int'(vectors[4]);
    case_gap_end = int'(vectors[5]);
    case_arrays = int'(vectors[6]);
    case_control = vectors[8];
    case_delay = vectors[9];
    case_nco2 = vectors[10];
    case_nco3 = vectors[11];
    case_block_len = vectors[12];
    case_forget = vectors[13];
    for (int i = 0; i < 6; i++) case_parameter[i] = int'(vectors[14 + i]);
    model_before_db = real'($signed(vectors[20])) / 100.0;
    model_after_db = real'($signed(vectors[21])) / 100.0;
    case_row_cycles = int'(vectors[22]);
    if (case_row_cycles <= 0) begin
      fail($sformatf("vector file %s carries no bound on solver cycles a row", path));
      finish_run();
    end
    stored = case_gap_start + case_count - case_gap_end;
    tx_base = HEADER_WORDS;
    dl_base = HEADER_WORDS + stored;
    base = HEADER_WORDS + 2 * stored;
    for (int k = 0; k < case_arrays; k++) begin
      array_start[k] = int'(vectors[32 + 8 * k]);
      array_length[k] = int'(vectors[33 + 8 * k]);
      array_epoch[k] = int'(vectors[34 + 8 * k]);
      array_fill[k] = int'(vectors[35 + 8 * k]);
      array_block[k] = int'(vectors[36 + 8 * k]);
      array_block_len[k] = int'(vectors[37 + 8 * k]);
      array_flags[k] = int'(vectors[38 + 8 * k]);
      array_rows[k] = int'(vectors[39 + 8 * k]);
      array_base[k] = base;
      base += array_length[k];
    end
    if (base > VECTOR_WORDS) begin
      fail($sformatf("vector file %s is larger than the bench's memory", path));
      finish_run();
    end
    $display("case %s: %0d samples, %0d expectation arrays, first block at %0d, L %0d, %0d rows, swap by sample %0d",
             name, case_count, case_arrays, array_block[0], array_block_len[0], array_rows[0], swap_by(0));
  endtask

  // SWAP WINDOWS
  // The first sample cleaned with a new bank comes up to five samples after the swap.
  localparam int SWAP_SLACK_SAMPLES = 8;

  // Samples from block end to swap
  function automatic int solve_window(int k);
    return (array_rows[k] * case_row_cycles + SAMPLE_CYCLES - 1) / SAMPLE_CYCLES + SWAP_SLACK_SAMPLES;
  endfunction

  // Last sample of the first swap
  function automatic int swap_by(int k);
    return array_epoch[k] + array_block[k] + array_block_len[k] + solve_window(k);
  endfunction

  // A case too short for the window it is judged in fails rather than passing on a shorter one.
  function automatic void need_room(string what, int last, int limit);
    if (last > limit) fail($sformatf("the case has no room for %s: it needs sample %0d, the limit is %0d", what, last, limit));
  endfunction

  function automatic logic [31:0] stored_word(int base, int g);
    if (g < 0 || g >= case_count) return 32'd0;
    if (g < case_gap_start) return vectors[base + g];
    if (g < case_gap_end) return 32'd0;
    return vectors[base + case_gap_start + g - case_gap_end];
  endfunction

  function automatic logic [31:0] tx_word(int g);
    return stored_word(tx_base, g);
  endfunction

  function automatic logic [31:0] dl_word(int g);
    return stored_word(dl_base, g);
  endfunction

  // Outside its stored range an expectation array is pass-through.
  function automatic logic [31:0] expected_word(int k, int g, logic [31:0] dl);
    if (k < 0 || g < array_start[k] || g >= array_start[k] + array_length[k]) return dl;
    return vectors[array_base[k] + g - array_start[k]];
  endfunction

  function automatic real sample_power(logic [31:0] word);
    real i_part;
    real q_part;
    i_part = real'($signed(word[31:16]));
    q_part = real'($signed(word[15:0]));
    return i_part * i_part + q_part * q_part;
  endfunction

  function automatic real power_dbfs(real sum, int count);
    if (count == 0 || sum <= 0.0) return -200.0;
    return 10.0 * $log10(sum / real'(count) / (32768.0 * 32768.0));
  endfunction

  // CLOCKS
  longint tick = 0;
  longint ring_tick = 0;

  task automatic start_clocks();
    fork
      begin
        #(clk_period / 2.0);
        forever #(clk_period / 2.0) clk = ~clk;
      end
      begin
        #(ring_offset);
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  endtask

  // RESET TRACKING
  longint rst_fall_tick = 0;
  longint rst_rise_tick = -1000;
  longint ring_fall_tick = 0;
  longint ring_rise_tick = -1000;
  bit     compute_unready = 1'b1;   // set by rst_n, cleared when READY has been read
  bit     ring_unsure = 1'b1;       // set by ring_rst_n, cleared once the defaults have surely landed

  strobe_t strobes [$];

  always @(negedge rst_n) begin
    rst_fall_tick = tick;
    drop_times.delete();
    compute_unready = 1'b1;
    for (int i = 0; i < strobes.size(); i++) begin
      if (strobes[i].cls == CLASS_ACCEPT) strobes[i].cls = CLASS_MAYBE;
    end
  end

  always @(posedge rst_n) rst_rise_tick = tick;

  // The compute side keeps its configuration through a ring reset, so strobes are still accepted, with
  // either the old or the reset configuration until the reset values have landed.
  always @(negedge ring_rst_n) begin
    ring_fall_tick = ring_tick;
    ring_unsure = 1'b1;
    for (int i = 0; i < strobes.size(); i++) strobes[i].check = 3'(CHECK_LOOSE);
  end

  always @(posedge ring_rst_n) ring_rise_tick = ring_tick;

  // RING REGISTER MODEL
  logic [31:0] ring_register [6];
  real         commit_time [int];
  real         last_commit_time = 0.0;
  logic [31:0] ring_response [int];
  int          ring_commits = 0;

  function automatic logic [31:0] register_mask(logic [11:0] address);
    case (address)
      ADDR_CONTROL: return 32'h0000_0003;
      ADDR_DELAY: return 32'h0000_00FF;
      ADDR_NCO2: return 32'h00FF_FFFF;
      ADDR_NCO3: return 32'h00FF_FFFF;
      ADDR_BLOCK_LEN: return 32'h0000_01FF;
      ADDR_FORGET: return 32'h0000_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void registers_to_default();
    ring_register[0] = 32'h0;
    ring_register[1] = 32'd5;
    ring_register[2] = 32'h0;
    ring_register[3] = 32'h0;
    ring_register[4] = 32'd64;
    ring_register[5] = 32'hFF00;
  endfunction

  function automatic logic [31:0] register_read(logic [11:0] address);
    if (address <= 12'h005) return ring_register[address[2:0]];
    return 32'h0;
  endfunction

  function automatic void register_commit(logic [11:0] address, logic [31:0] data, real when, int tag);
    if (address <= 12'h005) ring_register[address[2:0]] = data & register_mask(address);
    commit_time[tag] = when;
    last_commit_time = when;
    ring_commits++;
  endfunction

  // RING DRIVER
  ring_word_t ring_pending [$];
  ring_word_t ring_history [2];     // words driven one and two cycles ago
  real        ring_history_time [2];
  int         ring_tag_next = 1;
  real        tag_time [int];      // edge that samples the first word of a packet

  function automatic int new_tag();
    ring_tag_next++;
    return ring_tag_next;
  endfunction

  function automatic void ring_push(logic valid, logic [15:0] data, int tag);
    ring_word_t word;
    word.valid = valid;
    word.data = data;
    word.tag = tag;
    ring_pending.push_back(word);
  endfunction

  function automatic logic [15:0] header(logic [1:0] node, logic [1:0] op, logic [11:0] address);
    return {node, op, address};
  endfunction

  function automatic int post_write(logic [11:0] address, logic [31:0] data, logic [1:0] node);
    int tag;
    tag = new_tag();
    ring_push(1'b1, header(node, OP_WRITE, address), tag);
    ring_push(1'b1, data[31:16], tag);
    ring_push(1'b1, data[15:0], tag);
    ring_push(1'b0, 16'($urandom), tag);
    return tag;
  endfunction

  function automatic int post_read(logic [11:0] address, logic [1:0] node);
    int tag;
    tag = new_tag();
    ring_push(1'b1, header(node, OP_READ, address), tag);
    ring_push(1'b1, 16'($urandom), tag);
    ring_push(1'b1, 16'($urandom), tag);
    ring_push(1'b0, 16'($urandom), tag);
    return tag;
  endfunction

  task automatic wait_commit(input int tag, output real when);
    for (int i = 0; i < 200; i++) begin
      if (commit_time.exists(tag)) break;
      @(negedge ring_clk);
    end
    if (!commit_time.exists(tag)) begin
      fail("a ring write to this node did not commit");
      when = $realtime;
    end else begin
      when = commit_time[tag];
    end
  endtask

  task automatic ring_write(input logic [11:0] address, input logic [31:0] data);
    int tag;
    real when;
    tag = post_write(address, data, node_id);
    wait_commit(tag, when);
  endtask

  task automatic ring_read(input logic [11:0] address, output logic [31:0] data);
    int tag;
    tag = post_read(address, node_id);
    for (int i = 0; i < 400; i++) begin
      if (ring_response.exists(tag)) break;
      @(negedge ring_clk);
    end
    if (!ring_response.exists(tag)) begin
      fail($sformatf("no read response for address 0x%03x", address));
      data = 32'hDEAD_BEEF;
    end else begin
      data = ring_response[tag];
      ring_response.delete(tag);
    end
  endtask

  task automatic ring_idle(input int cycles);
    wait (ring_pending.size() == 0);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("register 0x%03x reads 0x%08x, expected 0x%08x", address, value, expected));
  endtask

  // RING MONITOR
  localparam int RING_ASSERT_WINDOW = 4;
  localparam int RING_RELEASE_WINDOW = 6;

  int          model_count = 0;
  bit          model_malformed = 1'b0;
  bit          model_wait_idle = 1'b1;
  bit          model_read = 1'b0;
  bit          model_write = 1'b0;
  bit          model_status = 1'b0;
  logic [11:0] model_address = 12'd0;
  logic [31:0] model_data = 32'd0;
  int          model_tag = 0;
  logic [15:0] model_response_high = 16'd0;
  int          ring_words_out = 0;

  function automatic void ring_model_reset();
    model_count = 0;
    model_malformed = 1'b0;
    model_wait_idle = 1'b1;
    model_read = 1'b0;
    model_write = 1'b0;
    registers_to_default();
  endfunction

  function automatic void ring_monitor_step();
    ring_word_t in_word;
    real        in_time;
    logic       expect_valid;
    logic [15:0] expect_data;
    bit         any_data;
    bit         may_drop;

    in_word = ring_history[1];
    in_time = ring_history_time[1];
    if (ring_tick < 5) return;

    if (!ring_rst_n && ring_tick >= ring_fall_tick + longint'(RING_ASSERT_WINDOW)) begin
      if (ring_out_valid) fail("ring_out_valid high during ring reset");
      ring_model_reset();
      return;
    end

    if (ring_rst_n && ring_tick <= ring_rise_tick + longint'(RING_RELEASE_WINDOW)) begin
      if (ring_out_valid && !(in_word.valid && ring_out_data == in_word.data))
        fail($sformatf("ring word 0x%04x after ring reset is neither dropped nor forwarded unchanged (in %0d/0x%04x)",
                       ring_out_data, in_word.valid, in_word.data));
      model_count = 0;
      model_malformed = 1'b0;
      model_read = 1'b0;
      model_write = 1'b0;
      model_wait_idle = in_word.valid;
      return;
    end

    may_drop = !ring_rst_n;
    expect_valid = in_word.valid;
    expect_data = in_word.data;
    any_data = 1'b0;

    if (!in_word.valid) begin
      if (model_count == 3 && !model_malformed && !model_wait_idle && model_write)
        register_commit(model_address, model_data, in_time + RING_PERIOD / 2.0, model_tag);
      model_count = 0;
      model_malformed = 1'b0;
      model_wait_idle = 1'b0;
      model_read = 1'b0;
      model_write = 1'b0;
    end else if (model_wait_idle || model_malformed) begin
      expect_data = in_word.data;
    end else if (model_count == 3) begin
      model_malformed = 1'b1;
    end else begin
      case (model_count)
        0: begin
          model_address = in_word.data[11:0];
          model_tag = in_word.tag;
          model_read = (in_word.data[15:14] == node_id) && (in_word.data[13:12] == OP_READ);
          model_write = (in_word.data[15:14] == node_id) && (in_word.data[13:12] == OP_WRITE);
          model_status = model_read && (in_word.data[11:0] == ADDR_STATUS);
          if (model_read) begin
            expect_data = header(in_word.data[15:14], OP_RESPONSE, in_word.data[11:0]);
            model_data = register_read(in_word.data[11:0]);
          end
          if (model_write) expect_data = header(in_word.data[15:14], OP_DONE, in_word.data[11:0]);
        end
        1: begin
          if (model_read) begin
            expect_data = model_data[31:16];
            any_data = model_status;
            model_response_high = ring_out_data;
          end
          if (model_write) model_data[31:16] = in_word.data;
        end
        default: begin
          if (model_read) begin
            expect_data = model_data[15:0];
            any_data = model_status;
            if (ring_out_valid && !may_drop) ring_response[model_tag] = {model_response_high, ring_out_data};
          end
          if (model_write) model_data[15:0] = in_word.data;
        end
      endcase
      model_count++;
    end

    if (may_drop && !ring_out_valid) return;
    if (ring_out_valid !== expect_valid) begin
      fail($sformatf("ring_out_valid %0d, expected %0d (input word 0x%04x two cycles before)",
                     ring_out_valid, expect_valid, in_word.data));
    end else if (expect_valid && !any_data && ring_out_data !== expect_data) begin
      fail($sformatf("ring_out_data 0x%04x, expected 0x%04x (input word 0x%04x, word %0d of its run)",
                     ring_out_data, expect_data, in_word.data, model_count));
    end
    if (ring_out_valid) ring_words_out++;
  endfunction

  always @(negedge ring_clk) begin
    ring_word_t next;
    ring_tick++;
    ring_monitor_step();

    next.valid = 1'b0;
    next.data = 16'($urandom);
    next.tag = 0;
    if (ring_pending.size() > 0) next = ring_pending.pop_front();
    if (next.valid && next.tag != 0 && !tag_time.exists(next.tag)) tag_time[next.tag] = $realtime + RING_PERIOD / 2.0;
    ring_in_valid = next.valid;
    ring_in_data = next.data;
    ring_history[1] = ring_history[0];
    ring_history[0] = next;
    ring_history_time[1] = ring_history_time[0];
    ring_history_time[0] = $realtime;
  end

  // STREAMS
  bit     stream_on = 1'b0;
  longint stream_start = 0;      // tick of the first downlink strobe
  int     phase_lead = 5;        // transmit strobe this many cycles before the downlink strobe
  int     dl_next = 0;
  int     tx_next = 0;
  int     tx_stop = -1;          // tx_valid low for stream samples tx_stop .. tx_resume - 1
  int     tx_resume = -1;
  int     schedule_array = -1;   // transmit timing of each sample from this array, phase_lead unused
  bit     tx_zero = 1'b0;        // tx_valid high with zero data
  bit     dl_zero = 1'b0;
  int     dl_pause = 0;          // downlink strobes after sample dl_pause_after come this many cycles later
  int     dl_pause_after = 1 << 30;
  int     check_mode = CHECK_PASS;
  longint last_accept_tick = -1000;
  longint extra_strobes [$];
  longint strobe_tick_of [int];
  real    strobe_time_of [int];
  int     extra_dropped = 0;
  real    drop_times [$];

  task automatic start_streams(input int lead, input int first_sample);
    @(negedge clk);
    phase_lead = lead;
    dl_next = first_sample;
    tx_next = first_sample;
    dl_pause = 0;
    dl_pause_after = 1 << 30;
    stream_start = tick + 2 * SAMPLE_CYCLES;
    stream_on = 1'b1;
  endtask

  // The last strobes are still in flight for three cycles, so wait for their checks.
  task automatic stop_streams();
    @(negedge clk);
    stream_on = 1'b0;
    repeat (6) @(negedge clk);
  endtask

  task automatic wait_sample(input int g);
    while (dl_next <= g) @(negedge clk);
  endtask

  task automatic wait_samples(input int count);
    wait_sample(dl_next + count - 1);
  endtask

  function automatic logic [1:0] classify();
    if (!rst_n) return (tick >= rst_fall_tick + 4) ? CLASS_REJECT : CLASS_MAYBE;
    if (tick - last_accept_tick < longint'(SAMPLE_CYCLES)) return CLASS_REJECT;
    if (compute_unready) begin
      if (tick <= rst_rise_tick + 2) return CLASS_REJECT;
      if (ring_unsure || real'(tick - rst_rise_tick) * clk_period < FIRST_LOAD_NS + 2.0 * clk_period) return CLASS_MAYBE;
    end
    return CLASS_ACCEPT;
  endfunction

  function automatic void send_strobe(logic [31:0] data, int g);
    strobe_t entry;
    entry.tick = tick;
    entry.dl = data;
    entry.g = g;
    entry.cls = classify();
    entry.check = (!ring_rst_n || ring_unsure) ? 3'(CHECK_LOOSE) : 3'(check_mode);
    if (entry.cls == CLASS_ACCEPT) last_accept_tick = tick;
    if (entry.cls == CLASS_REJECT && rst_n && !compute_unready && tick - last_accept_tick < longint'(SAMPLE_CYCLES))
      drop_times.push_back($realtime + clk_period / 2.0);
    if (g < 0) begin
      if (entry.cls == CLASS_REJECT) extra_dropped++;
    end
    dl_valid = 1'b1;
    dl_data = data;
    strobes.push_back(entry);
  endfunction

  // TRANSMIT SCHEDULE
  // A schedule word per sample holds its timing in bits 1:0 (on time, early, late, idle), its lead in
  // bits 12:8 and its phase in bits 20:16. Sample g is due lead cycles before the strobe of g, moved by one
  // cycle when early or late; a lead of 18 is the edge of the previous strobe. The stream starts at sample 0.
  localparam int TIMING_EARLY = 1;
  localparam int TIMING_LATE = 2;
  localparam int TIMING_IDLE = 3;

  function automatic logic [31:0] schedule_word(int g);
    if (schedule_array < 0 || g < 0 || g >= case_count) return 32'(TIMING_IDLE);
    return vectors[array_base[schedule_array] + g];
  endfunction

  function automatic int schedule_lead(int g);
    return int'(schedule_word(g)[12:8]);
  endfunction

  function automatic int schedule_phase(int g);
    return int'(schedule_word(g)[20:16]);
  endfunction

  function automatic longint scheduled_tick(int g);
    longint due;
    logic [31:0] word;
    word = schedule_word(g);
    due = longint'(SAMPLE_CYCLES) * longint'(g) - longint'(word[12:8]);
    if (word[1:0] == 2'(TIMING_EARLY)) due--;
    if (word[1:0] == 2'(TIMING_LATE)) due++;
    return due;
  endfunction

  // Gaps between transmit strobes sent to the schedule, 16 to 20 cycles and longer ones (index 0)
  int     scheduled_gaps [21];
  longint scheduled_last = -1;

  function automatic void scheduled_step(longint relative);
    int first;
    int gap;
    first = int'((relative - 1) / longint'(SAMPLE_CYCLES)) - 1;
    for (int g = first; g <= first + 3; g++) begin
      if (g < 0 || g >= case_count || schedule_word(g)[1:0] == 2'(TIMING_IDLE)) continue;
      if (scheduled_tick(g) == relative) begin
        tx_valid = 1'b1;
        tx_data = tx_word(g);
        tx_next = g + 1;
        if (scheduled_last >= 0) begin
          gap = (relative - scheduled_last > 20) ? 0 : int'(relative - scheduled_last);
          if (gap > 0 && gap < 16) fail($sformatf("scheduled transmit strobes %0d cycles apart", gap));
          else scheduled_gaps[gap]++;
        end
        scheduled_last = relative;
      end
    end
  endfunction

  // FIRST BURST STREAM
  // After a compute reset a probe strobe goes out on every edge until the block accepts one. That strobe is
  // sample 0 and marks the load, whose zeros fall 18, 36 and 54 cycles after it. The strobes of samples 1 on come
  // burst_shift cycles later than the grid of sample 0, and transmit sample g burst_lead cycles before strobe g,
  // from sample burst_zeros on.
  bit     probe_on = 1'b0;
  longint probe_first = -1;
  bit     burst_on = 1'b0;
  longint burst_load = 0;
  int     burst_offset = 0;
  int     burst_zeros = 0;
  int     burst_lead = 0;
  int     burst_shift = 0;
  int     burst_tx_next = 0;
  int     burst_array = 0;
  int     burst_timing_array = -1;
  int     burst_jitter_start = 1 << 30;

  // Sample burst_jitter_start + k takes the timing of word k, with no early sample at phase 0
  function automatic int burst_jitter(int g);
    int k;
    logic [1:0] timing;
    k = g - burst_jitter_start;
    if (burst_timing_array < 0 || k < 0 || k >= array_length[burst_timing_array]) return 0;
    timing = vectors[array_base[burst_timing_array] + k][1:0];
    if (timing == 2'(TIMING_LATE)) return 1;
    if (timing == 2'(TIMING_EARLY) && burst_lead > 0) return -1;
    return 0;
  endfunction

  function automatic longint burst_tx_tick(int g);
    int due;
    due = burst_shift + SAMPLE_CYCLES * g - burst_lead + burst_jitter(g);
    return burst_load + longint'(due);
  endfunction

  // A probe that is not accepted leaves no trace, and those after the accepted one count as drops.
  function automatic void send_probe();
    strobe_t entry;
    if (probe_first < 0) probe_first = tick;
    entry.tick = tick;
    entry.dl = dl_word(0);
    entry.g = 0;
    entry.cls = CLASS_MAYBE;
    entry.check = 3'(CHECK_PASS);
    dl_valid = 1'b1;
    dl_data = entry.dl;
    strobes.push_back(entry);
  endfunction

  function automatic void burst_step();
    longint relative;
    if (burst_tx_next < case_count && tick == burst_tx_tick(burst_tx_next)) begin
      tx_valid = 1'b1;
      tx_data = tx_word(burst_tx_next);
      burst_tx_next++;
    end
    relative = tick - burst_load - longint'(burst_shift);
    if (relative > 0 && relative % longint'(SAMPLE_CYCLES) == 0 && dl_next < case_count) begin
      send_strobe(dl_word(dl_next), dl_next);
      dl_next++;
    end
  endfunction

  function automatic void stream_step();
    longint relative;
    longint dl_relative;
    bit     dl_due;
    tx_valid = 1'b0;
    tx_data = $urandom;
    dl_valid = 1'b0;
    dl_data = $urandom;
    if (probe_on && rst_n) send_probe();
    if (burst_on) burst_step();
    if (stream_on) begin
      relative = tick - stream_start;
      if (schedule_array >= 0) begin
        scheduled_step(relative);
      end else if (relative + longint'(phase_lead) >= 0
                   && (relative + longint'(phase_lead)) % longint'(SAMPLE_CYCLES) == 0) begin
        if (!(tx_next >= tx_stop && tx_next < tx_resume)) begin
          tx_valid = 1'b1;
          tx_data = tx_zero ? 32'd0 : tx_word(tx_next);
        end
        tx_next++;
      end
      dl_relative = relative;
      if (dl_next > dl_pause_after) dl_relative = relative - longint'(dl_pause);
      dl_due = dl_relative >= 0 && dl_relative % longint'(SAMPLE_CYCLES) == 0;
      if (dl_next > dl_pause_after && dl_relative <= longint'(SAMPLE_CYCLES) * longint'(dl_pause_after)) dl_due = 1'b0;
      if (dl_due) begin
        strobe_tick_of[dl_next] = tick;
        strobe_time_of[dl_next] = $realtime + clk_period / 2.0;
        send_strobe(dl_zero ? 32'd0 : dl_word(dl_next), dl_next);
        dl_next++;
      end
    end
    while (extra_strobes.size() > 0 && extra_strobes[0] < tick) void'(extra_strobes.pop_front());
    if (extra_strobes.size() > 0 && extra_strobes[0] == tick) begin
      void'(extra_strobes.pop_front());
      if (!dl_valid) send_strobe($urandom, -1);
    end
  endfunction

  // EXPECTATION CANDIDATES
  int  candidates = 0;
  int  candidate_array [16];
  int  candidate_epoch [16];
  bit  candidate_alive [16];
  bit  candidate_post [16];
  int  candidate_switch [16];
  int  previous_array = -1;
  int  previous_switch = 1 << 30;
  bit  candidates_retired = 1'b0;
  int  alternative_array = -1;
  bit  second_switch_allowed = 1'b0;
  int  second_switch_earliest = 0;
  int  second_switch = -1;
  int  first_switch = -1;
  longint first_switch_tick = 0;

  function automatic void expect_epoch(int first_array, int count, int epoch_step);
    int survivor;
    survivor = -1;
    for (int k = 0; k < candidates; k++) begin
      if (candidate_alive[k] && survivor < 0) survivor = k;
    end
    if (survivor >= 0 && candidate_post[survivor]) begin
      previous_array = candidate_array[survivor];
      previous_switch = candidate_switch[survivor];
    end else begin
      previous_array = -1;
      previous_switch = 1 << 30;
    end
    candidates = count;
    for (int k = 0; k < count; k++) begin
      candidate_array[k] = first_array + k;
      candidate_epoch[k] = array_epoch[first_array + k];
      candidate_alive[k] = 1'b1;
      candidate_post[k] = 1'b0;
      candidate_switch[k] = -1;
    end
    candidates_retired = 1'b0;
    first_switch = -1;
  endfunction

  function automatic void expect_fresh(int array);
    candidates = 0;
    expect_epoch(array, 1, 0);
    previous_array = -1;
    previous_switch = 1 << 30;
    second_switch_allowed = 1'b0;
    second_switch = -1;
  endfunction

  function automatic int alive_candidate();
    for (int k = 0; k < candidates; k++) begin
      if (candidate_alive[k]) return k;
    end
    return -1;
  endfunction

  function automatic logic [31:0] previous_expected(int g, logic [31:0] dl);
    if (previous_array >= 0 && g >= previous_switch) return expected_word(previous_array, g, dl);
    return dl;
  endfunction

  function automatic void check_candidates(int g, logic [31:0] got, logic [31:0] dl, longint strobe);
    bit any;
    bit ok;
    int reported;
    logic [31:0] expected;
    logic [31:0] reported_expected;
    any = 1'b0;
    reported = -1;
    reported_expected = 32'd0;
    if (candidates_retired) return;
    if (g >= case_count) begin
      fail($sformatf("sample %0d is past the end of the vectors (%0d)", g, case_count));
      return;
    end
    for (int k = 0; k < candidates; k++) begin
      if (!candidate_alive[k]) continue;
      ok = 1'b0;
      if (g < candidate_epoch[k]) begin
        expected = previous_expected(g, dl);
        ok = (got == expected);
      end else if (!candidate_post[k]) begin
        expected = dl;
        if (got == dl) begin
          ok = 1'b1;
        end else if (got == expected_word(candidate_array[k], g, dl)) begin
          ok = 1'b1;
          candidate_post[k] = 1'b1;
          candidate_switch[k] = g;
        end
      end else begin
        expected = expected_word(candidate_array[k], g, dl);
        ok = (got == expected);
      end
      if (reported < 0) begin
        reported = k;
        reported_expected = expected;
      end
      if (ok) any = 1'b1;
    end

    if (!any && second_switch_allowed && second_switch < 0 && g >= second_switch_earliest) begin
      second_switch = g;
      candidates_retired = 1'b1;
      $display("second swap seen at sample %0d", g);
      return;
    end

    // Tag match: the cleaned sample must be the expectation of its own sample number.
    assert (any) else begin
      string neighbour;
      neighbour = "";
      if (reported >= 0 && candidate_post[reported]) begin
        if (got == expected_word(candidate_array[reported], g - 1, dl_word(g - 1)))
          neighbour = " (it is the expectation of the previous sample: tag mismatch)";
        if (got == expected_word(candidate_array[reported], g + 1, dl_word(g + 1)))
          neighbour = " (it is the expectation of the next sample: tag mismatch)";
      end
      if (got == dl && reported >= 0 && candidate_post[reported])
        neighbour = " (pass-through after the swap)";
      if (alternative_array >= 0 && got == expected_word(alternative_array, g, dl) && got != dl)
        neighbour = " (it fits the transmit stream one sample off: write and read ordered wrongly)";
      if (reported >= 0 && !candidate_post[reported] && g >= candidate_epoch[reported])
        fail($sformatf("sample %0d: clean 0x%08x, expected pass-through 0x%08x or after the swap 0x%08x%s",
                       g, got, dl, expected_word(candidate_array[reported], g, dl), neighbour));
      else
        fail($sformatf("sample %0d: clean 0x%08x, expected 0x%08x, downlink 0x%08x%s",
                       g, got, reported_expected, dl, neighbour));
    end

    if (any) begin
      for (int k = 0; k < candidates; k++) begin
        if (!candidate_alive[k]) continue;
        if (g < candidate_epoch[k]) ok = (got == previous_expected(g, dl));
        else if (!candidate_post[k]) ok = (got == dl);
        else ok = (got == expected_word(candidate_array[k], g, dl));
        if (!ok) candidate_alive[k] = 1'b0;
      end
      if (first_switch < 0) begin
        for (int k = 0; k < candidates; k++) begin
          if (candidate_alive[k] && candidate_post[k]) begin
            first_switch = candidate_switch[k];
            first_switch_tick = strobe;
          end
        end
      end
    end
  endfunction

  // ENABLE TOGGLE CHECK
  bit enable_final = 1'b1;
  bit enable_strict = 1'b1;
  int enable_state [int];    // 1 estimate, 0 pass-through, 2 both alike

  function automatic void check_enable(int g, logic [31:0] got, logic [31:0] dl);
    bit on;
    bit off;
    on = (got == expected_word(0, g, dl));
    off = (got == dl);
    if (!on && !off) begin
      fail($sformatf("sample %0d: clean 0x%08x is neither the estimate 0x%08x nor pass-through 0x%08x",
                     g, got, expected_word(0, g, dl), dl));
      return;
    end
    enable_state[g] = (on && off) ? 2 : (on ? 1 : 0);
    if (enable_strict && !(on && off) && on != enable_final)
      fail($sformatf("sample %0d: ENABLE %0d not in effect", g, enable_final));
  endfunction

  // ALIGNED READ CHECK
  // Array 0 holds the cleaned samples when every read takes the transmit sample of its own index, and
  // arrays 1 and 2 those one sample older and one newer. A misaligned read shows in M consecutive cleaned
  // samples, so a run of k mismatches counts k - (M - 1) reads, at least one.
  localparam int PHASES = 19;
  localparam int MISMATCHES_SHOWN = 8;

  int aligned_checked [PHASES];
  int aligned_misaligned [PHASES];
  int aligned_run = 0;
  int aligned_run_phase = 0;
  int aligned_last = -1;
  int misaligned_reads = 0;
  int mismatches = 0;

  function automatic void close_aligned_run();
    int reads;
    if (aligned_run == 0) return;
    reads = aligned_run - (case_taps - 1);
    if (reads < 1) reads = 1;
    misaligned_reads += reads;
    aligned_misaligned[aligned_run_phase] += reads;
    aligned_run = 0;
  endfunction

  function automatic void check_aligned(int g, logic [31:0] got, logic [31:0] dl);
    logic [31:0] expected;
    string fit;
    int phase;
    phase = schedule_phase(g);
    if (g != aligned_last + 1) close_aligned_run();
    aligned_last = g;
    if (phase >= PHASES) begin
      fail($sformatf("sample %0d: schedule phase %0d out of range", g, phase));
      return;
    end
    aligned_checked[phase]++;
    expected = expected_word(0, g, dl);
    if (got == expected) begin
      close_aligned_run();
      return;
    end
    if (aligned_run == 0) aligned_run_phase = phase;
    aligned_run++;
    mismatches++;
    if (mismatches > MISMATCHES_SHOWN) return;
    fit = "fits neither stream one sample off";
    if (got == expected_word(1, g, dl)) fit = "fits the transmit stream one sample older";
    if (got == expected_word(2, g, dl)) fit = "fits the transmit stream one sample newer";
    $display("mismatch at sample %0d, lead %0d: clean 0x%08x, aligned 0x%08x, %s", g, schedule_lead(g), got,
             expected, fit);
  endfunction

  // FIRST BURST CHECK
  // As the aligned read check, against the expectation array of the case's DELAY and transmit phase, with the
  // misaligned reads counted by the offset of the first sample.
  function automatic void check_burst(int g, logic [31:0] got, logic [31:0] dl);
    logic [31:0] expected;
    if (g != aligned_last + 1) close_aligned_run();
    aligned_last = g;
    aligned_checked[burst_offset]++;
    expected = expected_word(burst_array, g, dl);
    if (got == expected) begin
      close_aligned_run();
      return;
    end
    if (aligned_run == 0) aligned_run_phase = burst_offset;
    aligned_run++;
    mismatches++;
    if (mismatches > MISMATCHES_SHOWN) return;
    $display("mismatch at sample %0d, offset %0d, lead %0d: clean 0x%08x, aligned 0x%08x", g, burst_offset,
             burst_lead, got, expected);
  endfunction

  // CLEANED OUTPUT MONITOR
  bit     clean_checks = 1'b0;
  longint last_clean_tick = -1;
  int     largest_interval = 0;
  bit     interval_on = 1'b0;
  int     latency_largest = 0;
  int     missing_samples = 0;
  int     any_switch = -1;
  real    power_sum [2];
  int     power_count [2];
  int     power_from = 1 << 30;

  function automatic void measure_power(int g, logic [31:0] got);
    int bucket;
    if (g < power_from) return;
    if (second_switch >= 0 && g >= second_switch) return;
    bucket = (first_switch >= 0 && g >= first_switch) ? 1 : 0;
    power_sum[bucket] += sample_power(got);
    power_count[bucket]++;
  endfunction

  function automatic void check_clean(strobe_t entry, logic [31:0] got);
    checked_samples++;
    case (int'(entry.check))
      CHECK_PASS: begin
        if (got != entry.dl)
          fail($sformatf("sample %0d: clean 0x%08x, expected pass-through 0x%08x", entry.g, got, entry.dl));
      end
      CHECK_CANDIDATES: check_candidates(entry.g, got, entry.dl, entry.tick);
      CHECK_LOOSE: begin
        if (got != entry.dl && got != expected_word(0, entry.g, entry.dl) && !candidates_retired) begin
          int k;
          k = alive_candidate();
          if (k < 0 || got != expected_word(candidate_array[k], entry.g, entry.dl))
            fail($sformatf("sample %0d: clean 0x%08x is neither pass-through 0x%08x nor the estimate",
                           entry.g, got, entry.dl));
        end
      end
      CHECK_ENABLE: check_enable(entry.g, got, entry.dl);
      CHECK_SWITCH: begin
        if (any_switch < 0 && got != entry.dl) any_switch = entry.g;
      end
      CHECK_ALIGNED: check_aligned(entry.g, got, entry.dl);
      CHECK_BURST: check_burst(entry.g, got, entry.dl);
      default: begin
      end
    endcase
    if (entry.g >= 0) measure_power(entry.g, got);
  endfunction

  function automatic void clean_monitor_step();
    strobe_t entry;
    bit      due;
    if (tick < 8) begin
      strobes.delete();
      return;
    end

    while (strobes.size() > 0 && strobes[0].tick < tick - 3) begin
      entry = strobes.pop_front();
      if (entry.cls == CLASS_ACCEPT) begin
        missing_samples++;
        fail($sformatf("no clean_valid for the accepted strobe of sample %0d", entry.g));
      end
    end
    due = 1'b0;
    if (strobes.size() > 0 && strobes[0].tick == tick - 3) begin
      entry = strobes.pop_front();
      due = 1'b1;
    end

    if (!clean_checks) return;

    if (clean_valid) begin
      if (!due || entry.cls == CLASS_REJECT) begin
        string why;
        why = "no strobe two cycles before";
        if (due) why = (entry.g < 0) ? "the strobe came fewer than 18 cycles after the previous one"
                                     : "the strobe came while the compute side was in reset or unconfigured";
        if (strobes.size() > 0 && strobes[0].tick == tick - 2) why = {why, ", latency 1 cycle?"};
        fail($sformatf("clean_valid without an accepted strobe (%s)", why));
        return;
      end
      latency_largest = 2;
      if (interval_on && last_clean_tick >= 0 && int'(tick - last_clean_tick) > largest_interval)
        largest_interval = int'(tick - last_clean_tick);
      last_clean_tick = tick;
      check_clean(entry, clean_data);
    end else if (due && entry.cls == CLASS_ACCEPT) begin
      missing_samples++;
      fail($sformatf("no clean_valid two cycles after the accepted strobe of sample %0d", entry.g));
    end
  endfunction

  always @(negedge clk) begin
    tick++;
    clean_monitor_step();
    stream_step();
  end

  // STATUS
  function automatic bit status_ready(logic [31:0] status);
    return status[0];
  endfunction

  function automatic bit status_filled(logic [31:0] status);
    return status[1];
  endfunction

  function automatic bit status_busy(logic [31:0] status);
    return status[2];
  endfunction

  function automatic bit status_low_diagonal(logic [31:0] status);
    return status[3];
  endfunction

  function automatic int status_swaps(logic [31:0] status);
    return int'(status[15:8]);
  endfunction

  function automatic int status_blocks(logic [31:0] status);
    return int'(status[23:16]);
  endfunction

  function automatic int status_dropped(logic [31:0] status);
    return int'(status[31:24]);
  endfunction

  task automatic read_status(output logic [31:0] status);
    ring_read(ADDR_STATUS, status);
    if (status[7:4] !== 4'd0) fail($sformatf("STATUS unused bits [7:4] read 0x%x", status[7:4]));
  endtask

  task automatic expect_status(input string where, input int ready, input int filled, input int busy,
                               input int low_diagonal, input int swaps, input int blocks, input int dropped);
    logic [31:0] status;
    read_status(status);
    if ((ready >= 0 && status_ready(status) != ready[0]) || (filled >= 0 && status_filled(status) != filled[0])
        || (busy >= 0 && status_busy(status) != busy[0])
        || (low_diagonal >= 0 && status_low_diagonal(status) != low_diagonal[0])
        || (swaps >= 0 && status_swaps(status) != swaps) || (blocks >= 0 && status_blocks(status) != blocks)
        || (dropped >= 0 && status_dropped(status) != dropped))
      fail($sformatf("%s: STATUS 0x%08x (READY %0d FILLED %0d BUSY %0d LOW_DIAGONAL %0d SWAP_COUNT %0d BLOCK_COUNT %0d DROPPED %0d), expected %0d %0d %0d %0d %0d %0d %0d (-1 any)",
                     where, status, status_ready(status), status_filled(status), status_busy(status),
                     status_low_diagonal(status), status_swaps(status), status_blocks(status),
                     status_dropped(status), ready, filled, busy, low_diagonal, swaps, blocks, dropped));
  endtask

  task automatic wait_status(input string what, input int bit_index, input int value, input int limit_us);
    logic [31:0] status;
    real deadline;
    deadline = $realtime + 1000.0 * limit_us;
    status = 32'd0;
    while ($realtime < deadline) begin
      read_status(status);
      if (status[bit_index] == value[0]) return;
      repeat (4) @(negedge ring_clk);
    end
    fail($sformatf("STATUS bit %0d (%s) did not become %0d within %0d us (0x%08x)", bit_index, what, value,
                   limit_us, status));
  endtask

  task automatic wait_count(input string what, input int low_bit, input int at_least, input int limit);
    logic [31:0] status;
    need_room(what, limit, case_count - 1);
    status = 32'd0;
    while (dl_next <= limit) begin
      read_status(status);
      if (int'(status[low_bit +: 8]) >= at_least) return;
      repeat (20) @(negedge ring_clk);
    end
    fail($sformatf("%s did not reach %0d by sample %0d (STATUS 0x%08x)", what, at_least, limit, status));
  endtask

  // STATUS POLLING
  // A background reader samples STATUS, and each value is judged at the end of the epoch, when the swap
  // and drop times are known. A value is at most 63 ns old when its header arrives.
  localparam real STATUS_AGE_NS = 63.0;

  bit          poll_on = 1'b0;
  real         poll_time [$];
  logic [31:0] poll_value [$];
  int          polls_judged = 0;

  task automatic poll_loop();
    int tag;
    forever begin
      if (poll_on && rst_n && ring_rst_n) begin
        tag = post_read(ADDR_STATUS, node_id);
        for (int i = 0; i < 100 && !ring_response.exists(tag); i++) @(negedge ring_clk);
        if (ring_response.exists(tag)) begin
          if (poll_on) begin
            poll_time.push_back(tag_time[tag]);
            poll_value.push_back(ring_response[tag]);
          end
          if (ring_response[tag][7:4] != 4'd0) fail("STATUS unused bits [7:4] not 0");
          ring_response.delete(tag);
        end else begin
          fail("no response to a STATUS read");
        end
      end
      repeat (1 + $urandom % 6) @(negedge ring_clk);
    end
  endtask

  function automatic int count_before(real times [$], real limit);
    int count;
    count = 0;
    foreach (times[i]) if (times[i] < limit) count++;
    return count;
  endfunction

  // Judge the polls of one epoch: fill, first block start, whether ADAPT was cleared after it. Each
  // field reports its first wrong value and how many polls were wrong.
  int poll_field_errors [8];
  string poll_field_first [8];

  function automatic void poll_wrong(int field, string message);
    if (poll_field_errors[field] == 0) poll_field_first[field] = message;
    poll_field_errors[field]++;
  endfunction

  function automatic void judge_polls(int fill, int block_start, bit single, bit expect_swap);
    real switch_early [$];
    real switch_late [$];
    real age;
    real t;
    real margin;
    logic [31:0] v;
    int low;
    int high;
    margin = 12.0 * clk_period;
    age = STATUS_AGE_NS + margin;
    for (int f = 0; f < 8; f++) poll_field_errors[f] = 0;

    // A swap first used by sample sw falls after the strobe of sw - 5 and before the estimate of sw is due.
    if (first_switch >= 0) begin
      switch_early.push_back(strobe_time_of[first_switch - 5]);
      switch_late.push_back(strobe_time_of[first_switch]);
    end
    if (second_switch >= 0) begin
      switch_early.push_back(strobe_time_of[second_switch - 5]);
      switch_late.push_back(strobe_time_of[second_switch]);
    end

    foreach (poll_time[i]) begin
      t = poll_time[i];
      v = poll_value[i];
      polls_judged++;
      if (!status_ready(v)) poll_wrong(0, $sformatf("STATUS 0x%08x at %0.1f ns: READY low", v, t));

      if (strobe_time_of.exists(fill - 1) && t < strobe_time_of[fill - 1] && status_filled(v))
        poll_wrong(1, $sformatf("STATUS 0x%08x at %0.1f ns: FILLED before sample %0d", v, t, fill));
      if (strobe_time_of.exists(fill + 1) && t - age > strobe_time_of[fill + 1] && !status_filled(v))
        poll_wrong(1, $sformatf("STATUS 0x%08x at %0.1f ns: FILLED low after sample %0d", v, t, fill));

      low = count_before(drop_times, t - age);
      high = count_before(drop_times, t);
      if (status_dropped(v) < low || status_dropped(v) > high)
        poll_wrong(2, $sformatf("STATUS 0x%08x at %0.1f ns: DROPPED %0d, expected %0d to %0d", v, t,
                                status_dropped(v), low, high));

      low = count_before(switch_late, t - age);
      high = count_before(switch_early, t);
      if (status_swaps(v) < low || status_swaps(v) > high)
        poll_wrong(3, $sformatf("STATUS 0x%08x at %0.1f ns: SWAP_COUNT %0d, expected %0d to %0d", v, t,
                                status_swaps(v), low, high));
      if (single && (status_blocks(v) < low || status_blocks(v) > high))
        poll_wrong(4, $sformatf("STATUS 0x%08x at %0.1f ns: BLOCK_COUNT %0d, expected %0d to %0d", v, t,
                                status_blocks(v), low, high));

      if (expect_swap && status_low_diagonal(v))
        poll_wrong(5, $sformatf("STATUS 0x%08x at %0.1f ns: LOW_DIAGONAL in a run whose blocks swap", v, t));

      if (block_start > 0 && strobe_time_of.exists(block_start) && t - age > strobe_time_of[block_start]
          && (switch_early.size() == 0 || t < switch_early[0]) && !status_busy(v))
        poll_wrong(6, $sformatf("STATUS 0x%08x at %0.1f ns: BUSY low while the first block is in capture or solve", v, t));
      if (single && switch_late.size() > 0 && t - age - 100.0 * clk_period > switch_late[0] && status_busy(v))
        poll_wrong(7, $sformatf("STATUS 0x%08x at %0.1f ns: BUSY high after the only block has ended", v, t));
    end

    for (int f = 0; f < 8; f++) begin
      if (poll_field_errors[f] > 0)
        fail($sformatf("%s (%0d of %0d polls wrong in this field)", poll_field_first[f], poll_field_errors[f],
                       poll_time.size()));
    end
    poll_time.delete();
    poll_value.delete();
  endfunction

  // CONFIGURATION
  task automatic configure(input logic [31:0] control, input logic [31:0] delay, input logic [31:0] nco2,
                           input logic [31:0] nco3, input logic [31:0] block_len, input logic [31:0] forget);
    int tag;
    real when;
    void'(post_write(ADDR_DELAY, delay, node_id));
    void'(post_write(ADDR_NCO2, nco2, node_id));
    void'(post_write(ADDR_NCO3, nco3, node_id));
    void'(post_write(ADDR_BLOCK_LEN, block_len, node_id));
    void'(post_write(ADDR_FORGET, forget, node_id));
    tag = post_write(ADDR_CONTROL, control, node_id);
    wait_commit(tag, when);
    check_register(ADDR_CONTROL, control & 32'h3);
    check_register(ADDR_DELAY, delay & 32'hFF);
    check_register(ADDR_NCO2, nco2 & 32'hFF_FFFF);
    check_register(ADDR_NCO3, nco3 & 32'hFF_FFFF);
    check_register(ADDR_BLOCK_LEN, block_len & 32'h1FF);
    check_register(ADDR_FORGET, forget & 32'hFFFF);
  endtask

  task automatic configure_case();
    configure(case_control, case_delay, case_nco2, case_nco3, case_block_len, case_forget);
  endtask

  task automatic wait_ready();
    wait_status("READY", 0, 1, 20);
    @(negedge clk);
    compute_unready = 1'b0;
  endtask

  task automatic settle_ring();
    repeat (12) @(negedge ring_clk);
    ring_unsure = 1'b0;
  endtask

  // From power-up: ring out of reset, configuration written, compute side released, READY read.
  task automatic bring_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_MIN_NS);
    ring_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
    settle_ring();
    clean_checks = 1'b1;
    configure_case();
    rst_n = 1'b1;
    wait_ready();
    expect_status("after READY", 1, 0, 0, 0, 0, 0, 0);
  endtask

  task automatic pulse_compute_reset(input real length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  // After a swap, ADAPT is cleared so that the first block's coefficients stay for the rest of the run.
  task automatic single_block(input int array);
    wait_sample(array_block[array] + 6);
    ring_write(ADDR_CONTROL, 32'd1);
  endtask

  task automatic wait_switch(input int limit);
    need_room("the first swap", limit, case_count - 1);
    while (first_switch < 0 && dl_next < limit && errors < 40) @(negedge clk);
    if (first_switch < 0) fail($sformatf("no swap seen in the cleaned samples by sample %0d", limit));
  endtask

  task automatic start_polling();
    poll_time.delete();
    poll_value.delete();
    poll_on = 1'b1;
  endtask

  task automatic stop_polling(input int fill, input int block_start, input bit single, input bit expect_swap);
    poll_on = 1'b0;
    repeat (12) @(negedge ring_clk);
    judge_polls(fill, block_start, single, expect_swap);
  endtask

  task automatic restart_compute(input int array);
    stop_streams();
    pulse_compute_reset(RESET_MIN_NS + 10.0 * ($urandom % 8));
    repeat (3) @(negedge ring_clk);
    wait_ready();
    expect_fresh(array);
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    int block_end;
    int solve_samples;
    int rows;
    int row_cycles;
    real before_db;
    real after_db;
    load_case("workload");
    bring_up();
    expect_fresh(0);
    check_mode = CHECK_CANDIDATES;
    block_end = array_block[0] + array_block_len[0];
    rows = array_rows[0];
    power_from = block_end;
    start_streams(5, 0);
    interval_on = 1'b1;
    start_polling();

    wait_sample(array_block[0] + 6);
    expect_status("first block in capture", 1, 1, 1, 0, 0, 0, 0);
    wait_sample(block_end + 100);
    expect_status("first block in the solver", 1, 1, 1, 0, 0, 0, 0);

    wait_switch(swap_by(0));
    if (first_switch < 0) finish_run();
    solve_samples = first_switch - block_end;
    row_cycles = int'((strobe_tick_of[first_switch - 4] - strobe_tick_of[block_end - 1]) / longint'(rows));
    $display("first swap at sample %0d, %0d samples after the end of the block", first_switch, solve_samples);

    // The start of block 2 depends on the solver's timing, so after its swap only properties are checked:
    // the window of that swap, STATUS, the interval between cleaned samples and the latency. Block 2
    // starts at or after the first swap and takes as long as block 1.
    second_switch_earliest = first_switch + array_block_len[0] + solve_samples - 8;
    second_switch_allowed = 1'b1;
    wait_sample(first_switch + 40);
    expect_status("after the first swap", 1, 1, 1, 0, 1, 1, 0);

    while (second_switch < 0 && dl_next < second_switch_earliest + 60 && dl_next < case_count - 50)
      @(negedge clk);
    if (second_switch < 0) fail("no second swap in the cleaned samples");
    wait_sample(dl_next + 40);
    expect_status("after the second swap", 1, 1, 1, 0, 2, 2, 0);
    wait_sample(dl_next + 100);
    stop_polling(array_fill[0], array_block[0], 1'b0, 1'b1);
    stop_streams();
    repeat (8) @(negedge clk);

    before_db = power_dbfs(power_sum[0], power_count[0]);
    after_db = power_dbfs(power_sum[1], power_count[1]);
    $display("residual over %0d samples before and %0d after the first swap (model %0.1f and %0.1f dBFS)",
             power_count[0], power_count[1], model_before_db, model_after_db);
    if (largest_interval != SAMPLE_CYCLES)
      fail($sformatf("largest interval between cleaned samples %0d cycles", largest_interval));
    if (after_db > before_db - 20.0) fail("the first block's coefficients cancel less than 20 dB");
    $display("FIGURE sample_interval_cycles %0d", largest_interval);
    $display("FIGURE latency_cycles %0d", latency_largest);
    $display("FIGURE dropped_samples %0d", missing_samples);
    $display("FIGURE solver_row_cycles %0d", row_cycles);
    $display("FIGURE residual_before_dbfs %0.1f", before_db);
    $display("FIGURE residual_after_dbfs %0.1f", after_db);
  endtask

  // RUN: PHASES
  // A transmit strobe at least one edge ahead counts before the read of the downlink strobe, and one at
  // the same edge counts after it. Array 0 holds the first alignment and array 1 the second; the other
  // array names the fault when the order is wrong.
  task automatic run_phases();
    int failed;
    int errors_at_start;
    failed = 0;
    load_case("phases");
    bring_up();
    check_mode = CHECK_CANDIDATES;
    for (int lead = 0; lead < SAMPLE_CYCLES; lead++) begin
      errors_at_start = errors;
      alternative_array = (lead == 0) ? 0 : 1;
      if (lead > 0) restart_compute(0);
      else expect_fresh(1);
      start_streams(lead, 0);
      start_polling();
      need_room("the first swap", swap_by(0), case_count - 1);
      while (first_switch < 0 && dl_next <= swap_by(0) && errors < errors_at_start + 3) @(negedge clk);
      if (first_switch >= 0) wait_sample(first_switch + 24);
      else if (errors == errors_at_start) fail($sformatf("transmit lead %0d: no swap by sample %0d", lead, dl_next));
      stop_polling(array_fill[0], array_block[0], 1'b0, 1'b1);
      stop_streams();
      $display("transmit lead %0d cycles: %s, swap at sample %0d", lead, (errors == errors_at_start) ? "pass" : "FAIL",
               first_switch);
      if (errors != errors_at_start) failed++;
    end
    if (failed > 0) $display("%0d of %0d transmit leads failed", failed, SAMPLE_CYCLES);
  endtask

  // RUN: RING WRITES

  task automatic burst(input int kind, input bit final_state, output real use_ns);
    int tag;
    real commit;
    real settle;
    int first_use;
    logic [31:0] control;
    control = {31'd0, final_state};
    enable_state.delete();
    enable_strict = 1'b0;
    enable_final = final_state;
    case (kind)
      0: begin
        void'(post_write(ADDR_DELAY, case_delay, node_id));
        void'(post_write(ADDR_CONTROL, {31'd0, !final_state}, node_id));
        tag = post_write(ADDR_CONTROL, control, node_id);
      end
      1: begin
        void'(post_write(ADDR_FORGET, case_forget, node_id));
        tag = post_write(ADDR_CONTROL, control, node_id);
      end
      2: begin
        tag = post_write(ADDR_CONTROL, control, node_id);
        void'(post_write(ADDR_NCO2, case_nco2, node_id));
        void'(post_write(ADDR_NCO3, case_nco3, node_id));
      end
      default: begin
        void'(post_write(ADDR_CONTROL, control, node_id));
        void'(post_write(ADDR_BLOCK_LEN, case_block_len, node_id));
        tag = post_write(ADDR_CONTROL, control, node_id);
      end
    endcase
    wait_commit(tag, commit);
    settle = commit + WRITE_TO_USE_LIMIT_NS + 4.0 * clk_period;
    while ($realtime < settle + 4.0 * clk_period) @(negedge clk);
    enable_strict = 1'b1;

    first_use = -1;
    foreach (enable_state[g]) begin
      if (strobe_time_of[g] <= commit) continue;
      if (enable_state[g] == 2) continue;
      if (first_use < 0 && enable_state[g] == int'(final_state)) first_use = g;
      if (first_use >= 0 && enable_state[g] != int'(final_state))
        fail($sformatf("sample %0d: ENABLE went back after the last write had taken effect", g));
    end
    if (first_use < 0) begin
      fail($sformatf("ENABLE %0d never took effect", final_state));
      use_ns = 0.0;
    end else begin
      use_ns = strobe_time_of[first_use] - commit;
    end
    check_register(ADDR_CONTROL, control);
    check_register(ADDR_DELAY, case_delay);
    check_register(ADDR_FORGET, case_forget);
  endtask

  task automatic run_ring_writes();
    real use_ns;
    real worst;
    load_case("workload");
    bring_up();
    expect_fresh(0);
    check_mode = CHECK_CANDIDATES;
    start_streams(7, 0);
    single_block(0);
    wait_switch(swap_by(0));
    if (first_switch < 0) finish_run();
    wait_sample(first_switch + 8);
    enable_final = 1'b1;
    enable_strict = 1'b1;
    check_mode = CHECK_ENABLE;
    worst = 0.0;
    for (int b = 0; b < 64; b++) begin
      ring_idle(1 + $urandom % 7);
      #(0.1 + 0.37 * ($urandom % 24));
      burst(b % 4, b[0] ? 1'b1 : 1'b0, use_ns);
      if (use_ns > worst) worst = use_ns;
      if (use_ns > WRITE_TO_USE_LIMIT_NS)
        fail($sformatf("write to use %0.1f ns, the specification allows %0.1f ns", use_ns, WRITE_TO_USE_LIMIT_NS));
    end
    wait_samples(8);
    if (dl_next >= case_count) fail("ring write run went past the vectors");
    $display("FIGURE write_to_use_ns %0.1f", worst);
  endtask

  // RUN: RESETS
  task automatic first_cycle_access(input bit compute, input bit ring);
    if (compute) extra_strobes.push_back(tick + 1);
    if (ring) void'(post_write(ADDR_CONTROL, 32'd3, node_id));
  endtask

  task automatic reset_event(input int kind, input int offset_cycles, input logic [31:0] delay_value);
    int tag;
    real commit;
    bit compute;
    bit ring;
    compute = (kind != 1);
    ring = (kind != 0);
    ring_idle(2);
    tag = post_write(ADDR_DELAY, delay_value, node_id);
    while (ring_pending.size() > 0) @(negedge ring_clk);
    // The idle word is on the pins now, and the write commits on the next ring edge.
    #(RING_PERIOD / 2.0 + offset_cycles * clk_period + 0.05 + 0.01 * ($urandom % 80));
    if (compute) rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    #(RESET_MIN_NS);
    if (compute) rst_n = 1'b1;
    if (ring) ring_rst_n = 1'b1;
    @(negedge clk);
    if (compute) extra_strobes.push_back(tick + 1);
    // After a ring reset this packet starts inside the node's reset and must be lost. After a compute
    // reset alone it commits during the transfer that the end of the reset starts, so it goes pending.
    if (ring) void'(post_write(ADDR_CONTROL, 32'd3, node_id));
    else void'(post_write(ADDR_DELAY, 32'd9, node_id));

    repeat (RING_RELEASE_WINDOW + 4) @(negedge ring_clk);
    ring_idle(1);
    wait_ready();
    if (ring) begin
      check_register(ADDR_CONTROL, 32'd0);
      check_register(ADDR_DELAY, 32'd5);
      check_register(ADDR_BLOCK_LEN, 32'd64);
      check_register(ADDR_FORGET, 32'hFF00);
    end else begin
      check_register(ADDR_DELAY, 32'd9);
    end
    if (compute) expect_status("after a compute reset", 1, -1, 0, 0, 0, 0, 0);

    // The crossing must carry a new write after the reset: DELAY 200 holds FILLED low for 203 samples.
    if (ring) begin
      ring_write(ADDR_DELAY, 32'd200);
      wait_status("FILLED after DELAY 200", 1, 0, 2);
      settle_ring();
      ring_write(ADDR_DELAY, 32'd9);
    end
    wait_status("FILLED after DELAY 9", 1, 1, 2);
  endtask

  task automatic run_resets();
    logic [31:0] status;
    int sweep_errors;
    load_case("workload");
    bring_up();
    expect_fresh(0);
    check_mode = CHECK_CANDIDATES;
    start_streams(5, 0);
    wait_switch(swap_by(0));
    if (first_switch < 0) finish_run();
    wait_sample(first_switch + 10);

    // Compute reset alone in mid-traffic, with STATUS read while it is held
    #(0.01 * ($urandom % 1600));
    check_mode = CHECK_PASS;
    rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    read_status(status);
    if (status !== 32'd0) fail($sformatf("STATUS 0x%08x during compute reset, expected 0", status));
    stop_streams();
    #(0.01 * ($urandom % 1000));
    rst_n = 1'b1;
    @(negedge clk);
    extra_strobes.push_back(tick + 1);
    stream_on = 1'b1;
    stream_start = tick + 1;
    dl_next = 100000;
    tx_next = 100000;
    @(negedge clk);
    @(negedge clk);
    stream_on = 1'b0;
    void'(post_read(ADDR_STATUS, node_id));
    wait_ready();
    expect_status("after the compute reset", 1, 0, 0, 0, 0, 0, 0);

    // The delay line still holds the old stream, which the first block after the reset must not see.
    expect_fresh(0);
    check_mode = CHECK_CANDIDATES;
    start_streams(5, 0);
    wait_switch(swap_by(0));
    if (first_switch < 0) finish_run();
    wait_sample(first_switch + 10);
    expect_status("after the swap that follows the compute reset", 1, 1, 1, 0, 1, 1, 0);

    // Ring reset alone in mid-traffic, then pass-through once the defaults land
    #(0.01 * ($urandom % 1000));
    ring_rst_n = 1'b0;
    #(RESET_MIN_NS + 0.1 * ($urandom % 200));
    ring_rst_n = 1'b1;
    void'(post_write(ADDR_CONTROL, 32'd3, node_id));
    repeat (RING_RELEASE_WINDOW + 4) @(negedge ring_clk);
    check_register(ADDR_CONTROL, 32'd0);
    check_register(ADDR_DELAY, 32'd5);
    check_register(ADDR_NCO2, 32'd0);
    check_register(ADDR_NCO3, 32'd0);
    check_register(ADDR_BLOCK_LEN, 32'd64);
    check_register(ADDR_FORGET, 32'hFF00);
    wait_ready();
    #(1000.0);
    settle_ring();
    check_mode = CHECK_PASS;
    wait_samples(40);
    expect_status("after the ring reset", 1, 1, 0, 0, 1, -1, 0);

    // Both resets at their minimum length, alone and together, over a configuration transfer.
    configure(32'd0, 32'd9, case_nco2, case_nco3, 32'd32, 32'hFF00);
    wait_samples(20);
    sweep_errors = errors;
    for (int offset = 0; offset < 66; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        reset_event(kind, offset, (offset % 2 == 0) ? 32'd200 : 32'd201);
        if (errors > sweep_errors + 10) begin
          $display("reset sweep stopped at offset %0d, kind %0d", offset, kind);
          finish_run();
        end
      end
    end
    wait_samples(20);
  endtask

  // RUN: SILENT
  task automatic run_silent();
    load_case("workload");
    case_forget = 32'h8000;
    bring_up();
    check_mode = CHECK_PASS;
    tx_zero = 1'b1;
    start_streams(5, 0);
    wait_count("BLOCK_COUNT", 16, 1, swap_by(0));
    wait_samples(10);
    expect_status("after the silent block", 1, 1, 1, 1, 0, 1, 0);

    // At this FORGET no block of 18 unknowns keeps its diagonal, so the next blocks run at 0xFF00.
    ring_write(ADDR_FORGET, 32'hFF00);
    wait_samples(4);
    // The block in capture may still hold silent samples, so the swap may come from the block after it.
    check_mode = CHECK_SWITCH;
    tx_zero = 1'b0;
    wait_count("SWAP_COUNT", 8, 1, dl_next + 2 * (array_block_len[0] + solve_window(0)));
    wait_samples(40);
    if (any_switch < 0) fail("a swap was reported but the cleaned samples never changed");
    expect_status("after the swap", 1, 1, 1, 0, 1, -1, 0);
  endtask

  // RUN: SHORT BLOCK
  task automatic run_short_block();
    load_case("short_block");
    bring_up();
    expect_fresh(0);
    check_mode = CHECK_CANDIDATES;
    start_streams(11, 0);
    start_polling();
    single_block(0);
    wait_switch(swap_by(0));
    if (first_switch < 0) finish_run();
    wait_sample(first_switch + 40);
    stop_polling(array_fill[0], array_block[0], 1'b1, 1'b1);
    expect_status("after the short block", 1, 1, 0, 0, 1, 1, 0);

    // BLOCK_LEN above 256 is used as 256.
    stop_streams();
    rst_n = 1'b0;
    load_case("long_block");
    configure_case();
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    wait_ready();
    expect_fresh(0);
    need_room("the long block's swap before the check window", swap_by(0), case_parameter[0] - 40);
    start_streams(3, 0);
    single_block(0);
    wait_sample(array_block[0] + 250);
    expect_status("long block in capture", 1, 1, 1, 0, 0, 0, 0);
    wait_sample(case_parameter[0] - 40);
    expect_status("before the check window", 1, 1, 0, 0, 1, 1, 0);
    wait_sample(case_count - 4);
    if (first_switch < 0) fail("the long block's coefficients never showed in the check window");

    // Coefficients and cleaned samples at their saturation limits.
    stop_streams();
    rst_n = 1'b0;
    load_case("saturation");
    configure_case();
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    wait_ready();
    expect_fresh(0);
    start_streams(9, 0);
    single_block(0);
    wait_switch(swap_by(0));
    if (first_switch < 0) finish_run();
    wait_sample(first_switch + 80);
    expect_status("after the saturating block", 1, 1, 0, 0, 1, 1, 0);
  endtask

  // RUN: FORGET ENDS
  task automatic run_forget_ends();
    logic [31:0] written [3];
    int array [3];
    written[0] = 32'h8000;
    written[1] = 32'hFFFF;
    written[2] = 32'h1234;
    array[0] = 0;
    array[1] = 1;
    array[2] = 0;
    load_case("forget_ends");
    case_forget = written[0];
    bring_up();
    check_mode = CHECK_CANDIDATES;
    for (int part = 0; part < 3; part++) begin
      if (part > 0) begin
        stop_streams();
        ring_write(ADDR_CONTROL, 32'd3);
        ring_write(ADDR_FORGET, written[part]);
        check_register(ADDR_FORGET, written[part]);
        restart_compute(array[part]);
      end else begin
        expect_fresh(array[part]);
      end
      start_streams(5 + part, 0);
      start_polling();
      if ((array_flags[array[part]] & 1) != 0) begin
        single_block(array[part]);
        wait_switch(swap_by(array[part]));
        if (first_switch < 0) finish_run();
        wait_sample(first_switch + 30);
        stop_polling(array_fill[array[part]], array_block[array[part]], 1'b1, 1'b1);
        expect_status("FORGET block with a swap", 1, 1, 0, 0, 1, 1, 0);
      end else begin
        wait_count("BLOCK_COUNT", 16, 1, swap_by(array[part]));
        wait_samples(30);
        stop_polling(array_fill[array[part]], 0, 1'b0, 1'b0);
        if (first_switch >= 0) fail("a block that the model ends on a low diagonal swapped");
        expect_status("FORGET block on a low diagonal", 1, 1, -1, 1, 0, -1, 0);
      end
      $display("FORGET 0x%04x: %s", written[part], (first_switch >= 0) ? "swap as the model" : "low diagonal as the model");
    end
  endtask

  // RUN: TRANSMIT GAP
  // The transmit strobe meets the read of the previous downlink strobe, so every write waits in the
  // buffer, and so does every zero of the gap. The stream resumes one cycle later in the slot, right
  // behind a buffered zero.
  task automatic run_tx_gap();
    load_case("tx_gap");
    bring_up();
    expect_fresh(0);
    check_mode = CHECK_CANDIDATES;
    tx_stop = case_parameter[0];
    tx_resume = case_parameter[1];
    start_streams(SAMPLE_CYCLES - 1, 0);
    start_polling();
    need_room("the first swap before the gap", swap_by(0), tx_stop - 20);
    single_block(0);
    wait_switch(swap_by(0));
    if (first_switch < 0) finish_run();
    wait_sample(tx_stop + 20);
    phase_lead = SAMPLE_CYCLES - 2;
    wait_sample(tx_resume + 150);
    stop_polling(array_fill[0], array_block[0], 1'b1, 1'b1);
    expect_status("after the gap", 1, 1, 0, 0, 1, 1, 0);
  endtask

  // RUN: JITTER
  // Each phase's transmit strobes come one cycle early or late against their lead, within bursts, at a
  // burst's end and at a resumption on the same grid. After the first swap ADAPT is off, so every cleaned
  // sample shows the reads of its taps against fixed coefficients.
  task automatic run_jitter();
    int first_phase;
    int first_checked;
    int phases;
    int checked;
    int lead_of [PHASES];
    load_case("jitter");
    first_phase = case_parameter[0];
    phases = case_parameter[1];
    if (case_arrays != 4 || (array_flags[3] & 8) == 0 || array_length[3] != case_count || case_taps < 1
        || phases + 1 > PHASES) begin
      fail("the jitter case carries no transmit schedule in array 3");
      finish_run();
    end
    for (int p = 0; p < PHASES; p++) begin
      aligned_checked[p] = 0;
      aligned_misaligned[p] = 0;
      lead_of[p] = -1;
    end
    schedule_array = 3;
    for (int g = case_count - 1; g >= 0; g--) lead_of[schedule_phase(g)] = schedule_lead(g);
    for (int gap = 0; gap <= 20; gap++) scheduled_gaps[gap] = 0;

    bring_up();
    expect_fresh(0);
    check_mode = CHECK_CANDIDATES;
    start_streams(schedule_lead(0), 0);
    need_room("the first swap before the first phase", swap_by(0), first_phase - 8);
    single_block(0);
    wait_switch(swap_by(0));
    if (first_switch < 0) finish_run();
    check_mode = CHECK_ALIGNED;
    first_checked = dl_next;
    wait_sample(case_count - 1);
    stop_streams();
    close_aligned_run();
    schedule_array = -1;
    $display("transmit gaps: %0d of 16 cycles, %0d of 17, %0d of 18, %0d of 19, %0d of 20, %0d idle stretches",
             scheduled_gaps[16], scheduled_gaps[17], scheduled_gaps[18], scheduled_gaps[19], scheduled_gaps[20],
             scheduled_gaps[0]);
    if (scheduled_gaps[16] == 0 || scheduled_gaps[20] == 0 || scheduled_gaps[0] == 0)
      fail("the transmit schedule sent no gap of 16 or 20 cycles or no idle stretch");
    expect_status("after the jitter phases", 1, 1, 0, 0, 1, 1, 0);

    $display("steady lead %0d from sample %0d: %0d samples checked, %0d misaligned reads", lead_of[0],
             first_checked, aligned_checked[0], aligned_misaligned[0]);
    for (int p = 1; p <= phases; p++) begin
      $display("jitter lead %0d: %0d samples checked, %0d misaligned reads", lead_of[p], aligned_checked[p],
               aligned_misaligned[p]);
      if (aligned_checked[p] == 0) fail($sformatf("no cleaned sample checked at lead %0d", lead_of[p]));
    end
    checked = 0;
    for (int p = 0; p <= phases; p++) checked += aligned_checked[p];
    if (checked != case_count - first_checked || aligned_last != case_count - 1)
      fail($sformatf("%0d samples checked up to sample %0d, expected %0d from sample %0d to the last, %0d",
                     checked, aligned_last, case_count - first_checked, first_checked, case_count - 1));
    $display("FIGURE misaligned_reads %0d", misaligned_reads);
    if (misaligned_reads > 0)
      fail($sformatf("%0d misaligned reads in %0d mismatching cleaned samples", misaligned_reads, mismatches));
  endtask

  // RUN: FIRST BURST
  // Each case reloads the configuration through a compute reset and starts its burst at an offset of its own from
  // the load's zero grid. The burst is on time up to the swap. The first block's rows start at transmit sample 3,
  // or 2 at phase 0, so after three zeros they hold the first sample's read, and at phase 0 the last zero's too.
  // Then ADAPT is off and the samples come early and late, and every cleaned sample shows the reads of its taps
  // against fixed coefficients.
  localparam int BURST_DELAYS = 3;
  localparam int TABLE_FLAG = 16;

  task automatic run_first_burst();
    int delays [BURST_DELAYS];
    int cases;
    int table_array;
    int delay_index;
    int misaligned_before;
    int checked_before;
    int errors_before;
    int limit;
    int last;
    logic [31:0] word;
    load_case("first_burst");
    burst_timing_array = 2 * BURST_DELAYS;
    table_array = burst_timing_array + 1;
    if (case_arrays != table_array + 1 || (array_flags[burst_timing_array] & TABLE_FLAG) == 0
        || (array_flags[table_array] & TABLE_FLAG) == 0 || array_length[table_array] < 1 || case_taps < 1) begin
      fail("the first burst case carries no timing or case table in its last two arrays");
      finish_run();
    end
    cases = array_length[table_array];
    for (int i = 0; i < BURST_DELAYS; i++) delays[i] = case_parameter[i];
    for (int p = 0; p < PHASES; p++) begin
      aligned_checked[p] = 0;
      aligned_misaligned[p] = 0;
    end

    // Ring out of reset and the registers written, compute side held
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_MIN_NS);
    ring_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
    settle_ring();
    clean_checks = 1'b1;
    configure_case();

    for (int c = 0; c < cases; c++) begin
      word = vectors[array_base[table_array] + c];
      burst_offset = int'(word[7:0]);
      burst_zeros = int'(word[15:8]);
      burst_lead = int'(word[23:16]);
      delay_index = int'(word[31:24]);
      if (burst_offset >= SAMPLE_CYCLES || burst_zeros < 1 || burst_lead >= SAMPLE_CYCLES
          || delay_index >= BURST_DELAYS) begin
        fail($sformatf("case %0d of the first burst table is out of range (0x%08x)", c, word));
        finish_run();
      end
      burst_array = 2 * delay_index + (burst_lead == 0 ? 1 : 0);
      burst_shift = (burst_offset == 0 ? SAMPLE_CYCLES : burst_offset) + burst_lead;
      burst_jitter_start = 1 << 30;

      // Reload with ADAPT on and the case's DELAY
      rst_n = 1'b0;
      ring_write(ADDR_CONTROL, 32'd3);
      ring_write(ADDR_DELAY, 32'(delays[delay_index]));
      #(RESET_MIN_NS);
      expect_fresh(burst_array);
      check_mode = CHECK_CANDIDATES;
      aligned_last = -1;
      misaligned_before = misaligned_reads;
      checked_before = aligned_checked[burst_offset];
      errors_before = errors;
      probe_first = -1;
      @(negedge clk);
      probe_on = 1'b1;
      rst_n = 1'b1;

      // The load is the edge of the first accepted probe
      for (int i = 0; i < 200 && !(probe_first >= 0 && last_clean_tick > probe_first); i++) @(negedge clk);
      probe_on = 1'b0;
      if (!(probe_first >= 0 && last_clean_tick > probe_first)) begin
        fail("no probe strobe accepted within 200 cycles of the release of rst_n");
        finish_run();
      end
      burst_load = last_clean_tick - 3;
      if (burst_load <= probe_first) fail("the first probe strobe was accepted, so the load may have come earlier");
      last_accept_tick = burst_load;
      dl_next = 1;
      burst_tx_next = burst_zeros;
      burst_on = 1'b1;
      wait_ready();

      // A cleaned sample that fits neither side of the swap ends the wait, and the reads are then counted
      single_block(burst_array);
      limit = swap_by(burst_array);
      need_room("the first swap", limit, case_count - 1);
      while (first_switch < 0 && dl_next < limit && errors == errors_before) @(negedge clk);
      if (first_switch < 0)
        fail($sformatf("offset %0d: no swap seen in the cleaned samples by sample %0d", burst_offset, dl_next));

      // Jitter from the sample after the next strobe on
      check_mode = CHECK_BURST;
      burst_jitter_start = dl_next + 1;
      last = burst_jitter_start + array_length[burst_timing_array] + delays[delay_index] + case_taps + 2;
      need_room("the jitter after the swap", last, case_count - 1);
      wait_sample(last);
      @(negedge clk);
      burst_on = 1'b0;
      repeat (6) @(negedge clk);
      close_aligned_run();

      $display("offset %0d, %0d zeros, lead %0d, DELAY %0d: load at cycle %0d, swap at sample %0d, %0d samples checked, %0d misaligned reads",
               burst_offset, burst_zeros, burst_lead, delays[delay_index], burst_load, first_switch,
               aligned_checked[burst_offset] - checked_before, misaligned_reads - misaligned_before);
      if (aligned_checked[burst_offset] == checked_before)
        fail($sformatf("offset %0d: no cleaned sample checked after the swap", burst_offset));
      if (misaligned_reads > misaligned_before)
        fail($sformatf("offset %0d, %0d zeros, lead %0d, DELAY %0d: %0d misaligned reads", burst_offset, burst_zeros,
                       burst_lead, delays[delay_index], misaligned_reads - misaligned_before));
    end

    $display("FIGURE misaligned_reads %0d", misaligned_reads);
  endtask

  // RUN: RESTART
  task automatic restart_at(input int at, input logic [11:0] address, input logic [31:0] value, input int first_array);
    int survivor;
    wait_sample(at - 14);
    ring_write(ADDR_CONTROL, 32'd3);
    ring_idle(1);
    wait_sample(at);
    void'(post_write(address, value, node_id));
    expect_epoch(first_array, 8, 1);
    wait_sample(at + 10);
    wait_sample(at + 8 + array_fill[first_array] + 6);
    ring_write(ADDR_CONTROL, 32'd1);
    survivor = alive_candidate();
    if (survivor < 0) fail("no epoch start fits the cleaned samples after the restart");
    else $display("restart: epoch starts at sample %0d", candidate_epoch[survivor]);
  endtask

  task automatic run_restart();
    load_case("restart");
    bring_up();
    expect_fresh(0);
    check_mode = CHECK_CANDIDATES;
    start_streams(5, 0);

    // A downlink pause of 13 cycles inside the first block brings the received sample of one row to
    // capture in the same cycle as the terms of a later row. The transmit lead grows to 18 cycles, so
    // each transmit sample still counts before its own strobe and after the one before.
    dl_pause = 13;
    dl_pause_after = array_block[0] + 8;
    // Each epoch's latest candidate sets its window, and its swap must come before the next change.
    need_room("the first swap before the DELAY change", swap_by(0), case_parameter[0] - 100);
    need_room("the swap before the NCO change", swap_by(8), case_parameter[1] - 60);
    need_room("the swap after the NCO change", swap_by(16), case_count - 60);
    single_block(0);
    wait_switch(swap_by(0));
    if (first_switch < 0) finish_run();

    restart_at(case_parameter[0], ADDR_DELAY, case_parameter[2], 1);
    wait_switch(swap_by(8));
    if (first_switch < 0) finish_run();
    wait_sample(first_switch + 20);
    expect_status("after the swap that follows the DELAY change", 1, 1, 0, 0, 2, -1, 0);

    restart_at(case_parameter[1], ADDR_NCO2, case_parameter[3], 9);
    wait_switch(swap_by(16));
    if (first_switch < 0) finish_run();
    wait_sample(first_switch + 30);
    expect_status("after the swap that follows the NCO change", 1, 1, 0, 0, 3, -1, 0);
  endtask

  // RUN: RESTART IN FLIGHT
  // The filter's tail follows the last product of a sample from cycle 40 after the strobe that started its work
  // to cycle 47, when the estimate leaves for the queue (M = 2). A restart in cycles 3 to 10 after a strobe
  // therefore meets one in the tail. Each restart here is aimed into that window, and every cleaned sample after
  // it is checked, up to the next swap and beyond.
  // The restart cycle starts about 23 ns after the commit edge of the bench's ring model, so the aim holds to a
  // cycle or two.
  localparam real FLIGHT_COMMIT_TO_RESTART_NS = 23.2;
  localparam int  FLIGHT_EDGES = 12;

  task automatic restart_in_flight_at(input int at, input logic [11:0] address, input logic [31:0] value,
                                      input int first_array, input real aim_cycles);
    real header;
    real landing;
    real strobe;
    real error;
    real best_error;
    real best_header;
    real best_offset;
    int  best_sample;
    int  last;
    int  survivor;
    wait_sample(at - 14);
    ring_write(ADDR_CONTROL, 32'd3);
    ring_idle(1);
    wait_sample(at - 8);

    // The ring edge whose restart falls nearest the aim after one of the strobes at - 1 to at + 5, so that
    // the epoch starts at one of the case's candidates
    @(negedge ring_clk);
    last = dl_next - 1;
    best_error = 1.0e9;
    best_header = 0.0;
    best_offset = 0.0;
    best_sample = -1;
    for (int k = 1; k <= FLIGHT_EDGES; k++) begin
      header = $realtime + RING_PERIOD * k;
      landing = header + 3.5 * RING_PERIOD + FLIGHT_COMMIT_TO_RESTART_NS;
      for (int g = at - 1; g <= at + 5; g++) begin
        strobe = strobe_time_of[last] + real'(SAMPLE_CYCLES * (g - last)) * clk_period;
        error = (landing - strobe) / clk_period - aim_cycles;
        if (error < 0.0) error = -error;
        if (error < best_error) begin
          best_error = error;
          best_header = header;
          best_offset = (landing - strobe) / clk_period;
          best_sample = g;
        end
      end
    end
    while ($realtime < best_header - RING_PERIOD - 1.0) @(negedge ring_clk);
    #(RING_PERIOD / 2.0);
    void'(post_write(address, value, node_id));
    expect_epoch(first_array, 8, 1);
    $display("restart in flight: aimed at cycle %0.1f after the strobe of sample %0d", best_offset, best_sample);

    wait_sample(at + 10);
    wait_sample(at + 8 + array_fill[first_array] + 6);
    ring_write(ADDR_CONTROL, 32'd1);
    survivor = alive_candidate();
    if (survivor < 0) fail("no epoch start fits the cleaned samples after the restart");
    else if (candidate_epoch[survivor] != best_sample + 1)
      fail($sformatf("the epoch starts at sample %0d, but a restart at cycle %0.1f after the strobe of sample %0d starts it at %0d",
                     candidate_epoch[survivor], best_offset, best_sample, best_sample + 1));
  endtask

  task automatic run_restart_in_flight();
    load_case("restart");
    bring_up();
    expect_fresh(0);
    check_mode = CHECK_CANDIDATES;
    start_streams(5, 0);
    need_room("the first swap before the DELAY change", swap_by(0), case_parameter[0] - 100);
    need_room("the swap before the NCO change", swap_by(8), case_parameter[1] - 60);
    need_room("the swap after the NCO change", swap_by(16), case_count - 60);
    single_block(0);
    wait_switch(swap_by(0));
    if (first_switch < 0) finish_run();

    restart_in_flight_at(case_parameter[0], ADDR_DELAY, case_parameter[2], 1, 6.0);
    wait_switch(swap_by(8));
    if (first_switch < 0) finish_run();
    wait_sample(first_switch + 20);
    expect_status("after the swap that follows the DELAY change", 1, 1, 0, 0, 2, -1, 0);

    restart_in_flight_at(case_parameter[1], ADDR_NCO2, case_parameter[3], 9, 7.0);
    wait_switch(swap_by(16));
    if (first_switch < 0) finish_run();
    wait_sample(first_switch + 30);
    expect_status("after the swap that follows the NCO change", 1, 1, 0, 0, 3, -1, 0);
  endtask

  // RUN: RING RESET IN MID-PACKET
  task automatic push_run(input logic [15:0] words [], input int count);
    for (int i = 0; i < count; i++) ring_push(1'b1, words[i], new_tag());
    ring_push(1'b0, 16'($urandom), 0);
  endtask

  task automatic ring_reset_around(input int hold_words_before_release);
    logic [15:0] words [];
    words = new[10];
    for (int i = 0; i < 10; i += 3) begin
      words[i] = header(node_id, OP_WRITE, (i == 3) ? ADDR_FORGET : ADDR_BLOCK_LEN);
      if (i + 1 < 10) words[i + 1] = 16'h0000;
      if (i + 2 < 10) words[i + 2] = 16'h0055;
    end
    ring_idle(2);
    void'(post_write(ADDR_CONTROL, 32'd3, node_id));
    @(negedge ring_clk);
    #(1.0 + 0.1 * ($urandom % 80));
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_idle(0);
    push_run(words, 10);
    repeat (hold_words_before_release) @(negedge ring_clk);
    #(1.0 + 0.1 * ($urandom % 80));
    ring_rst_n = 1'b1;
    ring_idle(4);
    check_register(ADDR_CONTROL, 32'd0);
    check_register(ADDR_BLOCK_LEN, 32'd64);
    check_register(ADDR_FORGET, 32'hFF00);
    ring_write(ADDR_FORGET, 32'h9000);
    check_register(ADDR_FORGET, 32'h9000);
  endtask

  task automatic run_ring_reset_mid_packet();
    logic [15:0] words [];
    logic [31:0] status;
    load_case("workload");
    case_control = 32'd0;
    bring_up();
    check_mode = CHECK_PASS;
    start_streams(5, 0);
    wait_samples(20);

    // Reset after a header, released inside a run of valid words that looks like packets.
    ring_reset_around(3);
    ring_reset_around(1);
    ring_reset_around(6);
    settle_ring();

    // Released while the middle word of a packet arrives.
    ring_idle(2);
    ring_rst_n = 1'b0;
    #(RESET_MIN_NS + 0.1 * ($urandom % 50));
    @(negedge ring_clk);
    void'(post_write(ADDR_CONTROL, 32'd3, node_id));
    @(negedge ring_clk);
    #(1.0 + 0.1 * ($urandom % 80));
    ring_rst_n = 1'b1;
    ring_idle(6);
    check_register(ADDR_CONTROL, 32'd0);
    settle_ring();

    // Partial and malformed packets change nothing, and the next whole packet does.
    ring_write(ADDR_FORGET, 32'h9000);
    ring_write(ADDR_DELAY, 32'd7);
    words = new[8];
    words[0] = header(node_id, OP_WRITE, ADDR_CONTROL);
    words[1] = 16'h0000;
    push_run(words, 2);
    push_run(words, 1);
    words[0] = header(node_id, OP_WRITE, ADDR_FORGET);
    words[1] = 16'h0000;
    words[2] = 16'hAAAA;
    words[3] = 16'h5555;
    push_run(words, 4);
    words[0] = header(node_id, OP_WRITE, ADDR_DELAY);
    words[1] = 16'h0000;
    words[2] = 16'h000B;
    words[3] = header(node_id, OP_WRITE, ADDR_DELAY);
    words[4] = 16'h0000;
    words[5] = 16'h000C;
    push_run(words, 6);
    words[0] = header(node_id, OP_READ, ADDR_DELAY);
    words[1] = 16'h1234;
    words[2] = 16'h5678;
    words[3] = header(node_id, OP_READ, ADDR_FORGET);
    words[4] = 16'h9ABC;
    push_run(words, 5);
    words[0] = header(node_id, OP_READ, ADDR_FORGET);
    words[1] = 16'h1111;
    push_run(words, 2);
    ring_idle(2);
    check_register(ADDR_CONTROL, 32'd0);
    check_register(ADDR_FORGET, 32'h9000);
    check_register(ADDR_DELAY, 32'd7);
    ring_write(ADDR_DELAY, 32'd8);
    check_register(ADDR_DELAY, 32'd8);

    // Packets for other nodes, and responses, pass through unchanged.
    for (int other = 0; other < 4; other++) begin
      if (other[1:0] == node_id) continue;
      void'(post_write(ADDR_DELAY, 32'd99, other[1:0]));
      void'(post_read(ADDR_DELAY, other[1:0]));
      void'(post_write(ADDR_CONTROL, 32'd3, other[1:0]));
    end
    words[0] = header(node_id, OP_RESPONSE, ADDR_DELAY);
    words[1] = 16'hCAFE;
    words[2] = 16'hF00D;
    push_run(words, 3);
    words[0] = header(node_id, OP_DONE, ADDR_CONTROL);
    words[1] = 16'h0000;
    words[2] = 16'h0003;
    push_run(words, 3);
    ring_idle(2);
    check_register(ADDR_DELAY, 32'd8);
    check_register(ADDR_CONTROL, 32'd0);

    // Unused addresses, STATUS writes and unused bits.
    check_register(12'h006, 32'd0);
    check_register(12'h007, 32'd0);
    check_register(12'h009, 32'd0);
    check_register(12'hFFF, 32'd0);
    ring_write(ADDR_STATUS, 32'hFFFF_FFFF);
    ring_write(12'h006, 32'hFFFF_FFFF);
    check_register(12'h006, 32'd0);
    read_status(status);
    if (status_swaps(status) != 0 || status_blocks(status) != 0 || status_low_diagonal(status))
      fail($sformatf("STATUS 0x%08x after a write to it", status));
    ring_write(ADDR_CONTROL, 32'hFFFF_FFFC);
    ring_write(ADDR_DELAY, 32'hFFFF_FF09);
    ring_write(ADDR_NCO2, 32'hFFFF_FFFF);
    ring_write(ADDR_NCO3, 32'hFF00_0000);
    ring_write(ADDR_BLOCK_LEN, 32'hFFFF_FFFF);
    ring_write(ADDR_FORGET, 32'hFFFF_FFFF);
    check_register(ADDR_CONTROL, 32'd0);
    check_register(ADDR_DELAY, 32'd9);
    check_register(ADDR_NCO2, 32'h00FF_FFFF);
    check_register(ADDR_NCO3, 32'd0);
    check_register(ADDR_BLOCK_LEN, 32'h1FF);
    check_register(ADDR_FORGET, 32'hFFFF);
    wait_samples(20);
  endtask

  // RUN: DROPS
  task automatic run_drops();
    int start;
    load_case("workload");
    bring_up();
    expect_fresh(0);
    check_mode = CHECK_CANDIDATES;
    start_streams(5, 0);
    start = array_block[0];
    start_polling();
    extra_strobes.push_back(stream_start + SAMPLE_CYCLES * 1 + 9);
    extra_strobes.push_back(stream_start + SAMPLE_CYCLES * 3 + 3);
    extra_strobes.push_back(stream_start + SAMPLE_CYCLES * 3 + 11);
    for (int i = 0; i < 17; i++)
      extra_strobes.push_back(stream_start + longint'(SAMPLE_CYCLES * (start + 1 + i) + 1 + i));
    single_block(0);
    wait_switch(swap_by(0));
    if (first_switch < 0) finish_run();
    for (int i = 0; i < 17; i++)
      extra_strobes.push_back(stream_start + longint'(SAMPLE_CYCLES * (first_switch + 10 + i) + 17 - i));
    wait_sample(first_switch + 40);
    stop_polling(array_fill[0], array_block[0], 1'b1, 1'b1);
    if (extra_dropped != 37) fail($sformatf("%0d extra strobes dropped, expected 37", extra_dropped));
    expect_status("after the drops", 1, 1, 0, 0, 1, 1, extra_dropped);
  endtask

  // RUN: ODD BLOCK
  // Its 32 rows end in the second half of the row memory.
  task automatic run_odd_block();
    load_case("odd_block");
    bring_up();
    expect_fresh(0);
    check_mode = CHECK_CANDIDATES;
    start_streams(7, 0);
    start_polling();
    single_block(0);
    wait_switch(swap_by(0));
    if (first_switch < 0) finish_run();
    wait_sample(first_switch + 40);
    stop_polling(array_fill[0], array_block[0], 1'b1, 1'b1);
    expect_status("after the odd block", 1, 1, 0, 0, 1, 1, 0);
  endtask

  // RUN: TEST MODE RESET
  // With test_mode high every reset follows its pin. A DELAY write is in flight when ring_rst_n falls: its request
  // toggles at the second ring edge after the one that samples the packet's idle word, and the pin falls before the
  // second clk edge after the toggle. The request synchronizer cannot show the toggle before that clk edge, and by
  // then the compute side of the crossing is in reset, so the write never lands. DELAY and both NCO steps are at
  // their reset values, so the defaults that follow the release start no epoch and the block in the solver goes on.
  task automatic run_test_mode_reset();
    real ring_edge;
    real clock_edge;
    test_mode = 1'b1;
    load_case("workload");
    case_delay = 32'd5;
    case_nco2 = 32'd0;
    case_nco3 = 32'd0;
    bring_up();
    check_mode = CHECK_PASS;
    start_streams(5, 0);
    wait_sample(60);
    expect_status("first block in the solver", 1, 1, 1, 0, 0, 0, 0);

    ring_idle(2);
    void'(post_write(ADDR_DELAY, 32'd9, node_id));
    @(posedge ring_in_valid);
    repeat (6) @(posedge ring_clk);
    ring_edge = $realtime;
    @(posedge clk);
    clock_edge = $realtime;
    #(0.45);
    ring_rst_n = 1'b0;
    $display("ring reset at %0.3f ns, %0.3f ns after the request edge, %0.3f ns after the next clk edge", $realtime,
             $realtime - ring_edge, $realtime - clock_edge);
    #(RESET_MIN_NS + 10.0);
    ring_rst_n = 1'b1;
    settle_ring();
    expect_status("after the ring reset", 1, 1, 1, 0, 0, 0, 0);
    check_register(ADDR_DELAY, 32'd5);
    check_register(ADDR_CONTROL, 32'd0);

    wait_count("SWAP_COUNT", 8, 1, swap_by(0));
    wait_samples(20);
    expect_status("after the block's swap", 1, 1, 0, 0, 1, 1, 0);
    stop_streams();
    test_mode = 1'b0;
  endtask

  // RUN SELECTION
  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "phases": run_phases();
      "ring_writes": run_ring_writes();
      "resets": run_resets();
      "silent": run_silent();
      "short_block": run_short_block();
      "forget_ends": run_forget_ends();
      "odd_block": run_odd_block();
      "test_mode_reset": run_test_mode_reset();
      "restart": run_restart();
      "restart_in_flight": run_restart_in_flight();
      "tx_gap": run_tx_gap();
      "jitter": run_jitter();
      "ring_reset_mid_packet": run_ring_reset_mid_packet();
      "drops": run_drops();
      "first_burst": run_first_burst();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    repeat (40) @(negedge clk);
    if (tests_left > 0) report_test();
    else finish_run();
  endtask

  // WATCHDOG
  real watchdog_us = 2000.0;

  task automatic watch_test();
    #1.0;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us of simulated time", test_name, watchdog_us));
    finish_run();
  endtask

  // BENCH STATE AT TIME ZERO
  function automatic void restore_start();
    clk = 1'b0;
    rst_n = 1'b0;
    tx_valid = 1'b0;
    tx_data = 32'd0;
    ring_clk = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 16'd0;
    node_id = 2'd2;
    dl_valid = 1'b0;
    dl_data = 32'd0;
    ring_offset = 1.3;
    watchdog_us = 2000.0;
    errors = 0;
    checked_samples = 0;

    foreach (vectors[i]) vectors[i] = 32'd0;
    case_taps = 0;
    case_count = 0;
    case_gap_start = 0;
    case_gap_end = 0;
    case_arrays = 0;
    tx_base = 0;
    dl_base = 0;
    for (int k = 0; k < 28; k++) begin
      array_base[k] = 0;
      array_start[k] = 0;
      array_length[k] = 0;
      array_epoch[k] = 0;
      array_fill[k] = 0;
      array_block[k] = 0;
      array_block_len[k] = 0;
      array_flags[k] = 0;
      array_rows[k] = 0;
    end
    case_control = 0;
    case_delay = 0;
    case_nco2 = 0;
    case_nco3 = 0;
    case_block_len = 0;
    case_forget = 0;
    for (int i = 0; i < 6; i++) case_parameter[i] = 0;
    case_row_cycles = 0;
    model_before_db = 0.0;
    model_after_db = 0.0;

    tick = 0;
    ring_tick = 0;
    rst_fall_tick = 0;
    rst_rise_tick = -1000;
    ring_fall_tick = 0;
    ring_rise_tick = -1000;
    compute_unready = 1'b1;
    ring_unsure = 1'b1;
    strobes.delete();

    registers_to_default();
    commit_time.delete();
    last_commit_time = 0.0;
    ring_response.delete();
    ring_commits = 0;
    ring_pending.delete();
    for (int i = 0; i < 2; i++) begin
      ring_history[i] = '0;
      ring_history_time[i] = 0.0;
    end
    ring_tag_next = 1;
    tag_time.delete();
    model_count = 0;
    model_malformed = 1'b0;
    model_wait_idle = 1'b1;
    model_read = 1'b0;
    model_write = 1'b0;
    model_status = 1'b0;
    model_address = 12'd0;
    model_data = 32'd0;
    model_tag = 0;
    model_response_high = 16'd0;
    ring_words_out = 0;

    stream_on = 1'b0;
    stream_start = 0;
    phase_lead = 5;
    dl_next = 0;
    tx_next = 0;
    tx_stop = -1;
    tx_resume = -1;
    schedule_array = -1;
    tx_zero = 1'b0;
    dl_zero = 1'b0;
    dl_pause = 0;
    dl_pause_after = 1 << 30;
    check_mode = CHECK_PASS;
    last_accept_tick = -1000;
    extra_strobes.delete();
    strobe_tick_of.delete();
    strobe_time_of.delete();
    extra_dropped = 0;
    drop_times.delete();
    for (int gap = 0; gap <= 20; gap++) scheduled_gaps[gap] = 0;
    scheduled_last = -1;

    probe_on = 1'b0;
    probe_first = -1;
    burst_on = 1'b0;
    burst_load = 0;
    burst_offset = 0;
    burst_zeros = 0;
    burst_lead = 0;
    burst_shift = 0;
    burst_tx_next = 0;
    burst_array = 0;
    burst_timing_array = -1;
    burst_jitter_start = 1 << 30;

    candidates = 0;
    for (int k = 0; k < 16; k++) begin
      candidate_array[k] = 0;
      candidate_epoch[k] = 0;
      candidate_alive[k] = 1'b0;
      candidate_post[k] = 1'b0;
      candidate_switch[k] = 0;
    end
    previous_array = -1;
    previous_switch = 1 << 30;
    candidates_retired = 1'b0;
    alternative_array = -1;
    second_switch_allowed = 1'b0;
    second_switch_earliest = 0;
    second_switch = -1;
    first_switch = -1;
    first_switch_tick = 0;
    enable_final = 1'b1;
    enable_strict = 1'b1;
    enable_state.delete();

    for (int p = 0; p < PHASES; p++) begin
      aligned_checked[p] = 0;
      aligned_misaligned[p] = 0;
    end
    aligned_run = 0;
    aligned_run_phase = 0;
    aligned_last = -1;
    misaligned_reads = 0;
    mismatches = 0;

    clean_checks = 1'b0;
    last_clean_tick = -1;
    largest_interval = 0;
    interval_on = 1'b0;
    latency_largest = 0;
    missing_samples = 0;
    any_switch = -1;
    for (int i = 0; i < 2; i++) begin
      power_sum[i] = 0.0;
      power_count[i] = 0;
    end
    power_from = 1 << 30;

    poll_on = 1'b0;
    poll_time.delete();
    poll_value.delete();
    polls_judged = 0;
    for (int f = 0; f < 8; f++) begin
      poll_field_errors[f] = 0;
      poll_field_first[f] = "";
    end
  endfunction

  // RUN START
  // Each run has its own strap and ring clock phase.
  function automatic void set_up_test();
    case (test_name)
      "workload": begin node_id = 2'd2; ring_offset = 1.3; watchdog_us = 300.0; end
      "phases": begin node_id = 2'd1; ring_offset = 3.7; watchdog_us = 1500.0; end
      "ring_writes": begin node_id = 2'd3; ring_offset = 6.1; watchdog_us = 300.0; end
      "resets": begin node_id = 2'd0; ring_offset = 8.9; watchdog_us = 1500.0; end
      "silent": begin node_id = 2'd2; ring_offset = 2.45; watchdog_us = 600.0; end
      "short_block": begin node_id = 2'd1; ring_offset = 4.33; watchdog_us = 800.0; end
      "forget_ends": begin node_id = 2'd3; ring_offset = 7.77; watchdog_us = 500.0; end
      "odd_block": begin node_id = 2'd0; ring_offset = 3.21; watchdog_us = 200.0; end
      "test_mode_reset": begin node_id = 2'd1; ring_offset = 2.517; watchdog_us = 200.0; end  // odd ps: no ring edge on a clk edge
      "restart": begin node_id = 2'd2; ring_offset = 0.55; watchdog_us = 600.0; end
      "restart_in_flight": begin node_id = 2'd1; ring_offset = 7.21; watchdog_us = 600.0; end
      "tx_gap": begin node_id = 2'd0; ring_offset = 5.05; watchdog_us = 300.0; end
      "jitter": begin node_id = 2'd3; ring_offset = 6.67; watchdog_us = 300.0; end
      "ring_reset_mid_packet": begin node_id = 2'd1; ring_offset = 9.41; watchdog_us = 100.0; end
      "drops": begin node_id = 2'd3; ring_offset = 2.99; watchdog_us = 300.0; end
      "first_burst": begin node_id = 2'd0; ring_offset = 4.71; watchdog_us = 900.0; end
      default: begin end
    endcase
    ring_offset = ring_offset + 0.13 * (seed % 70);
    while (ring_offset >= RING_PERIOD) ring_offset = ring_offset - RING_PERIOD;
  endfunction

  // A list such as +test=silent,drops runs its tests in turn and passes only if all of them do. Between two
  // tests the clocks stop low with the STATUS reader and the watchdog, both resets fall and the bench goes back
  // to time zero, so each test starts as it does alone.
  string test_list [$];

  function automatic void split_tests(string tests);
    int from;
    from = 0;
    for (int i = 0; i <= tests.len(); i++) begin
      if (i == tests.len() || tests[i] == ",") begin
        test_list.push_back(tests.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  initial begin
    string tests;
    tests = test_name;
    void'($value$plusargs("test=%s", tests));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.904;
    split_tests(tests);
    foreach (test_list[t]) begin
      if (t > 0) begin
        @(negedge ring_clk);
        wait (!clk);
        disable fork;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(RESET_MIN_NS);
        list_errors += errors;
      end
      test_name = test_list[t];
      tests_left = test_list.size() - 1 - t;
      if (test_list.size() > 1) $display("run %s", test_name);
      restore_start();
      set_up_test();
      void'($urandom(seed));
      start_clocks();
      fork
        poll_loop();
        watch_test();
      join_none
      run_test();
    end
  end

endmodule

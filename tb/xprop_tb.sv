`timescale 1ns/1ps

module xprop_tb;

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
  logic [1:0]  node_id = 2'd1;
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

  // CLOCKS AND RESET
  localparam real CLK_HALF = 0.452;
  localparam real RING_HALF = 5.0;
  localparam real RESET_NS = 50.0;
  localparam int  TRAFFIC_CYCLES = 900;

  always #(CLK_HALF) clk = ~clk;

  // The ring clock starts off the compute clock's grid, as the two are asynchronous
  initial begin
    #1.3;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // CHECKS
  bit checking = 1'b0;
  int errors = 0;
  int clean_count = 0;
  int ring_count = 0;
  bit done = 1'b0;

  function automatic void unknown(string name, string value);
    errors++;
    if (errors <= 20) $display("ERROR at %0.3f ns: %s is %s", $realtime, name, value);
  endfunction

  // Both edges are checked, so a value that settles at one edge is seen at the next
  always @(posedge clk or negedge clk) begin
    if (checking) begin
      if ($isunknown(clean_valid)) unknown("clean_valid", $sformatf("%b", clean_valid));
      else if (clean_valid && $isunknown(clean_data)) unknown("clean_data", $sformatf("%h", clean_data));
      if (clk && clean_valid === 1'b1) clean_count++;
    end
  end

  always @(posedge ring_clk or negedge ring_clk) begin
    if (checking) begin
      if ($isunknown(ring_out_valid)) unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
      else if (ring_out_valid && $isunknown(ring_out_data)) unknown("ring_out_data", $sformatf("%h", ring_out_data));
      if (ring_clk && ring_out_valid === 1'b1) ring_count++;
    end
  end

  // STATUS READ BACK
  logic [15:0] ring_words [3];
  int          ring_run = 0;
  logic [31:0] status = 32'hx;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      ring_words[ring_run % 3] = ring_out_data;
      ring_run++;
      if (ring_run == 3 && ring_words[0][13:12] == 2'd2) status = {ring_words[1], ring_words[2]};
    end else begin
      ring_run = 0;
    end
  end

  // RING PACKETS
  task automatic ring_word(input logic valid, input logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data = data;
  endtask

  task automatic ring_packet(input logic [1:0] op, input logic [11:0] address, input logic [31:0] data);
    ring_word(1'b1, {node_id, op, address});
    ring_word(1'b1, data[31:16]);
    ring_word(1'b1, data[15:0]);
    ring_word(1'b0, 16'd0);
    ring_word(1'b0, 16'd0);
  endtask

  // STREAMS
  // One transmit and one downlink strobe every 18 cycles, the transmit one five cycles ahead
  task automatic traffic(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      tx_valid = cycle % 18 == 0;
      dl_valid = cycle % 18 == 5;
      tx_data = $urandom;
      dl_data = $urandom;
    end
    @(negedge clk);
    tx_valid = 1'b0;
    dl_valid = 1'b0;
  endtask

  // RUN
  // RTL assertions are held off until the reset pins rise. The synchronized resets are unknown for their
  // first two cycles, and an assertion that one of them disables fails on the unknown.
  initial begin
    $assertoff(0, dut);
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    @(posedge clk);
    checking = 1'b1;
    $asserton(0, dut);
    repeat (4) @(posedge ring_clk);

    fork
      begin
        ring_packet(2'd1, 12'h001, 32'd8);          // DELAY
        ring_packet(2'd1, 12'h002, 32'h012345);     // NCO2_STEP
        ring_packet(2'd1, 12'h003, 32'h0abcde);     // NCO3_STEP
        ring_packet(2'd1, 12'h004, 32'd32);         // BLOCK_LEN
        ring_packet(2'd1, 12'h000, 32'd3);          // CONTROL, enable and adapt
        ring_packet(2'd0, 12'h008, 32'd0);          // STATUS
        ring_packet(2'd1, 12'h02d, 32'hffff_ffff);  // unused address
      end
      traffic(TRAFFIC_CYCLES);
    join
    ring_packet(2'd0, 12'h008, 32'd0);          // STATUS
    repeat (20) @(posedge clk);

    if (clean_count == 0) begin
      errors++;
      $display("ERROR no cleaned sample came out");
    end
    if (ring_count == 0) begin
      errors++;
      $display("ERROR no ring word came out");
    end
    // READY and FILLED show that the configuration loaded and the estimates were computed
    if (status[1:0] !== 2'b11) begin
      errors++;
      $display("ERROR STATUS 0x%08h does not show READY and FILLED", status);
    end
    $display("%0d cleaned samples, %0d ring words, STATUS 0x%08h, %0d errors",
             clean_count, ring_count, status, errors);
    done = 1'b1;
    if (errors != 0) $fatal(1, "%0d errors after reset", errors);
    $finish;
  end

  // The verdict is printed last, after the message of $fatal
  final begin
    if (done && errors == 0) $display("XPROP PASS");
    else $display("XPROP FAIL");
  end

endmodule

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 12;

  // PORTS
  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              tx_valid = 1'b0;
  logic [31:0]       tx_data = 32'd0;
  logic              ring_clk = 1'b0;
  logic              ring_rst_n = 1'b1;
  logic              ring_in_valid = 1'b0;
  logic [15:0]       ring_in_data = 16'd0;
  logic              ring_out_valid;
  logic [15:0]       ring_out_data;
  logic [1:0]        node_id = 2'd1;
  logic              dl_valid = 1'b0;
  logic [31:0]       dl_data = 32'd0;
  logic              clean_valid;
  logic [31:0]       clean_data;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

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

  // CLOCKS
  // Both clocks run at the shift period and in phase, so every chain counts the same cycles
  localparam real HALF_PERIOD = 5.0;
  localparam int  MARGIN_CYCLES = 100;

  always #(HALF_PERIOD) begin
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  // CHAINS
  int length [CHAINS];
  bit parity [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int errors = 0;
  bit done = 1'b0;

  function automatic int plusarg(string name);
    int value;
    string format;
    format = {name, "=%d"};
    if (!$value$plusargs(format, value)) begin
      $fatal(1, "plusarg +%s is missing", name);
    end
    return value;
  endfunction

  // RUN
  // The resets stay released, since test mode hands each reset to its pin. The pattern goes in at the falling
  // edge, and each output is compared there against the bit its chain took in that many cycles before.
  initial begin
    logic [CHAINS-1:0] stimulus [];
    int cycles;
    int longest;
    bit expected;

    if (plusarg("scan_chains") != CHAINS) begin
      $fatal(1, "the chain list holds %0d chains, the scan ports %0d", plusarg("scan_chains"), CHAINS);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = plusarg($sformatf("scan_length_%0d", chain));
      parity[chain] = plusarg($sformatf("scan_parity_%0d", chain)) % 2;
      if (length[chain] < 1) $fatal(1, "chain %0d has a length of %0d", chain, length[chain]);
      if (length[chain] > longest) longest = length[chain];
    end

    cycles = longest + MARGIN_CYCLES;
    stimulus = new[cycles];
    foreach (stimulus[cycle]) stimulus[cycle] = CHAINS'($urandom);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = stimulus[cycle - length[chain]][chain] ^ parity[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            errors++;
            if (errors <= 20) begin
              $display("ERROR at %0.1f ns: scan_out[%0d] is %b, expected %b (bit %0d of the pattern)",
                       $realtime, chain, scan_out[chain], expected, cycle - length[chain]);
            end
          end
        end
      end
      scan_in = stimulus[cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %5d flops, %s, %5d bits checked, %5d wrong", chain, length[chain],
               parity[chain] ? "inverted" : "true    ", checked[chain], mismatches[chain]);
    end
    $display("%0d cycles shifted, %0d errors", cycles, errors);
    done = 1'b1;
    if (errors != 0) $fatal(1, "%0d scan output bits wrong", errors);
    $finish;
  end

  // The verdict is printed last, after the message of $fatal
  final begin
    if (done && errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
  end

endmodule

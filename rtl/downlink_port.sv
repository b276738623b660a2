// East-edge port registers, estimate queue, subtraction and saturation of the cleaned sample.
module downlink_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        restart,
  input  logic        scan_en,
  input  logic        dl_valid,
  input  logic [31:0] dl_data,
  output logic        strobe,
  input  logic        accept,
  input  logic        estimate_due,
  input  logic        estimate_enable,
  input  logic [3:0]  sample_tag,
  input  logic        estimate_valid,
  input  logic [31:0] estimate,
  input  logic [3:0]  estimate_tag,
  output logic        clean_valid,
  output logic [31:0] clean_data,
  output logic        received_valid,
  output logic [31:0] received_data
);

  localparam int DEPTH = 4;

  logic        near_clk;
  logic        edge_clk;
  logic        queue_clk;
  logic        received_near_clk;
  logic        received_clk;

  logic [31:0] data_port;

  logic        estimate_valid_near;
  logic [31:0] estimate_near;
  logic [3:0]  estimate_tag_near;
  logic        estimate_valid_edge;
  logic [31:0] estimate_edge;
  logic [3:0]  estimate_tag_edge;

  logic [2:0]  queue_count;
  logic [31:0] queue_estimate [DEPTH];
  logic [3:0]  queue_tag [DEPTH];
  logic        push;
  logic        pop;
  logic [31:0] estimate_used;

  logic        difference_valid;
  logic [16:0] difference_real;
  logic [16:0] difference_imag;

  logic        received_valid_near;
  logic [31:0] received_data_near;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    strobe <= dl_valid;
    data_port <= dl_data;
  end

  // ESTIMATE TRANSPORT
  always_ff @(posedge clk) begin
    if (reset || restart) begin
      estimate_valid_near <= 1'b0;
      estimate_valid_edge <= 1'b0;
    end else begin
      estimate_valid_near <= estimate_valid;
      estimate_valid_edge <= estimate_valid_near;
    end
  end

  // Each stage loads on every edge of its gate, which opens exactly on its valid, as the queue takes the
  // estimate only on a push
  clock_gate #(.RESET(1'b0)) u_near_gate (
    .clk         (clk),
    .enable      (estimate_valid),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (near_clk)
  );

  clock_gate #(.RESET(1'b0)) u_edge_gate (
    .clk         (clk),
    .enable      (estimate_valid_near),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (edge_clk)
  );

  always_ff @(posedge near_clk) begin
    estimate_near <= estimate;
    estimate_tag_near <= estimate_tag;
  end

  always_ff @(posedge edge_clk) begin
    estimate_edge <= estimate_near;
    estimate_tag_edge <= estimate_tag_near;
  end

  // ESTIMATE QUEUE
  // The head is entry 0 and feeds the subtractor straight from its register
  assign push = estimate_valid_edge;
  assign pop = accept & estimate_due;

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  // A pop needs an accepted strobe, so accept covers it in the enable
  clock_gate #(.RESET(1'b0)) u_queue_gate (
    .clk         (clk),
    .enable      (push | accept),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop) begin
        if (push && 3'(i + 1) == queue_count) begin
          queue_estimate[i] <= estimate_edge;
          queue_tag[i] <= estimate_tag_edge;
        end else if (i < DEPTH - 1) begin
          queue_estimate[i] <= queue_estimate[(i + 1) % DEPTH];
          queue_tag[i] <= queue_tag[(i + 1) % DEPTH];
        end
      end else if (push && 3'(i) == queue_count) begin
        queue_estimate[i] <= estimate_edge;
        queue_tag[i] <= estimate_tag_edge;
      end
    end
  end

  assign estimate_used = estimate_enable ? queue_estimate[0] : 32'd0;

  // SUBTRACT AT K+1
  always_ff @(posedge clk) begin
    if (reset) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    difference_real <= {data_port[31], data_port[31:16]} - {estimate_used[31], estimate_used[31:16]};
    difference_imag <= {data_port[15], data_port[15:0]} - {estimate_used[15], estimate_used[15:0]};
  end

  // SATURATE AT K+2
  function automatic logic [15:0] saturate(input logic [16:0] value);
    if (value[16] == value[15]) begin
      return value[15:0];
    end
    return value[16] ? 16'h8000 : 16'h7fff;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      clean_valid <= 1'b0;
    end else begin
      clean_valid <= difference_valid;
    end
  end

  always_ff @(posedge clk) begin
    clean_data <= {saturate(difference_real), saturate(difference_imag)};
  end

  // RECEIVED SAMPLE TRANSPORT
  always_ff @(posedge clk) begin
    if (reset) begin
      received_valid_near <= 1'b0;
      received_valid <= 1'b0;
    end else begin
      received_valid_near <= accept;
      received_valid <= received_valid_near;
    end
  end

  // The capture reads the received sample only under received_valid, so each stage loads on every edge of a
  // gate that opens exactly on its valid
  clock_gate #(.RESET(1'b0)) u_received_near_gate (
    .clk         (clk),
    .enable      (accept),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (received_near_clk)
  );

  clock_gate #(.RESET(1'b0)) u_received_gate (
    .clk         (clk),
    .enable      (received_valid_near),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (received_clk)
  );

  always_ff @(posedge received_near_clk) begin
    received_data_near <= data_port;
  end

  always_ff @(posedge received_clk) begin
    received_data <= received_data_near;
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (reset !== 1'b0) pop |-> queue_count != 3'd0 && queue_tag[0] == sample_tag);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) push |-> queue_count != 3'(DEPTH) || pop);

endmodule

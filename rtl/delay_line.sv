// Transmit delay line: one write per sample period into the SRAM and one aligned read per downlink strobe.
module delay_line (
  input  logic        clk,
  input  logic        reset,
  input  logic        restart,
  input  logic        scan_en,
  input  logic        ready,          // configuration loaded
  input  logic        tx_valid,
  input  logic [31:0] tx_data,
  input  logic        read_start,     // one cycle after the accepted strobe
  input  logic [7:0]  delay,          // effective, at least 5
  input  logic [5:0]  info_in,
  output logic        sample_valid,
  output logic [31:0] sample,
  output logic [5:0]  info_out
);

  logic        gclk;
  logic        enable;

  logic        tx_valid_port;
  logic [31:0] tx_data_port;
  logic        ready_port;

  logic [4:0]  idle_count;
  logic        zero_due;
  logic        after_zero;
  logic        tx_started;     // a transmit write since the configuration load
  logic        write_event;
  logic        write_replaces;
  logic        buffer_replaces;
  logic [31:0] write_data;
  logic [7:0]  head;
  logic [7:0]  head_at_strobe;
  logic [7:0]  write_address;

  logic        buffer_valid;
  logic [31:0] buffer_data;

  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic [2:0]  read_pipe;

  // WEST PORT REGISTERS
  // tx_valid in the strobe cycle lines up with the registered strobe, so it counts after the read
  always_ff @(posedge clk) begin
    tx_valid_port <= tx_valid;
    tx_data_port <= tx_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_port <= 1'b0;
    end else begin
      ready_port <= ready;
    end
  end

  // WRITE STREAM
  // A zero goes in when 18 cycles pass without a transmit sample. idle_count counts the cycles since the last
  // write that sets the zero timing, 1 to 18. Four of its unused codes count the cycles after a zero:
  // AFTER_ZERO_1 and AFTER_ZERO_2 are the first and second, in which a transmit sample replaces the zero, and
  // REPLACED_2 and REPLACED_3 follow a replacement, so that one waiting in the buffer still knows its address.
  // A replacement keeps the zero's timing, so the next zero still comes 18 cycles after the one replaced.
  localparam logic [4:0] AFTER_ZERO_1 = 5'd25;
  localparam logic [4:0] AFTER_ZERO_2 = 5'd26;
  localparam logic [4:0] REPLACED_2 = 5'd29;
  localparam logic [4:0] REPLACED_3 = 5'd30;

  assign zero_due = idle_count == 5'd18;
  assign after_zero = (idle_count == AFTER_ZERO_1) | (idle_count == AFTER_ZERO_2);
  assign write_event = ready_port & (tx_valid_port | zero_due);
  assign write_replaces = ready_port & tx_valid_port & after_zero & tx_started;
  assign buffer_replaces = (idle_count == REPLACED_2) | (idle_count == REPLACED_3);
  assign write_data = tx_valid_port ? tx_data_port : 32'd0;

  always_ff @(posedge clk) begin
    if (reset || !ready_port) begin
      idle_count <= 5'd1;
    end else if (write_replaces) begin
      idle_count <= (idle_count == AFTER_ZERO_1) ? REPLACED_2 : REPLACED_3;
    end else if (write_event) begin
      idle_count <= tx_valid_port ? 5'd1 : AFTER_ZERO_1;
    end else if (idle_count == AFTER_ZERO_1) begin
      idle_count <= AFTER_ZERO_2;
    end else if (idle_count == AFTER_ZERO_2 || idle_count == REPLACED_2) begin
      idle_count <= 5'd3;
    end else if (idle_count == REPLACED_3) begin
      idle_count <= 5'd4;
    end else begin
      idle_count <= idle_count + 5'd1;
    end
  end

  // Before the first transmit write after the load there is no earlier grid, so a sample one or two cycles after
  // a zero is the next sample and sets the zero timing itself
  always_ff @(posedge clk) begin
    if (reset || !ready_port) begin
      tx_started <= 1'b0;
    end else if (tx_valid_port) begin
      tx_started <= 1'b1;
    end
  end

  // Head counts writes in stream order, buffered ones included; a replacement takes the zero's place and
  // does not count
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      head_at_strobe <= '0;
    end else begin
      head <= head + 8'(write_event & ~write_replaces);
      head_at_strobe <= head;
    end
  end

  // CLOCK GATE
  assign enable = read_start | write_event | buffer_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .reset       (reset),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // SRAM REQUEST
  // The read has priority. A write that meets it waits one cycle in the buffer, and the buffer
  // drains ahead of newer writes so the stream order holds.
  always_ff @(posedge clk) begin
    if (reset) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      buffer_valid <= 1'b0;
      write_address <= '0;
    end else if (read_start) begin
      ram_ce <= 1'b1;
      ram_we <= 1'b0;
      buffer_valid <= buffer_valid | write_event;
    end else if (buffer_valid || write_event) begin
      ram_ce <= 1'b1;
      ram_we <= 1'b1;
      buffer_valid <= buffer_valid & write_event;
      // A replacement goes to the zero's address, the one before write_address
      if (!(buffer_valid ? buffer_replaces : write_replaces)) begin
        write_address <= write_address + 8'd1;
      end
    end else begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (read_start) begin
      ram_addr <= head_at_strobe - (delay - 8'd4);
      if (write_event) begin
        buffer_data <= write_data;
      end
    end else if (buffer_valid) begin
      ram_addr <= buffer_replaces ? write_address - 8'd1 : write_address;
      ram_wdata <= buffer_data;
      if (write_event) begin
        buffer_data <= write_data;
      end
    end else if (write_event) begin
      ram_addr <= write_replaces ? write_address - 8'd1 : write_address;
      ram_wdata <= write_data;
    end
  end

  sram_256x32 u_delay_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (ram_wdata),
    .rdata   (sample)
  );

  // READ DATA
  always_ff @(posedge clk) begin
    if (reset || restart) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[1:0], read_start};
    end
  end

  assign sample_valid = read_pipe[2];

  always_ff @(posedge gclk) begin
    if (read_start) begin
      info_out <= info_in;
    end
  end

  // CHECKS
  // A full buffer at a read would need transmit writes in consecutive cycles
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(read_start && buffer_valid && write_event));

endmodule

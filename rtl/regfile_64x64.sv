// Register file with one read and one write port, a clock gate on each, and read data registered at the macro pins.
module regfile_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  logic        macro_rclk;
  logic        macro_wclk;
  logic        read_issued;
  logic        read_clk;
  logic [63:0] macro_rdata;

  // MACRO CLOCKS
  // Each port's clock pin sees an edge only in a cycle that uses that port
  clock_gate #(
    .RESET(1'b0)
  ) u_read_port_gate (
    .clk         (clk),
    .enable      (ren),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (macro_rclk)
  );

  clock_gate #(
    .RESET(1'b0)
  ) u_write_port_gate (
    .clk         (clk),
    .enable      (wen),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (macro_wclk)
  );

  // Full-word writes only, so the bit mask is tied high
  fakeregfile_64x64 u_macro (
    .rclk      (macro_rclk),
    .wclk      (macro_wclk),
    .ren_in    (ren),
    .wen_in    (wen),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_rdata)
  );

  // READ DATA REGISTER
  always_ff @(posedge clk) begin
    read_issued <= ren;
  end

  clock_gate #(
    .RESET(1'b0)
  ) u_read_gate (
    .clk         (clk),
    .enable      (read_issued),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= macro_rdata;
  end

endmodule

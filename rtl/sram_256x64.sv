// Single-port 64-bit SRAM with its own clock gate and read data registered at the macro pins.
module sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        macro_clk;
  logic        read_issued;
  logic        read_clk;
  logic [63:0] macro_rdata;

  // MACRO CLOCK
  // The macro sees an edge only in a cycle that accesses it, and holds its read word on rd_out until the next
  clock_gate #(
    .RESET(1'b0)
  ) u_macro_gate (
    .clk         (clk),
    .enable      (ce),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // READ DATA REGISTER
  // The read flag and data register stay on the unit's clock, since they load one edge after the access
  always_ff @(posedge clk) begin
    read_issued <= ce & ~we;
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

// Single-port 32-bit SRAM with read data registered at the macro pins.
module sram_256x32 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        read_issued;
  logic [31:0] macro_rdata;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // READ DATA REGISTER
  // The macro also drives rd_out on a write, so only a read updates rdata
  always_ff @(posedge clk) begin
    read_issued <= ce & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      rdata <= macro_rdata;
    end
  end

endmodule

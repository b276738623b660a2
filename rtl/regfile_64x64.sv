// Register file with one read and one write port, read data registered at the macro pins.
module regfile_64x64 (
  input  logic        clk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  logic        read_issued;
  logic [63:0] macro_rdata;

  // Full-word writes only, so the bit mask is tied high
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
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

  always_ff @(posedge clk) begin
    if (read_issued) begin
      rdata <= macro_rdata;
    end
  end

endmodule

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // a read at the address being written returns the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

`ifdef MACRO_CLOCK_CHECK
  // a clock pin that rises at the falling edge of core_clk moves a read or
  // write by half a cycle, which the bench's data checks can miss
  always @(posedge rclk) begin
    if (rxb.core_clk !== 1'b1) $error("%m: rclk rose while the block's core_clk was low");
  end

  always @(posedge wclk) begin
    if (rxb.core_clk !== 1'b1) $error("%m: wclk rose while the block's core_clk was low");
  end
`endif

endmodule

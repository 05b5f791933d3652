module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];

  // read data is held until the next read
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

`ifdef MACRO_CLOCK_CHECK
  // a clock that rises at the falling edge of core_clk moves a read or write
  // by half a cycle, which the bench's data checks can miss
  always @(posedge clk) begin
    if (rxb.core_clk !== 1'b1) $error("%m: clk rose while the block's core_clk was low");
  end
`endif

endmodule

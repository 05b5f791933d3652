module rxb_sram_64x256 (
  input  logic         clk,
  input  logic         test_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // macro clock gate
  // The gate is open in scan shift, so the write strobe is held low there to keep the shifting registers from
  // writing the buffer.
  logic macro_clk;
  logic write;

  rxb_clock_gate u_gate (
    .clk    (clk),
    .en     (ce),
    .test_en(test_en),
    .gclk   (macro_clk)
  );

  assign write = we & !test_en;

  fakeram7_64x256 u_macro (
    .clk    (macro_clk),
    .ce_in  (ce),
    .we_in  (write),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule

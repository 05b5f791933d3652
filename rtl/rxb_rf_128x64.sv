module rxb_rf_128x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  // port clock gates
  // Both gates are open in scan shift, so the write strobe is held low there to keep the shifting registers from
  // writing the bank.
  logic read_clk;
  logic write_clk;
  logic write;

  rxb_clock_gate u_read_gate (
    .clk    (clk),
    .en     (ren),
    .test_en(test_en),
    .gclk   (read_clk)
  );

  rxb_clock_gate u_write_gate (
    .clk    (clk),
    .en     (wen),
    .test_en(test_en),
    .gclk   (write_clk)
  );

  assign write = wen & !test_en;

  fakeregfile_128x64 u_macro (
    .rclk     (read_clk),
    .wclk     (write_clk),
    .ren_in   (ren),
    .raddr_in (raddr),
    .rdata_out(rdata),
    .wen_in   (write),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in (wmask)
  );

endmodule

// every macro clock pin must rise with core_clk; an inverted or half-cycle
// clock writes or reads at the falling edge, which the data checks can miss
module rxb_tb_macro_clock (
  input logic clk
);

  always @(posedge clk) begin
    if (rxb_tb.core_clk !== 1'b1) begin
      rxb_tb.fail($sformatf("%m rose while core_clk was low"));
    end
  end

endmodule

bind fakeram7_64x256 rxb_tb_macro_clock u_clock_check (.clk(clk));
bind fakeregfile_128x64 rxb_tb_macro_clock u_read_clock_check (.clk(rclk));
bind fakeregfile_128x64 rxb_tb_macro_clock u_write_clock_check (.clk(wclk));

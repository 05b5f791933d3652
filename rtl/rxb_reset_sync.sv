module rxb_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= !rst_n_in;
    second_stage <= first_stage;
  end

  // in test mode the tester drives the reset straight from the pin, so the
  // synchronizer flops can shift without resetting the logic behind them
  assign rst = test_mode ? !rst_n_in : second_stage;

endmodule

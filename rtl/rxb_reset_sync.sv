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

  // in test mode the tester also drives the reset straight from the pin. the
  // pin term is gated by test_mode alone, not selected against the second
  // stage, because synthesis mapped that mux with a consensus term through
  // which the pin stayed timed, and reached clock gate enables, in
  // functional mode
  assign rst = second_stage | (test_mode & !rst_n_in);

endmodule

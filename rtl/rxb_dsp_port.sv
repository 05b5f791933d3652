module rxb_dsp_port
  import rxb_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              test_en,
  input  logic [BEAT_W-1:0] in_data,
  input  logic              in_valid,
  input  logic              in_last,
  output logic [BEAT_W-1:0] dsp_data,
  output logic              dsp_valid,
  output logic              dsp_last,
  output logic              ret_credit
);

  logic valid;
  logic credit;
  logic expect_first;

  logic [1:0] reset_tail;
  logic       data_clk;

  // The crossbar zeroes an idle destination, so one load after the last beat leaves the register at zero, and it
  // then holds. A short reset can cut a dispatch whose beats are still in the crossbar, so the gate also stays
  // open for two cycles after a reset, until zeros have reached the register.
  always_ff @(posedge clk) begin
    reset_tail <= {reset_tail[0], rst};
  end

  rxb_clock_gate u_data_gate (
    .clk    (clk),
    .en     (in_valid | valid | rst | (|reset_tail)),
    .test_en(test_en),
    .gclk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    dsp_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
      dsp_last <= 1'b0;
      credit <= 1'b0;
      expect_first <= 1'b1;
    end else begin
      valid <= in_valid;
      dsp_last <= in_last;
      credit <= in_valid & expect_first;
      if (in_valid) begin
        expect_first <= in_last;
      end
    end
  end

  assign dsp_valid = valid & !rst;
  assign ret_credit = credit & !rst;

endmodule

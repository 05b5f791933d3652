module rxb_dsp_port
  import rxb_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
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

  // The crossbar zeroes an idle destination, so the data register loads every cycle.
  always_ff @(posedge clk) begin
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

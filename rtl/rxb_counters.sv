module rxb_counters
  import rxb_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 error_clear,
  input  logic [NUM_ARR-1:0]                   arrived,
  input  logic [NUM_PROC-1:0]                  dsp_grant,
  input  logic [NUM_PROC-1:0]                  recirc_grant,
  input  logic [NUM_EGR-1:0]                   egressed,
  input  logic [NUM_ARR-1:0]                   arr_proto_err,
  input  logic [NUM_PROC-1:0]                  ret_proto_err,
  input  logic [NUM_PROC-1:0]                  credit_proto_err,
  input  logic [TABLE_BANKS-1:0]               order_err,
  output logic [NUM_COUNTERS-1:0][COUNT_W-1:0] value,
  output logic                                 proto_err_sticky,
  output logic                                 order_err_sticky
);

  localparam int PROTO_W = NUM_ARR + 2 * NUM_PROC;

  // event registers
  // The events come from units spread over the die and some leave their
  // units' critical loops, so they are registered here before they are added.
  logic [NUM_ARR-1:0]  arrived_reg;
  logic [NUM_PROC-1:0] dsp_grant_reg;
  logic [NUM_PROC-1:0] recirc_grant_reg;
  logic [NUM_EGR-1:0]  egressed_reg;
  logic [PROTO_W-1:0]  proto_err_reg;
  logic [TABLE_BANKS-1:0] order_err_reg;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrived_reg <= '0;
      dsp_grant_reg <= '0;
      recirc_grant_reg <= '0;
      egressed_reg <= '0;
      proto_err_reg <= '0;
      order_err_reg <= '0;
    end else begin
      arrived_reg <= arrived;
      dsp_grant_reg <= dsp_grant;
      recirc_grant_reg <= recirc_grant;
      egressed_reg <= egressed;
      proto_err_reg <= {credit_proto_err, ret_proto_err, arr_proto_err};
      order_err_reg <= order_err;
    end
  end

  // increments
  logic [NUM_COUNTERS-1:0][COUNT_W-1:0] increment;

  always_comb begin
    increment = '0;
    for (int i = 0; i < NUM_ARR; i++) begin
      increment[0] = increment[0] + COUNT_W'(arrived_reg[i]);
    end
    for (int i = 0; i < NUM_PROC; i++) begin
      increment[1] = increment[1] + COUNT_W'(dsp_grant_reg[i]);
      increment[2] = increment[2] + COUNT_W'(recirc_grant_reg[i]);
    end
    for (int i = 0; i < NUM_EGR; i++) begin
      increment[3] = increment[3] + COUNT_W'(egressed_reg[i]);
    end
    for (int i = 0; i < PROTO_W; i++) begin
      increment[4] = increment[4] + COUNT_W'(proto_err_reg[i]);
    end
    for (int b = 0; b < TABLE_BANKS; b++) begin
      increment[5] = increment[5] + COUNT_W'(order_err_reg[b]);
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (rst) begin
      value <= '0;
    end else begin
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        value[i] <= value[i] + increment[i];
      end
      // ERROR_CLEAR restarts the two error counters in the cycle in which it
      // clears the sticky bits (release 1.3). An error of that cycle keeps
      // its sticky bit and is counted as one, however many the ports showed
      // in it, so a sticky bit at 1 always comes with a count above 0.
      if (error_clear) begin
        value[4] <= COUNT_W'(|proto_err_reg);
        value[5] <= COUNT_W'(|order_err_reg);
      end
    end
  end

  // sticky error bits
  always_ff @(posedge clk) begin
    if (rst) begin
      proto_err_sticky <= 1'b0;
      order_err_sticky <= 1'b0;
    end else begin
      if (|proto_err_reg) begin
        proto_err_sticky <= 1'b1;
      end else if (error_clear) begin
        proto_err_sticky <= 1'b0;
      end
      if (|order_err_reg) begin
        order_err_sticky <= 1'b1;
      end else if (error_clear) begin
        order_err_sticky <= 1'b0;
      end
    end
  end

endmodule

module rxb_xbar
  import rxb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic [NUM_SRC-1:0][BEAT_W-1:0]  src_data,
  input  logic [NUM_SRC-1:0]              src_valid,
  input  logic [NUM_SRC-1:0]              src_last,
  input  logic [NUM_SRC-1:0][NUM_DST-1:0] src_dest,
  output logic [NUM_DST-1:0][BEAT_W-1:0]  dst_data,
  output logic [NUM_DST-1:0]              dst_valid,
  output logic [NUM_DST-1:0]              dst_last
);

  // one multiplexer and register per destination
  for (genvar d = 0; d < NUM_DST; d++) begin : g_dst
    logic [NUM_SRC-1:0] select;
    logic [BEAT_W-1:0]  beat;

    always_comb begin
      beat = '0;
      for (int s = 0; s < NUM_SRC; s++) begin
        select[s] = src_valid[s] & src_dest[s][d];
        beat = beat | (src_data[s] & {BEAT_W{select[s]}});
      end
    end

    // an idle destination loads zero
    always_ff @(posedge clk) begin
      dst_data[d] <= beat;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        dst_valid[d] <= 1'b0;
        dst_last[d] <= 1'b0;
      end else begin
        dst_valid[d] <= |select;
        dst_last[d] <= |(select & src_last);
      end
    end
  end

endmodule

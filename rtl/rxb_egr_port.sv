module rxb_egr_port
  import rxb_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                test_en,
  input  logic [31:0]         hash_seed,
  input  logic [BEAT_W-1:0]   in_data,
  input  logic                in_valid,
  input  logic                in_last,
  output logic [BEAT_W-1:0]   m_tdata,
  output logic                m_tvalid,
  output logic                m_tlast,
  input  logic                m_tready,
  output logic                beat_out,
  output logic                dec_valid,
  output logic [BUCKET_W-1:0] dec_bucket,
  output logic                done
);

  localparam int SKID_W = 3;

  // skid buffer
  logic [BEAT_W:0]   skid_entry [SKID_BEATS];
  logic [SKID_W-1:0] skid_write;
  logic [SKID_W-1:0] skid_read;
  logic [SKID_W:0]   skid_count;
  logic              skid_filled;
  logic              skid_push;
  logic              skid_pop;
  logic              bypass;
  logic              out_valid;
  logic              out_free;
  logic              out_load;
  logic [BEAT_W:0]   out_next;
  logic              out_clk;

  assign out_free = !out_valid | m_tready;
  assign skid_filled = skid_count != '0;
  assign skid_pop = out_free & skid_filled;
  assign bypass = out_free & !skid_filled & in_valid;
  assign skid_push = in_valid & !bypass;
  assign out_load = skid_pop | bypass;
  assign out_next = skid_filled ? skid_entry[skid_read] : {in_last, in_data};

  // A beat that goes straight to the output register frees its entry at once, which the allocator needs to
  // grant every four cycles with eight entries.
  assign beat_out = out_load;

  for (genvar e = 0; e < SKID_BEATS; e++) begin : g_skid
    logic [BEAT_W:0] stored;
    logic            entry_clk;

    rxb_clock_gate u_entry_gate (
      .clk    (clk),
      .en     (skid_push & (skid_write == SKID_W'(e))),
      .test_en(test_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {in_last, in_data};
    end

    assign skid_entry[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_write <= '0;
      skid_read <= '0;
      skid_count <= '0;
    end else begin
      if (skid_push) begin
        skid_write <= skid_write + 1'b1;
      end
      if (skid_pop) begin
        skid_read <= skid_read + 1'b1;
      end
      skid_count <= skid_count + (SKID_W+1)'(skid_push) - (SKID_W+1)'(skid_pop);
    end
  end

  // output register
  rxb_clock_gate u_out_gate (
    .clk    (clk),
    .en     (out_load),
    .test_en(test_en),
    .gclk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    m_tdata <= out_next[BEAT_W-1:0];
  end

  // tlast is reset, so that it is known before the first beat
  always_ff @(posedge clk) begin
    if (rst) begin
      m_tlast <= 1'b0;
    end else if (out_load) begin
      m_tlast <= out_next[BEAT_W];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_load | (out_valid & !m_tready);
    end
  end

  assign m_tvalid = out_valid & !rst;

  // bucket of the leaving context
  logic accepted;
  logic expect_first;
  logic bucket_clk;

  assign accepted = m_tvalid & m_tready;

  rxb_clock_gate u_bucket_gate (
    .clk    (clk),
    .en     (accepted & expect_first),
    .test_en(test_en),
    .gclk   (bucket_clk)
  );

  always_ff @(posedge bucket_clk) begin
    dec_bucket <= bucket_of(m_tdata[127:96], hash_seed);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_first <= 1'b1;
      dec_valid <= 1'b0;
    end else begin
      if (accepted) begin
        expect_first <= m_tlast;
      end
      dec_valid <= accepted & m_tlast;
    end
  end

  assign done = dec_valid;

endmodule

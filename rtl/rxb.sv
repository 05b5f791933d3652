module rxb
  import rxb_pkg::*;
#(
  parameter int LOOKAHEAD = 4
) (
  input  logic                               core_clk,
  input  logic                               core_rst_n,
  input  logic                               pclk,
  input  logic                               presetn,

  input  logic [BEAT_W-1:0]                  arr0_tdata,
  input  logic                               arr0_tvalid,
  input  logic                               arr0_tlast,
  output logic                               arr0_tready,
  input  logic [BEAT_W-1:0]                  arr1_tdata,
  input  logic                               arr1_tvalid,
  input  logic                               arr1_tlast,
  output logic                               arr1_tready,

  output logic [NUM_PROC-1:0][BEAT_W-1:0]    dsp_data,
  output logic [NUM_PROC-1:0]                dsp_valid,
  output logic [NUM_PROC-1:0]                dsp_last,
  input  logic [NUM_PROC-1:0]                dsp_credit,

  input  logic [NUM_PROC-1:0][BEAT_W-1:0]    ret_data,
  input  logic [NUM_PROC-1:0]                ret_valid,
  input  logic [NUM_PROC-1:0]                ret_last,
  output logic [NUM_PROC-1:0]                ret_credit,

  output logic [BEAT_W-1:0]                  egr0_tdata,
  output logic                               egr0_tvalid,
  output logic                               egr0_tlast,
  input  logic                               egr0_tready,
  output logic [BEAT_W-1:0]                  egr1_tdata,
  output logic                               egr1_tvalid,
  output logic                               egr1_tlast,
  input  logic                               egr1_tready,

  input  logic [11:0]                        apb_paddr,
  input  logic                               apb_psel,
  input  logic                               apb_penable,
  input  logic                               apb_pwrite,
  input  logic [31:0]                        apb_pwdata,
  output logic [31:0]                        apb_prdata,
  output logic                               apb_pready,
  output logic                               apb_pslverr,

  input  logic                               scan_mode,
  input  logic                               scan_en,
  input  logic [23:0]                        scan_in,
  output logic [23:0]                        scan_out
);

  // resets
  logic core_rst;
  logic apb_rst;

  rxb_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .test_mode(scan_mode),
    .rst      (core_rst)
  );

  rxb_reset_sync u_apb_reset_sync (
    .clk      (pclk),
    .rst_n_in (presetn),
    .test_mode(scan_mode),
    .rst      (apb_rst)
  );

  // core control and configuration
  logic                              parity;
  logic                              arr_accept;
  logic                              arr_grant_en;
  logic                              lookup_en;
  logic                              clear_start;
  logic                              table_cleared;
  logic                              table_idle;
  logic                              sweep_busy;
  logic                              quiet;
  logic [NUM_ARR-1:0]                arr_empty;
  logic                              error_clear;
  logic [NUM_PROC-1:0][LIMIT_W-1:0]  cfg_credit_limit;
  logic [NUM_PROC-1:0][2:0]          cfg_phase_offset;
  logic [31:0]                       cfg_hash_seed;
  logic [NUM_COUNTERS-1:0][COUNT_W-1:0] counter_value;
  logic                              proto_err_sticky;
  logic                              order_err_sticky;

  // lane heads toward the allocator windows
  logic [NUM_SRC-1:0]                    head_valid;
  logic [NUM_SRC-1:0][ARR_SLOT_W-1:0]    head_slot;
  logic [NUM_SRC-1:0][2:0]               head_phase;
  logic [NUM_SRC-1:0]                    head_done;
  logic [NUM_ARR-1:0][BUCKET_W-1:0]      head_bucket;
  logic [NUM_SRC-1:0]                    head_take;

  // grants toward the lanes
  logic [NUM_SRC-1:0]                    gnt_valid;
  logic [NUM_SRC-1:0][ARR_SLOT_W-1:0]    gnt_slot;
  logic [NUM_SRC-1:0][NUM_DST-1:0]       gnt_dest;
  logic [NUM_PROC-1:0]                   ret_slot_freed;
  logic [NUM_PROC-1:0]                   dsp_grant;
  logic [NUM_PROC-1:0]                   recirc_grant;

  // crossbar sources and destinations
  logic [NUM_SRC-1:0][BEAT_W-1:0]        src_data;
  logic [NUM_SRC-1:0]                    src_valid;
  logic [NUM_SRC-1:0]                    src_last;
  logic [NUM_SRC-1:0][NUM_DST-1:0]       src_dest;
  logic [NUM_DST-1:0][BEAT_W-1:0]        dst_data;
  logic [NUM_DST-1:0]                    dst_valid;
  logic [NUM_DST-1:0]                    dst_last;

  // egress accounting
  logic [NUM_EGR-1:0]                    egr_beat_out;
  logic [NUM_EGR-1:0]                    egr_dec_valid;
  logic [NUM_EGR-1:0][BUCKET_W-1:0]      egr_dec_bucket;
  logic [NUM_EGR-1:0]                    egr_done;

  // flow-table operations and answers
  logic [NUM_EGR-1:0]                    op_dec_valid;
  logic [NUM_EGR-1:0][BUCKET_W-1:0]      op_dec_bucket;
  logic [NUM_ARR-1:0]                    op_inc_valid;
  logic [NUM_ARR-1:0][BUCKET_W-1:0]      op_inc_bucket;
  logic [NUM_ARR-1:0]                    op_lkp_valid;
  logic [NUM_ARR-1:0][BUCKET_W-1:0]      op_lkp_bucket;
  logic [NUM_ARR-1:0][TAG_W-1:0]         op_lkp_tag;
  logic [TABLE_BANKS-1:0]                ans_valid;
  logic [TABLE_BANKS-1:0][TAG_W-1:0]     ans_tag;
  logic [TABLE_BANKS-1:0][3:0]           ans_count;
  logic [TABLE_BANKS-1:0]                bank_room;
  logic [TABLE_BANKS-1:0]                order_err;

  // error and count events
  logic [NUM_ARR-1:0]                    arr_arrived;
  logic [NUM_ARR-1:0]                    arr_proto_err;
  logic [NUM_PROC-1:0]                   ret_proto_err;
  logic [NUM_PROC-1:0]                   credit_proto_err;

  // arrival lanes
  logic [NUM_ARR-1:0][BEAT_W-1:0] arr_tdata;
  logic [NUM_ARR-1:0]             arr_tvalid;
  logic [NUM_ARR-1:0]             arr_tlast;
  logic [NUM_ARR-1:0]             arr_tready;

  assign arr_tdata[0] = arr0_tdata;
  assign arr_tdata[1] = arr1_tdata;
  assign arr_tvalid[0] = arr0_tvalid;
  assign arr_tvalid[1] = arr1_tvalid;
  assign arr_tlast[0] = arr0_tlast;
  assign arr_tlast[1] = arr1_tlast;
  assign arr0_tready = arr_tready[0];
  assign arr1_tready = arr_tready[1];

  for (genvar a = 0; a < NUM_ARR; a++) begin : g_arr
    rxb_arr_lane #(
      .LOOKAHEAD(LOOKAHEAD)
    ) u_arr_lane (
      .clk          (core_clk),
      .rst          (core_rst),
      .test_en      (scan_en),
      .parity       (parity),
      .accept       (arr_accept),
      .hash_seed    (cfg_hash_seed),
      .s_tdata      (arr_tdata[a]),
      .s_tvalid     (arr_tvalid[a]),
      .s_tlast      (arr_tlast[a]),
      .s_tready     (arr_tready[a]),
      .head_valid   (head_valid[SRC_ARR0+a]),
      .head_slot    (head_slot[SRC_ARR0+a]),
      .head_bucket  (head_bucket[a]),
      .head_phase   (head_phase[SRC_ARR0+a]),
      .head_done    (head_done[SRC_ARR0+a]),
      .head_take    (head_take[SRC_ARR0+a]),
      .gnt_valid    (gnt_valid[SRC_ARR0+a]),
      .gnt_slot     (gnt_slot[SRC_ARR0+a]),
      .gnt_dest     (gnt_dest[SRC_ARR0+a]),
      .src_data     (src_data[SRC_ARR0+a]),
      .src_valid    (src_valid[SRC_ARR0+a]),
      .src_last     (src_last[SRC_ARR0+a]),
      .src_dest     (src_dest[SRC_ARR0+a]),
      .empty        (arr_empty[a]),
      .arrived      (arr_arrived[a]),
      .proto_err    (arr_proto_err[a])
    );
  end

  // return lanes and dispatch ports
  for (genvar p = 0; p < NUM_PROC; p++) begin : g_proc
    logic [RET_SLOT_W-1:0] ret_head_slot;

    assign head_slot[SRC_RET0+p] = ARR_SLOT_W'(ret_head_slot);

    rxb_ret_lane u_ret_lane (
      .clk          (core_clk),
      .rst          (core_rst),
      .test_en      (scan_en),
      .parity       (parity),
      .r_data       (ret_data[p]),
      .r_valid      (ret_valid[p]),
      .r_last       (ret_last[p]),
      .credit_sent  (ret_credit[p]),
      .head_valid   (head_valid[SRC_RET0+p]),
      .head_slot    (ret_head_slot),
      .head_phase   (head_phase[SRC_RET0+p]),
      .head_done    (head_done[SRC_RET0+p]),
      .head_take    (head_take[SRC_RET0+p]),
      .gnt_valid    (gnt_valid[SRC_RET0+p]),
      .gnt_slot     (gnt_slot[SRC_RET0+p][RET_SLOT_W-1:0]),
      .gnt_dest     (gnt_dest[SRC_RET0+p]),
      .src_data     (src_data[SRC_RET0+p]),
      .src_valid    (src_valid[SRC_RET0+p]),
      .src_last     (src_last[SRC_RET0+p]),
      .src_dest     (src_dest[SRC_RET0+p]),
      .slot_freed   (ret_slot_freed[p]),
      .proto_err    (ret_proto_err[p])
    );

    rxb_dsp_port u_dsp_port (
      .clk          (core_clk),
      .rst          (core_rst),
      .test_en      (scan_en),
      .in_data      (dst_data[DST_DSP0+p]),
      .in_valid     (dst_valid[DST_DSP0+p]),
      .in_last      (dst_last[DST_DSP0+p]),
      .dsp_data     (dsp_data[p]),
      .dsp_valid    (dsp_valid[p]),
      .dsp_last     (dsp_last[p]),
      .ret_credit   (ret_credit[p])
    );
  end

  // allocator
  rxb_alloc #(
    .LOOKAHEAD(LOOKAHEAD)
  ) u_alloc (
    .clk              (core_clk),
    .rst              (core_rst),
    .test_en          (scan_en),
    .parity           (parity),
    .arr_grant_en     (arr_grant_en),
    .lookup_en        (lookup_en),
    .table_cleared    (table_cleared),
    .credit_limit     (cfg_credit_limit),
    .phase_offset     (cfg_phase_offset),
    .head_valid       (head_valid),
    .head_slot        (head_slot),
    .head_phase       (head_phase),
    .head_done        (head_done),
    .head_bucket      (head_bucket),
    .head_take        (head_take),
    .gnt_valid        (gnt_valid),
    .gnt_slot         (gnt_slot),
    .gnt_dest         (gnt_dest),
    .ret_slot_freed   (ret_slot_freed),
    .dsp_credit       (dsp_credit),
    .egr_beat_out     (egr_beat_out),
    .egr_dec_valid    (egr_dec_valid),
    .egr_dec_bucket   (egr_dec_bucket),
    .op_dec_valid     (op_dec_valid),
    .op_dec_bucket    (op_dec_bucket),
    .op_inc_valid     (op_inc_valid),
    .op_inc_bucket    (op_inc_bucket),
    .op_lkp_valid     (op_lkp_valid),
    .op_lkp_bucket    (op_lkp_bucket),
    .op_lkp_tag       (op_lkp_tag),
    .ans_valid        (ans_valid),
    .ans_tag          (ans_tag),
    .ans_count        (ans_count),
    .bank_room        (bank_room),
    .quiet            (quiet),
    .dsp_grant        (dsp_grant),
    .recirc_grant     (recirc_grant),
    .credit_proto_err (credit_proto_err)
  );

  // flow-order table
  rxb_flow_table u_flow_table (
    .clk           (core_clk),
    .rst           (core_rst),
    .test_en       (scan_en),
    .op_dec_valid  (op_dec_valid),
    .op_dec_bucket (op_dec_bucket),
    .op_inc_valid  (op_inc_valid),
    .op_inc_bucket (op_inc_bucket),
    .op_lkp_valid  (op_lkp_valid),
    .op_lkp_bucket (op_lkp_bucket),
    .op_lkp_tag    (op_lkp_tag),
    .ans_valid     (ans_valid),
    .ans_tag       (ans_tag),
    .ans_count     (ans_count),
    .bank_room     (bank_room),
    .clear_start   (clear_start),
    .sweep_busy    (sweep_busy),
    .table_idle    (table_idle),
    .table_cleared (table_cleared),
    .order_err     (order_err)
  );

  // crossbar
  rxb_xbar u_xbar (
    .clk       (core_clk),
    .rst       (core_rst),
    .src_data  (src_data),
    .src_valid (src_valid),
    .src_last  (src_last),
    .src_dest  (src_dest),
    .dst_data  (dst_data),
    .dst_valid (dst_valid),
    .dst_last  (dst_last)
  );

  // egress ports
  logic [NUM_EGR-1:0][BEAT_W-1:0] egr_tdata;
  logic [NUM_EGR-1:0]             egr_tvalid;
  logic [NUM_EGR-1:0]             egr_tlast;
  logic [NUM_EGR-1:0]             egr_tready;

  assign egr0_tdata = egr_tdata[0];
  assign egr1_tdata = egr_tdata[1];
  assign egr0_tvalid = egr_tvalid[0];
  assign egr1_tvalid = egr_tvalid[1];
  assign egr0_tlast = egr_tlast[0];
  assign egr1_tlast = egr_tlast[1];
  assign egr_tready[0] = egr0_tready;
  assign egr_tready[1] = egr1_tready;

  for (genvar e = 0; e < NUM_EGR; e++) begin : g_egr
    rxb_egr_port u_egr_port (
      .clk        (core_clk),
      .rst        (core_rst),
      .test_en    (scan_en),
      .hash_seed  (cfg_hash_seed),
      .in_data    (dst_data[DST_EGR0+e]),
      .in_valid   (dst_valid[DST_EGR0+e]),
      .in_last    (dst_last[DST_EGR0+e]),
      .m_tdata    (egr_tdata[e]),
      .m_tvalid   (egr_tvalid[e]),
      .m_tlast    (egr_tlast[e]),
      .m_tready   (egr_tready[e]),
      .beat_out   (egr_beat_out[e]),
      .dec_valid  (egr_dec_valid[e]),
      .dec_bucket (egr_dec_bucket[e]),
      .done       (egr_done[e])
    );
  end

  // counters
  rxb_counters u_counters (
    .clk              (core_clk),
    .rst              (core_rst),
    .error_clear      (error_clear),
    .arrived          (arr_arrived),
    .dsp_grant        (dsp_grant),
    .recirc_grant     (recirc_grant),
    .egressed         (egr_done),
    .arr_proto_err    (arr_proto_err),
    .ret_proto_err    (ret_proto_err),
    .credit_proto_err (credit_proto_err),
    .order_err        (order_err),
    .value            (counter_value),
    .proto_err_sticky (proto_err_sticky),
    .order_err_sticky (order_err_sticky)
  );

  // registers and core control
  rxb_regs u_regs (
    .pclk             (pclk),
    .apb_rst          (apb_rst),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .test_en          (scan_en),
    .paddr            (apb_paddr),
    .psel             (apb_psel),
    .penable          (apb_penable),
    .pwrite           (apb_pwrite),
    .pwdata           (apb_pwdata),
    .prdata           (apb_prdata),
    .pready           (apb_pready),
    .pslverr          (apb_pslverr),
    .quiet            (quiet),
    .arr_empty        (arr_empty),
    .sweep_busy       (sweep_busy),
    .table_idle       (table_idle),
    .table_cleared    (table_cleared),
    .proto_err_sticky (proto_err_sticky),
    .order_err_sticky (order_err_sticky),
    .counter_value    (counter_value),
    .arr_accept       (arr_accept),
    .arr_grant_en     (arr_grant_en),
    .lookup_en        (lookup_en),
    .clear_start      (clear_start),
    .error_clear      (error_clear),
    .credit_limit     (cfg_credit_limit),
    .phase_offset     (cfg_phase_offset),
    .hash_seed        (cfg_hash_seed)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule

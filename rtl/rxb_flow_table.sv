module rxb_flow_table
  import rxb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              test_en,

  input  logic [NUM_EGR-1:0]                op_dec_valid,
  input  logic [NUM_EGR-1:0][BUCKET_W-1:0]  op_dec_bucket,
  input  logic [NUM_ARR-1:0]                op_inc_valid,
  input  logic [NUM_ARR-1:0][BUCKET_W-1:0]  op_inc_bucket,
  input  logic [NUM_ARR-1:0]                op_lkp_valid,
  input  logic [NUM_ARR-1:0][BUCKET_W-1:0]  op_lkp_bucket,
  input  logic [NUM_ARR-1:0][TAG_W-1:0]     op_lkp_tag,

  output logic [TABLE_BANKS-1:0]            ans_valid,
  output logic [TABLE_BANKS-1:0][TAG_W-1:0] ans_tag,
  output logic [TABLE_BANKS-1:0][3:0]       ans_count,
  output logic [TABLE_BANKS-1:0]            bank_room,

  input  logic                              clear_start,
  output logic                              sweep_busy,
  output logic                              table_idle,
  output logic                              table_cleared,
  output logic                              order_err
);

  localparam int OPS = NUM_EGR + NUM_ARR;
  localparam int INDEX_W = BUCKET_W - 2;
  localparam int OP_W = 2 + INDEX_W + TAG_W;
  localparam int WORDS = 128;
  localparam int WORD_W = 7;

  // Queue depth and lookup threshold follow from the issue rules: increments come in odd cycles, lookups (issued
  // by the allocator in odd cycles only) in even cycles, and every arrival source and egress port brings at most
  // one operation in four cycles. With room only at an occupancy of 0 or 1, a bank never holds more than six.
  localparam int DEPTH = 6;
  localparam int ROOM_LEFT = 1;

  // operations of the cycle in queue order
  // Increments arrive in odd cycles and lookups in even ones, so an arrival port's increment and lookup share one
  // position and the queue takes at most four operations a cycle.
  logic [OPS-1:0]               op_valid;
  logic [OPS-1:0][1:0]          op_bank;
  logic [OPS-1:0][OP_W-1:0]     op_entry;

  always_comb begin
    for (int e = 0; e < NUM_EGR; e++) begin
      op_valid[e] = op_dec_valid[e];
      op_bank[e] = op_dec_bucket[e][1:0];
      op_entry[e] = {2'b00, op_dec_bucket[e][BUCKET_W-1:2], {TAG_W{1'b0}}};
    end
    for (int a = 0; a < NUM_ARR; a++) begin
      op_valid[NUM_EGR+a] = op_inc_valid[a] | op_lkp_valid[a];
      if (op_inc_valid[a]) begin
        op_bank[NUM_EGR+a] = op_inc_bucket[a][1:0];
        op_entry[NUM_EGR+a] = {2'b01, op_inc_bucket[a][BUCKET_W-1:2], {TAG_W{1'b0}}};
      end else begin
        op_bank[NUM_EGR+a] = op_lkp_bucket[a][1:0];
        op_entry[NUM_EGR+a] = {2'b10, op_lkp_bucket[a][BUCKET_W-1:2], op_lkp_tag[a]};
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst) !((|op_inc_valid) && (|op_lkp_valid)));

  // sweep control
  logic               sweeping;
  logic               sweep_clear;
  logic [WORD_W-1:0]  sweep_addr;
  logic               clear_pending;
  logic               clear_go;
  logic               sweep_last;
  logic               sweeping_next;
  logic               clear_pending_next;
  logic               all_empty;
  logic               all_empty_next;
  logic [TABLE_BANKS-1:0] bank_empty;
  logic [TABLE_BANKS-1:0] bank_empty_next;
  logic [TABLE_BANKS-1:0] bank_err;

  assign all_empty = &bank_empty;
  assign all_empty_next = &bank_empty_next;
  assign clear_go = clear_pending & all_empty & !sweeping;
  assign sweep_last = sweeping & (sweep_addr == WORD_W'(WORDS - 1));
  assign sweeping_next = clear_go | (sweeping & !sweep_last);
  assign clear_pending_next = (clear_pending | clear_start) & !clear_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping <= 1'b1;
      sweep_clear <= 1'b0;
      sweep_addr <= '0;
      clear_pending <= 1'b0;
      table_cleared <= 1'b0;
      table_idle <= 1'b0;
      order_err <= 1'b0;
    end else begin
      sweeping <= sweeping_next;
      if (clear_go) begin
        sweep_clear <= 1'b1;
      end
      if (sweeping) begin
        sweep_addr <= sweep_addr + 1'b1;
      end
      clear_pending <= clear_pending_next;
      table_cleared <= sweep_last & sweep_clear;
      table_idle <= all_empty_next & !sweeping_next & !clear_pending_next;
      order_err <= |bank_err;
    end
  end

  assign sweep_busy = sweeping;

  // banks
  for (genvar b = 0; b < TABLE_BANKS; b++) begin : g_bank
    logic [OPS-1:0]            in_valid;
    logic [OPS-1:0][OPS-1:0]   in_rank;
    logic [OPS:0]              in_total;
    logic [DEPTH:0]            level;
    logic [DEPTH:0]            kept;
    logic [DEPTH:0]            free;
    logic [DEPTH+OPS:0]        level_next;
    logic                      issue;
    logic [OP_W-1:0]           queue [DEPTH];
    logic [OP_W-1:0]           queue_next [DEPTH];
    logic                      queue_load;
    logic                      queue_clk;

    // arrivals of this bank, ranked in queue order
    always_comb begin
      logic [OPS:0] seen;
      seen = (OPS+1)'(1);
      for (int j = 0; j < OPS; j++) begin
        in_valid[j] = op_valid[j] & (op_bank[j] == b[1:0]);
        in_rank[j] = seen[OPS-1:0] & {OPS{in_valid[j]}};
        if (in_valid[j]) begin
          seen = seen << 1;
        end
      end
      in_total = seen;
    end

    // Occupancy is one-hot, so the slot of each rank is plain wiring from it and no adder sits in the way.
    assign issue = !level[0] & !sweeping;
    assign kept = issue ? (level >> 1) : level;
    assign queue_load = issue | (|in_valid);

    always_comb begin
      logic below;
      below = 1'b0;
      for (int i = 0; i <= DEPTH; i++) begin
        below = below | kept[i];
        free[i] = below;
      end
    end

    always_comb begin
      for (int m = 0; m <= DEPTH + OPS; m++) begin
        level_next[m] = 1'b0;
        for (int n = 0; n <= OPS; n++) begin
          if (m - n >= 0 && m - n <= DEPTH) begin
            level_next[m] = level_next[m] | (kept[m-n] & in_total[n]);
          end
        end
      end
    end

    always_comb begin
      for (int i = 0; i < DEPTH; i++) begin
        logic [OP_W-1:0] arriving;
        arriving = '0;
        for (int j = 0; j < OPS; j++) begin
          logic here;
          here = 1'b0;
          for (int r = 0; r < OPS; r++) begin
            if (i - r >= 0) begin
              here = here | (in_rank[j][r] & kept[i-r]);
            end
          end
          arriving = arriving | ({OP_W{here}} & op_entry[j]);
        end
        if (free[i]) begin
          queue_next[i] = arriving;
        end else if (issue && i < DEPTH - 1) begin
          queue_next[i] = queue[i+1];
        end else begin
          queue_next[i] = queue[i];
        end
      end
    end

    rxb_clock_gate u_queue_gate (
      .clk    (clk),
      .en     (queue_load),
      .test_en(test_en),
      .gclk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      for (int i = 0; i < DEPTH; i++) begin
        queue[i] <= queue_next[i];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        level <= (DEPTH+1)'(1);
        bank_room[b] <= 1'b0;
      end else begin
        level <= level_next[DEPTH:0];
        bank_room[b] <= (|level_next[ROOM_LEFT:0]) & !sweeping_next;
      end
    end

    assert property (@(posedge clk) disable iff (rst) level_next[DEPTH+OPS:DEPTH+1] == '0);

    // read stage
    logic [INDEX_W-1:0] head_index;
    logic               head_inc;
    logic               head_lkp;
    logic [TAG_W-1:0]   head_tag;

    assign {head_lkp, head_inc, head_index, head_tag} = queue[0];

    // execute stage
    logic               exec_valid;
    logic               exec_inc;
    logic               exec_lkp;
    logic [INDEX_W-1:0] exec_index;
    logic [TAG_W-1:0]   exec_tag;
    logic               exec_forward;
    logic [3:0]         written;
    logic               exec_clk;

    rxb_clock_gate u_exec_gate (
      .clk    (clk),
      .en     (issue),
      .test_en(test_en),
      .gclk   (exec_clk)
    );

    // The write of the executing operation lands at the same edge as the next read, so a following operation on
    // the same count takes the written value instead of the stale word.
    always_ff @(posedge exec_clk) begin
      exec_inc <= head_inc;
      exec_lkp <= head_lkp;
      exec_index <= head_index;
      exec_tag <= head_tag;
      exec_forward <= exec_valid & !exec_lkp & (exec_index == head_index);
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        exec_valid <= 1'b0;
      end else begin
        exec_valid <= issue;
      end
    end

    assign bank_empty[b] = level[0] & !exec_valid;
    assign bank_empty_next[b] = level_next[0] & !issue;

    // macro
    logic [63:0]        rdata;
    logic               wen;
    logic [WORD_W-1:0]  waddr;
    logic [63:0]        wdata;
    logic [63:0]        wmask;
    logic [3:0]         field;
    logic [3:0]         stored;
    logic [3:0]         updated;
    logic               exec_write;

    assign exec_write = exec_valid & !exec_lkp;
    assign field = exec_index[INDEX_W-1:WORD_W];
    assign stored = exec_forward ? written : rdata[4*field +: 4];
    assign updated = {3'b000, exec_inc};

    assign wen = exec_write | sweeping;
    assign waddr = sweeping ? sweep_addr : exec_index[WORD_W-1:0];
    assign wdata = sweeping ? 64'h0 : {16{updated}};
    assign wmask = sweeping ? {64{1'b1}} : (64'hF << (4 * field));

    rxb_rf_128x64 u_bank (
      .clk  (clk),
      .ren  (issue),
      .raddr(head_index[WORD_W-1:0]),
      .rdata(rdata),
      .wen  (wen),
      .waddr(waddr),
      .wdata(wdata),
      .wmask(wmask)
    );

    always_ff @(posedge clk) begin
      if (exec_write) begin
        written <= updated;
      end
    end

    // ordering errors
    assign bank_err[b] = exec_write & (exec_inc ? stored != 4'd0 : stored == 4'd0);

    // lookup answer
    always_ff @(posedge clk) begin
      if (rst) begin
        ans_valid[b] <= 1'b0;
      end else begin
        ans_valid[b] <= exec_valid & exec_lkp;
      end
    end

    always_ff @(posedge clk) begin
      ans_tag[b] <= exec_tag;
      ans_count[b] <= stored;
    end
  end

endmodule

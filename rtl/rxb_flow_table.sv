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
  output logic [TABLE_BANKS-1:0]            order_err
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
  localparam int RING = DEPTH - 1;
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

`ifndef SYNTHESIS
  // checks from the first known reset on
  // The reset leaves a synchronizer and is x until its flops have sampled the pin, and the state behind it is x
  // until a reset has been applied, so the checks wait for both.
  logic reset_seen = 1'b0;
  logic checks_off;

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  assign checks_off = (rst !== 1'b0) | !reset_seen;

  assert property (@(posedge clk) disable iff (checks_off) !((|op_inc_valid) && (|op_lkp_valid)));
`endif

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
      order_err <= '0;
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
      order_err <= bank_err;
    end
  end

  assign sweep_busy = sweeping;

  // banks
  for (genvar b = 0; b < TABLE_BANKS; b++) begin : g_bank
    logic [OPS-1:0]            in_valid;
    logic [OPS-1:0][OPS-1:0]   in_rank;
    logic [OPS:0]              in_total;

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

    // queue: a head register that addresses the bank, and a ring behind it
    // Pointers and the ring level are one-hot and every decision on them comes from registers, so the arriving
    // operations only meet plain wiring on their way into the ring.
    logic                      head_valid;
    logic [OP_W-1:0]           head;
    logic [OP_W-1:0]           ring [RING];
    logic [RING-1:0]           read_ptr;
    logic [RING-1:0]           write_ptr;
    logic [RING:0]             ring_level;
    logic [RING:0]             ring_kept;
    logic [RING+OPS:0]         ring_level_next;
    logic [OPS:0]              ring_count;
    logic [RING-1:0]           write_ptr_next;
    logic [RING-1:0]           ring_write;
    logic [OP_W-1:0]           ring_data [RING];
    logic [OP_W-1:0]           ring_head;
    logic [OP_W-1:0]           first_in;
    logic                      issue;
    logic                      head_free;
    logic                      from_ring;
    logic                      bypass_open;
    logic                      bypass;
    logic                      head_valid_next;
    logic                      head_load;
    logic                      head_clk;

    assign issue = head_valid & !sweeping;
    assign head_free = !head_valid | issue;
    assign from_ring = head_free & !ring_level[0];
    assign bypass_open = head_free & ring_level[0];
    assign bypass = bypass_open & (|in_valid);
    assign head_valid_next = !head_free | from_ring | bypass;
    assign head_load = from_ring | bypass;
    assign ring_kept = from_ring ? (ring_level >> 1) : ring_level;
    assign ring_count = bypass ? (in_total >> 1) : in_total;

    // ring slot of each rank, one place earlier when rank 0 goes straight to the head
    always_comb begin
      for (int i = 0; i < RING; i++) begin
        logic [OP_W-1:0] data;
        logic            write;
        data = '0;
        write = 1'b0;
        for (int j = 0; j < OPS; j++) begin
          logic here;
          here = 1'b0;
          for (int r = 0; r < OPS; r++) begin
            if (bypass_open) begin
              here = here | (in_rank[j][r] & (r >= 1) & write_ptr[(i - r + 1 + OPS * RING) % RING]);
            end else begin
              here = here | (in_rank[j][r] & write_ptr[(i - r + OPS * RING) % RING]);
            end
          end
          data = data | ({OP_W{here}} & op_entry[j]);
          write = write | here;
        end
        ring_data[i] = data;
        ring_write[i] = write;
      end
    end

    always_comb begin
      ring_head = '0;
      for (int i = 0; i < RING; i++) begin
        ring_head = ring_head | ({OP_W{read_ptr[i]}} & ring[i]);
      end
      first_in = '0;
      for (int j = 0; j < OPS; j++) begin
        first_in = first_in | ({OP_W{in_rank[j][0]}} & op_entry[j]);
      end
    end

    always_comb begin
      for (int m = 0; m <= RING + OPS; m++) begin
        ring_level_next[m] = 1'b0;
        for (int n = 0; n <= OPS; n++) begin
          if (m - n >= 0 && m - n <= RING) begin
            ring_level_next[m] = ring_level_next[m] | (ring_kept[m-n] & ring_count[n]);
          end
        end
      end
      for (int i = 0; i < RING; i++) begin
        write_ptr_next[i] = 1'b0;
        for (int n = 0; n <= OPS; n++) begin
          write_ptr_next[i] = write_ptr_next[i] | (ring_count[n] & write_ptr[(i - n + OPS * RING) % RING]);
        end
      end
    end

    for (genvar i = 0; i < RING; i++) begin : g_ring
      logic            slot_clk;
      logic [OP_W-1:0] stored;

      rxb_clock_gate u_slot_gate (
        .clk    (clk),
        .en     (ring_write[i]),
        .test_en(test_en),
        .gclk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        stored <= ring_data[i];
      end

      assign ring[i] = stored;
    end

    rxb_clock_gate u_head_gate (
      .clk    (clk),
      .en     (head_load),
      .test_en(test_en),
      .gclk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head <= from_ring ? ring_head : first_in;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        head_valid <= 1'b0;
        read_ptr <= RING'(1);
        write_ptr <= RING'(1);
        ring_level <= (RING+1)'(1);
        bank_room[b] <= 1'b0;
      end else begin
        head_valid <= head_valid_next;
        if (from_ring) begin
          read_ptr <= {read_ptr[RING-2:0], read_ptr[RING-1]};
        end
        write_ptr <= write_ptr_next;
        ring_level <= ring_level_next[RING:0];
        bank_room[b] <= (|ring_level_next[ROOM_LEFT-1:0]) & !sweeping_next;
      end
    end

`ifndef SYNTHESIS
    assert property (@(posedge clk) disable iff (checks_off) ring_level_next[RING+OPS:RING+1] == '0);
`endif

    // read stage
    logic [INDEX_W-1:0] head_index;
    logic               head_inc;
    logic               head_lkp;
    logic [TAG_W-1:0]   head_tag;

    assign {head_lkp, head_inc, head_index, head_tag} = head;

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

    assign bank_empty[b] = !head_valid & ring_level[0] & !exec_valid;
    assign bank_empty_next[b] = !head_valid_next & ring_level_next[0] & !issue;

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
    // An increment writes 1 and a decrement 0 whatever the count held, so a count that an ordering error hit
    // stays at its bound and the allocator can follow it with one bit.
    assign updated = {3'b000, exec_inc};

    assign wen = exec_write | sweeping;
    assign waddr = sweeping ? sweep_addr : exec_index[WORD_W-1:0];
    assign wdata = sweeping ? 64'h0 : {16{updated}};
    assign wmask = sweeping ? {64{1'b1}} : (64'hF << (4 * field));

    rxb_rf_128x64 u_bank (
      .clk    (clk),
      .test_en(test_en),
      .ren    (issue),
      .raddr  (head_index[WORD_W-1:0]),
      .rdata  (rdata),
      .wen    (wen),
      .waddr  (waddr),
      .wdata  (wdata),
      .wmask  (wmask)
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

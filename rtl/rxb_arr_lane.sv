module rxb_arr_lane
  import rxb_pkg::*;
#(
  parameter int LOOKAHEAD = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,
  input  logic                  parity,
  input  logic                  accept,
  input  logic [31:0]           hash_seed,

  input  logic [BEAT_W-1:0]     s_tdata,
  input  logic                  s_tvalid,
  input  logic                  s_tlast,
  output logic                  s_tready,

  output logic                  head_valid,
  output logic [ARR_SLOT_W-1:0] head_slot,
  output logic [BUCKET_W-1:0]   head_bucket,
  output logic [2:0]            head_phase,
  output logic                  head_done,
  input  logic                  head_take,

  input  logic                  gnt_valid,
  input  logic [ARR_SLOT_W-1:0] gnt_slot,
  input  logic [NUM_DST-1:0]    gnt_dest,

  output logic [BEAT_W-1:0]     src_data,
  output logic                  src_valid,
  output logic                  src_last,
  output logic [NUM_DST-1:0]    src_dest,

  output logic                  empty,
  output logic                  arrived,
  output logic                  proto_err
);

  localparam int GROUP = 8;
  localparam int GROUPS = ARR_SLOTS / GROUP;
  localparam int QUEUE_DEPTH = ARR_SLOTS - LOOKAHEAD - 2;
  localparam int QUEUE_W = $clog2(QUEUE_DEPTH + 1);
  localparam int ENTRY_W = ARR_SLOT_W + BUCKET_W + 4;

  // local schedule parity
  // The allocator's parity register is far away, so a local flop that follows it drives the macro pins.
  logic write_cycle;

  always_ff @(posedge clk) begin
    write_cycle <= rst | parity;
  end

  // receive framing
  logic       ready;
  logic       transfer;
  logic [1:0] frame_beat;
  logic       frame_drop;
  logic [1:0] frame_beat_next;
  logic       frame_drop_next;
  logic       boundary;
  logic       slot_left;

  assign s_tready = ready & !rst;
  assign transfer = s_tvalid & s_tready;

  always_comb begin
    frame_beat_next = frame_beat;
    frame_drop_next = frame_drop;
    if (transfer) begin
      if (frame_drop) begin
        frame_drop_next = !s_tlast;
      end else if (s_tlast) begin
        frame_beat_next = 2'd0;
      end else begin
        frame_beat_next = frame_beat + 2'd1;
        frame_drop_next = frame_beat == 2'd3;
      end
    end
  end

  // A beat that starts a context never takes the slot counted for the beat after it, so one free slot left after
  // this cycle is enough to raise ready at a boundary.
  assign boundary = (frame_beat_next == 2'd0) & !frame_drop_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_beat <= 2'd0;
      frame_drop <= 1'b0;
      ready <= 1'b0;
    end else begin
      frame_beat <= frame_beat_next;
      frame_drop <= frame_drop_next;
      ready <= accept & (!boundary | slot_left);
    end
  end

  // receive register
  logic              in_valid;
  logic [BEAT_W-1:0] in_data;
  logic              in_last;
  logic [1:0]        in_beat;
  logic              in_drop;
  logic              in_clk;

  rxb_clock_gate u_in_gate (
    .clk    (clk),
    .en     (transfer),
    .test_en(test_en),
    .gclk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= s_tdata;
    in_last <= s_tlast;
    in_beat <= frame_beat;
    in_drop <= frame_drop;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= transfer;
    end
  end

  // beat decode
  logic keep;
  logic take;
  logic runt;
  logic overrun;
  logic discard;
  logic low_load;
  logic word_ready;
  logic write_now;
  logic hold_set;
  logic hold_valid;
  logic hold_word;
  logic write;
  logic write_word;
  logic publish;

  assign keep = in_valid & !in_drop;
  assign take = keep & (in_beat == 2'd0) & !in_last;
  assign runt = keep & in_last & (in_beat != 2'd3);
  assign overrun = keep & !in_last & (in_beat == 2'd3);
  assign discard = runt & (in_beat != 2'd0);
  assign low_load = keep & !in_beat[0];
  assign word_ready = keep & in_beat[0];
  assign write_now = word_ready & write_cycle;
  assign hold_set = word_ready & !write_cycle;
  assign write = write_now | hold_valid;
  assign write_word = hold_valid ? hold_word : in_beat[1];
  assign publish = write & write_word;

  // free slots
  logic [ARR_SLOTS-1:0]  free_mask;
  logic [ARR_SLOTS-1:0]  free_next;
  logic [GROUPS-1:0]     group_free;
  logic [GROUPS-1:0]     group_pick;
  logic [ARR_SLOTS-1:0]  lowest_in_group;
  logic [ARR_SLOTS-1:0]  pick;
  logic [ARR_SLOT_W-1:0] pick_slot;
  logic [ARR_SLOT_W:0]   free_count;
  logic [ARR_SLOT_W:0]   free_count_next;
  logic                  read_free;
  logic [ARR_SLOT_W-1:0] cur_slot;
  logic [ARR_SLOT_W-1:0] read_slot;

  always_comb begin
    logic group_seen;
    logic bit_seen;
    group_seen = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      group_free[g] = |free_mask[g*GROUP +: GROUP];
      group_pick[g] = group_free[g] & !group_seen;
      group_seen = group_seen | group_free[g];
      bit_seen = 1'b0;
      for (int b = 0; b < GROUP; b++) begin
        lowest_in_group[g*GROUP+b] = free_mask[g*GROUP+b] & !bit_seen;
        bit_seen = bit_seen | free_mask[g*GROUP+b];
      end
    end
  end

  always_comb begin
    pick_slot = '0;
    for (int i = 0; i < ARR_SLOTS; i++) begin
      pick[i] = group_pick[i/GROUP] & lowest_in_group[i];
      if (pick[i]) begin
        pick_slot = pick_slot | ARR_SLOT_W'(i);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ARR_SLOTS; i++) begin
      free_next[i] = free_mask[i] & !(take & pick[i]);
      free_next[i] = free_next[i] | (discard & (cur_slot == ARR_SLOT_W'(i)));
      free_next[i] = free_next[i] | (read_free & (read_slot == ARR_SLOT_W'(i)));
    end
  end

  assign free_count_next = free_count - (ARR_SLOT_W+1)'(take) + (ARR_SLOT_W+1)'(discard) + (ARR_SLOT_W+1)'(read_free);
  assign slot_left = free_count_next != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_mask <= '1;
      free_count <= (ARR_SLOT_W+1)'(ARR_SLOTS);
    end else begin
      free_mask <= free_next;
      free_count <= free_count_next;
    end
  end

  // context being received
  logic open_context;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_context <= 1'b0;
    end else if (take) begin
      open_context <= 1'b1;
    end else if (publish | discard) begin
      open_context <= 1'b0;
    end
  end

  // a context still being received is not buffered, so its slot does not keep the lane from reading empty once
  // ready is low. A beat accepted but not yet decoded, or a word waiting for its write, still does.
  assign empty = ((free_count + (ARR_SLOT_W+1)'(open_context)) == (ARR_SLOT_W+1)'(ARR_SLOTS)) & !in_valid & !ready
                 & !hold_valid;

  // context fields
  logic [31:0]         cur_hash;
  logic [BUCKET_W-1:0] cur_bucket;
  logic [2:0]          cur_phase;
  logic                cur_done;
  logic                cur_clk;

  rxb_clock_gate u_cur_gate (
    .clk    (clk),
    .en     (take),
    .test_en(test_en),
    .gclk   (cur_clk)
  );

  always_ff @(posedge cur_clk) begin
    cur_slot <= pick_slot;
    cur_hash <= in_data[127:96];
    cur_phase <= in_data[2:0];
    cur_done <= in_data[3];
  end

  // beat pairing
  logic [BEAT_W-1:0] low_data;
  logic [BEAT_W-1:0] hold_data;
  logic              low_clk;
  logic              hold_clk;

  rxb_clock_gate u_low_gate (
    .clk    (clk),
    .en     (low_load),
    .test_en(test_en),
    .gclk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_data <= in_data;
  end

  // A word completed in an odd cycle waits one cycle for the write slot.
  rxb_clock_gate u_hold_gate (
    .clk    (clk),
    .en     (hold_set),
    .test_en(test_en),
    .gclk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= in_data;
    hold_word <= in_beat[1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_set;
    end
  end

  // read pipeline
  logic [NUM_DST-1:0] read_dest;
  logic [3:0]         beat_stage;
  logic               read_clk;

  rxb_clock_gate u_read_gate (
    .clk    (clk),
    .en     (gnt_valid),
    .test_en(test_en),
    .gclk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_slot <= gnt_slot;
    read_dest <= gnt_dest;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_stage <= 4'd0;
    end else begin
      beat_stage <= {beat_stage[2:0], gnt_valid};
    end
  end

  assign read_free = beat_stage[1];

  // context buffer
  logic [1:0]        macro_ce;
  logic [5:0]        macro_addr;
  logic [5:0]        base_addr;
  logic [255:0]      write_data;
  logic [1:0][255:0] read_data;

  assign base_addr = write_cycle ? {cur_slot[4:0], write_word} : {read_slot[4:0], 1'b1};
  assign macro_addr = gnt_valid ? {gnt_slot[4:0], 1'b0} : base_addr;
  assign write_data = {hold_valid ? hold_data : in_data, low_data};

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic base_ce;

    assign base_ce = write_cycle ? write & (cur_slot[5] == m[0]) : beat_stage[1] & (read_slot[5] == m[0]);
    assign macro_ce[m] = (gnt_valid & (gnt_slot[5] == m[0])) | base_ce;

    rxb_sram_64x256 u_buffer (
      .clk    (clk),
      .test_en(test_en),
      .ce     (macro_ce[m]),
      .we     (write),
      .addr   (macro_addr),
      .wdata  (write_data),
      .rdata  (read_data[m])
    );
  end

  // source register
  logic [255:0] read_word;
  logic         source_load;
  logic         source_clk;
  logic         dest_clk;

  assign read_word = read_data[read_slot[5]];
  assign source_load = |beat_stage;

  rxb_clock_gate u_source_gate (
    .clk    (clk),
    .en     (source_load),
    .test_en(test_en),
    .gclk   (source_clk)
  );

  always_ff @(posedge source_clk) begin
    if (beat_stage[1] | beat_stage[3]) begin
      src_data <= read_word[255:128];
    end else begin
      src_data <= read_word[127:0];
    end
  end

  rxb_clock_gate u_dest_gate (
    .clk    (clk),
    .en     (beat_stage[0]),
    .test_en(test_en),
    .gclk   (dest_clk)
  );

  always_ff @(posedge dest_clk) begin
    src_dest <= read_dest;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      src_valid <= 1'b0;
      src_last <= 1'b0;
    end else begin
      src_valid <= source_load;
      src_last <= beat_stage[3];
    end
  end

  // head queue
  logic [ENTRY_W-1:0]    push_entry;
  logic [ENTRY_W-1:0]    head_entry;
  logic [ENTRY_W-1:0]    head_next;
  logic [ENTRY_W-1:0]    queue_entry [QUEUE_DEPTH];
  logic [QUEUE_W-1:0]    queue_write;
  logic [QUEUE_W-1:0]    queue_read;
  logic [QUEUE_W-1:0]    queue_count;
  logic                  queue_filled;
  logic                  queue_push;
  logic                  queue_pop;
  logic                  head_from_push;
  logic                  head_load;
  logic                  head_clk;

  // the bucket is taken when the context is published, because a context cut short by a drain may finish only
  // after the core has loaded a new hash seed.
  assign cur_bucket = bucket_of(cur_hash, hash_seed);
  assign push_entry = {cur_slot, cur_bucket, cur_phase, cur_done};
  assign queue_filled = queue_count != '0;
  assign queue_pop = head_take & queue_filled;
  assign head_from_push = publish & (head_take ? !queue_filled : !head_valid);
  assign queue_push = publish & !head_from_push;
  assign head_load = queue_pop | head_from_push;
  assign head_next = queue_pop ? queue_entry[queue_read] : push_entry;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic [ENTRY_W-1:0] stored;
    logic               entry_clk;

    rxb_clock_gate u_entry_gate (
      .clk    (clk),
      .en     (queue_push & (queue_write == QUEUE_W'(e))),
      .test_en(test_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_entry;
    end

    assign queue_entry[e] = stored;
  end

  rxb_clock_gate u_head_gate (
    .clk    (clk),
    .en     (head_load),
    .test_en(test_en),
    .gclk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= head_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      head_valid <= head_load | (head_valid & !head_take);
      if (queue_push) begin
        queue_write <= (queue_write == QUEUE_W'(QUEUE_DEPTH - 1)) ? '0 : queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == QUEUE_W'(QUEUE_DEPTH - 1)) ? '0 : queue_read + 1'b1;
      end
      queue_count <= queue_count + QUEUE_W'(queue_push) - QUEUE_W'(queue_pop);
    end
  end

  assign {head_slot, head_bucket, head_phase, head_done} = head_entry;

`ifndef SYNTHESIS
  // ring bound
  // The checks wait for a known reset, because the state behind the reset synchronizer is x until one is applied.
  logic reset_seen = 1'b0;
  logic checks_off;

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  assign checks_off = (rst !== 1'b0) | !reset_seen;

  assert property (@(posedge clk) disable iff (checks_off) !(queue_push && !queue_pop && queue_count == QUEUE_W'(QUEUE_DEPTH)));
`endif

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      arrived <= 1'b0;
      proto_err <= 1'b0;
    end else begin
      arrived <= publish;
      proto_err <= runt | overrun;
    end
  end

endmodule

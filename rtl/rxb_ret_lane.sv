module rxb_ret_lane
  import rxb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,
  input  logic                  parity,

  input  logic [BEAT_W-1:0]     r_data,
  input  logic                  r_valid,
  input  logic                  r_last,
  input  logic                  credit_sent,

  output logic                  head_valid,
  output logic [RET_SLOT_W-1:0] head_slot,
  output logic [2:0]            head_phase,
  output logic                  head_done,
  input  logic                  head_take,

  input  logic                  gnt_valid,
  input  logic [RET_SLOT_W-1:0] gnt_slot,
  input  logic [NUM_DST-1:0]    gnt_dest,

  output logic [BEAT_W-1:0]     src_data,
  output logic                  src_valid,
  output logic                  src_last,
  output logic [NUM_DST-1:0]    src_dest,

  output logic                  slot_freed,
  output logic                  proto_err
);

  localparam int GROUP = 8;
  localparam int GROUPS = RET_SLOTS / GROUP;
  localparam int QUEUE_DEPTH = RET_SLOTS - 1;
  localparam int ENTRY_W = RET_SLOT_W + 4;

  // local schedule parity
  // The allocator's parity register is far away, so a local flop that follows it drives the macro pins.
  logic write_cycle;

  always_ff @(posedge clk) begin
    write_cycle <= rst | parity;
  end

  // receive register
  logic              in_valid;
  logic [BEAT_W-1:0] in_data;
  logic              in_last;
  logic              in_clk;

  rxb_clock_gate u_in_gate (
    .clk    (clk),
    .en     (r_valid),
    .test_en(test_en),
    .gclk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= r_data;
    in_last <= r_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= r_valid;
    end
  end

  // framing by count
  logic [1:0]          beat;
  logic [RET_SLOT_W:0] reserved;
  logic                first;
  logic                take;
  logic                context_drop;
  logic                keep;
  logic                gap;
  logic                bad_last;
  logic                error;
  logic                error_seen;

  assign first = in_valid & (beat == 2'd0);
  assign take = first & (reserved != '0);
  assign keep = first ? take : in_valid & !context_drop;
  assign gap = (beat != 2'd0) & !in_valid;
  assign bad_last = in_valid & (in_last ^ (beat == 2'd3));
  assign error = gap | bad_last | (first & !take);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= 2'd0;
      reserved <= '0;
      context_drop <= 1'b0;
      error_seen <= 1'b0;
      proto_err <= 1'b0;
    end else begin
      if (in_valid) begin
        beat <= beat + 2'd1;
      end
      reserved <= reserved + (RET_SLOT_W+1)'(credit_sent) - (RET_SLOT_W+1)'(take);
      if (first) begin
        context_drop <= !take;
      end
      if (in_valid & (beat == 2'd3)) begin
        error_seen <= 1'b0;
      end else if (error) begin
        error_seen <= 1'b1;
      end
      proto_err <= error & !error_seen;
    end
  end

  // beat pairing
  logic              low_load;
  logic              partial;
  logic              partial_seen;
  logic              word_ready;
  logic              write_now;
  logic              hold_set;
  logic              hold_valid;
  logic              hold_word;
  logic              hold_partial;
  logic              use_hold;
  logic              write;
  logic              write_word;
  logic              write_partial;
  logic              last_written;
  logic [BEAT_W-1:0] low_data;
  logic [BEAT_W-1:0] hold_data;
  logic              low_clk;
  logic              hold_clk;

  // A gap after the first beat of a word writes that beat at once, in the slot its pair would have taken, so
  // that a read granted during the gap still finds every beat that came in time. The full word follows with
  // the late beat, and a partial write never counts as the context's last.
  assign low_load = keep & !beat[0];
  assign partial = gap & beat[0] & !context_drop & !partial_seen;
  assign word_ready = (keep & beat[0]) | partial;
  assign write_now = word_ready & write_cycle;
  assign hold_set = word_ready & !write_cycle;
  assign use_hold = hold_valid & !write_now;
  assign write = write_now | hold_valid;
  assign write_word = use_hold ? hold_word : beat[1];
  assign write_partial = use_hold ? hold_partial : partial;
  assign last_written = write & write_word & !write_partial;

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_seen <= 1'b0;
    end else if (in_valid) begin
      partial_seen <= 1'b0;
    end else if (partial) begin
      partial_seen <= 1'b1;
    end
  end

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
    hold_word <= beat[1];
    hold_partial <= partial;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_set;
    end
  end

  // read pipeline
  logic [RET_SLOT_W-1:0] read_slot;
  logic [NUM_DST-1:0]    read_dest;
  logic [3:0]            beat_stage;
  logic                  read_clk;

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

  // free slots
  logic [RET_SLOTS-1:0]  free_mask;
  logic [RET_SLOTS-1:0]  free_next;
  logic [GROUPS-1:0]     group_free;
  logic [GROUPS-1:0]     group_pick;
  logic [RET_SLOTS-1:0]  lowest_in_group;
  logic [RET_SLOTS-1:0]  pick;
  logic [RET_SLOT_W-1:0] pick_slot;
  logic [RET_SLOT_W-1:0] cur_slot;
  logic                  filling;
  logic                  deferred;
  logic                  read_done;
  logic                  read_early;
  logic                  read_free;
  logic                  late_free;
  logic                  cur_clk;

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
    for (int i = 0; i < RET_SLOTS; i++) begin
      pick[i] = group_pick[i/GROUP] & lowest_in_group[i];
      if (pick[i]) begin
        pick_slot = pick_slot | RET_SLOT_W'(i);
      end
    end
  end

  // Only the context being received can still have words to write, so a read that overtakes its writes defers
  // the free until the last word is written.
  assign read_done = beat_stage[1];
  assign read_early = read_done & filling & (read_slot == cur_slot);
  assign read_free = read_done & !read_early;
  assign late_free = deferred & last_written;

  always_comb begin
    for (int i = 0; i < RET_SLOTS; i++) begin
      free_next[i] = free_mask[i] & !(take & pick[i]);
      free_next[i] = free_next[i] | (read_free & (read_slot == RET_SLOT_W'(i)));
      free_next[i] = free_next[i] | (late_free & (cur_slot == RET_SLOT_W'(i)));
    end
  end

  // A deferred free opens the gate from its own flop, which keeps the write logic off the enable.
  logic free_clk;

  rxb_clock_gate u_free_gate (
    .clk    (clk),
    .en     (take | read_done | deferred | rst),
    .test_en(test_en),
    .gclk   (free_clk)
  );

  always_ff @(posedge free_clk) begin
    if (rst) begin
      free_mask <= '1;
    end else begin
      free_mask <= free_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      filling <= 1'b0;
      deferred <= 1'b0;
      slot_freed <= 1'b0;
    end else begin
      if (take) begin
        filling <= 1'b1;
      end else if (last_written) begin
        filling <= 1'b0;
      end
      if (read_early) begin
        deferred <= 1'b1;
      end else if (last_written) begin
        deferred <= 1'b0;
      end
      slot_freed <= read_free | late_free;
    end
  end

  rxb_clock_gate u_cur_gate (
    .clk    (clk),
    .en     (take),
    .test_en(test_en),
    .gclk   (cur_clk)
  );

  always_ff @(posedge cur_clk) begin
    cur_slot <= pick_slot;
  end

  // context buffer
  logic         macro_ce;
  logic [5:0]   macro_addr;
  logic [5:0]   base_addr;
  logic [255:0] write_data;
  logic [255:0] read_word;

  assign base_addr = write_cycle ? {cur_slot, write_word} : {read_slot, 1'b1};
  assign macro_addr = gnt_valid ? {gnt_slot, 1'b0} : base_addr;
  assign macro_ce = gnt_valid | write | beat_stage[1];
  assign write_data = {use_hold ? hold_data : in_data, low_data};

  rxb_sram_64x256 u_buffer (
    .clk    (clk),
    .test_en(test_en),
    .ce     (macro_ce),
    .we     (write),
    .addr   (macro_addr),
    .wdata  (write_data),
    .rdata  (read_word)
  );

  // source register
  logic source_load;
  logic source_clk;
  logic dest_clk;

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
  logic [RET_SLOT_W-1:0] queue_write;
  logic [RET_SLOT_W-1:0] queue_read;
  logic [RET_SLOT_W-1:0] queue_count;
  logic                  queue_filled;
  logic                  queue_push;
  logic                  queue_pop;
  logic                  head_from_push;
  logic                  head_load;
  logic                  head_clk;

  // cut-through: a return is published with the fields of beat 0
  assign push_entry = {pick_slot, in_data[2:0], in_data[3]};
  assign queue_filled = queue_count != '0;
  assign queue_pop = head_take & queue_filled;
  assign head_from_push = take & (head_take ? !queue_filled : !head_valid);
  assign queue_push = take & !head_from_push;
  assign head_load = queue_pop | head_from_push;
  assign head_next = queue_pop ? queue_entry[queue_read] : push_entry;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic [ENTRY_W-1:0] stored;
    logic               entry_clk;

    rxb_clock_gate u_entry_gate (
      .clk    (clk),
      .en     (queue_push & (queue_write == RET_SLOT_W'(e))),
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
        queue_write <= (queue_write == RET_SLOT_W'(QUEUE_DEPTH - 1)) ? '0 : queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == RET_SLOT_W'(QUEUE_DEPTH - 1)) ? '0 : queue_read + 1'b1;
      end
      queue_count <= queue_count + RET_SLOT_W'(queue_push) - RET_SLOT_W'(queue_pop);
    end
  end

  assign {head_slot, head_phase, head_done} = head_entry;

endmodule

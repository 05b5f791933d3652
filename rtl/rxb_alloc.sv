module rxb_alloc
  import rxb_pkg::*;
#(
  parameter int LOOKAHEAD = 2
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  test_en,
  output logic                                  parity,

  input  logic                                  arr_grant_en,
  input  logic                                  lookup_en,
  input  logic                                  table_cleared,
  input  logic [NUM_PROC-1:0][LIMIT_W-1:0]      credit_limit,
  input  logic [NUM_PROC-1:0][2:0]              phase_offset,

  input  logic [NUM_SRC-1:0]                    head_valid,
  input  logic [NUM_SRC-1:0][ARR_SLOT_W-1:0]    head_slot,
  input  logic [NUM_SRC-1:0][2:0]               head_phase,
  input  logic [NUM_SRC-1:0]                    head_done,
  input  logic [NUM_ARR-1:0][BUCKET_W-1:0]      head_bucket,
  output logic [NUM_SRC-1:0]                    head_take,

  output logic [NUM_SRC-1:0]                    gnt_valid,
  output logic [NUM_SRC-1:0][ARR_SLOT_W-1:0]    gnt_slot,
  output logic [NUM_SRC-1:0][NUM_DST-1:0]       gnt_dest,

  input  logic [NUM_PROC-1:0]                   ret_slot_freed,
  input  logic [NUM_PROC-1:0]                   dsp_credit,
  input  logic [NUM_EGR-1:0]                    egr_beat_out,
  input  logic [NUM_EGR-1:0]                    egr_dec_valid,
  input  logic [NUM_EGR-1:0][BUCKET_W-1:0]      egr_dec_bucket,

  output logic [NUM_EGR-1:0]                    op_dec_valid,
  output logic [NUM_EGR-1:0][BUCKET_W-1:0]      op_dec_bucket,
  output logic [NUM_ARR-1:0]                    op_inc_valid,
  output logic [NUM_ARR-1:0][BUCKET_W-1:0]      op_inc_bucket,
  output logic [NUM_ARR-1:0]                    op_lkp_valid,
  output logic [NUM_ARR-1:0][BUCKET_W-1:0]      op_lkp_bucket,
  output logic [NUM_ARR-1:0][TAG_W-1:0]         op_lkp_tag,
  input  logic [TABLE_BANKS-1:0]                ans_valid,
  input  logic [TABLE_BANKS-1:0][TAG_W-1:0]     ans_tag,
  input  logic [TABLE_BANKS-1:0][3:0]           ans_count,
  input  logic [TABLE_BANKS-1:0]                bank_room,

  output logic                                  quiet,
  output logic [NUM_PROC-1:0]                   dsp_grant,
  output logic [NUM_PROC-1:0]                   recirc_grant,
  output logic [NUM_PROC-1:0]                   credit_proto_err
);

  localparam int AVAIL_W = $clog2(RET_SLOTS + 1);
  localparam int ROOM_W = $clog2(SKID_BEATS + 1);
  localparam int FLIGHT_W = 10;
  localparam int HEAD = LOOKAHEAD;
  localparam logic [NUM_SRC-1:0] ARR_SOURCES = {{(NUM_SRC - NUM_ARR){1'b0}}, {NUM_ARR{1'b1}}};

  // lookup state of an arrival entry
  localparam logic [1:0] UNISSUED = 2'd0;
  localparam logic [1:0] ISSUED = 2'd1;
  localparam logic [1:0] PENDING = 2'd2;
  localparam logic [1:0] KNOWN = 2'd3;

  function automatic logic [NUM_SRC-1:0] first_source(logic [NUM_SRC-1:0] bits);
    logic [NUM_SRC-1:0] pick;
    logic               seen;
    seen = 1'b0;
    for (int i = 0; i < NUM_SRC; i++) begin
      pick[i] = bits[i] & !seen;
      seen = seen | bits[i];
    end
    return pick;
  endfunction

  function automatic logic [NUM_SRC-1:0] last_source(logic [NUM_SRC-1:0] bits);
    logic [NUM_SRC-1:0] pick;
    logic               seen;
    seen = 1'b0;
    for (int i = NUM_SRC - 1; i >= 0; i--) begin
      pick[i] = bits[i] & !seen;
      seen = seen | bits[i];
    end
    return pick;
  endfunction

  function automatic logic [NUM_DST-1:0] first_dest(logic [NUM_DST-1:0] bits);
    logic [NUM_DST-1:0] pick;
    logic               seen;
    seen = 1'b0;
    for (int i = 0; i < NUM_DST; i++) begin
      pick[i] = bits[i] & !seen;
      seen = seen | bits[i];
    end
    return pick;
  endfunction

  // sources past a one-hot pick, in either direction
  function automatic logic [NUM_SRC-1:0] above_source(logic [NUM_SRC-1:0] one_hot);
    logic [NUM_SRC-1:0] region;
    logic               seen;
    seen = 1'b0;
    for (int i = 0; i < NUM_SRC; i++) begin
      region[i] = seen;
      seen = seen | one_hot[i];
    end
    return region;
  endfunction

  function automatic logic [NUM_SRC-1:0] below_source(logic [NUM_SRC-1:0] one_hot);
    logic [NUM_SRC-1:0] region;
    logic               seen;
    seen = 1'b0;
    for (int i = NUM_SRC - 1; i >= 0; i--) begin
      region[i] = seen;
      seen = seen | one_hot[i];
    end
    return region;
  endfunction

  function automatic logic [NUM_DST-1:0] above_dest(logic [NUM_DST-1:0] one_hot);
    logic [NUM_DST-1:0] region;
    logic               seen;
    seen = 1'b0;
    for (int i = 0; i < NUM_DST; i++) begin
      region[i] = seen;
      seen = seen | one_hot[i];
    end
    return region;
  endfunction

  // lookup state of one entry after this cycle, as {state, busy, seen}
  // Increments are watched from the operation registers and decrements one cycle earlier from egress, so in the
  // table's order a decrement seen in a cycle comes after the increment seen with it. The cycle after a lookup is
  // issued still carries increments ordered ahead of it, which are skipped. Until the answer comes, the last
  // watched update is kept in busy and flagged in seen.
  function automatic logic [3:0] track(logic [1:0] state, logic busy, logic seen, logic issue, logic dec_hit,
                                       logic inc_hit, logic answer, logic answer_busy, logic cleared);
    logic [1:0] state_next;
    logic       busy_next;
    logic       seen_next;
    state_next = state;
    busy_next = busy;
    seen_next = seen;
    case (state)
      UNISSUED: begin
        if (issue) begin
          state_next = ISSUED;
        end
        seen_next = 1'b0;
      end
      ISSUED: begin
        state_next = PENDING;
        busy_next = 1'b0;
        seen_next = dec_hit;
      end
      PENDING: begin
        if (dec_hit | inc_hit) begin
          busy_next = !dec_hit;
          seen_next = 1'b1;
        end
        if (answer) begin
          state_next = KNOWN;
          if (!(dec_hit | inc_hit) && !seen) begin
            busy_next = answer_busy;
          end
        end
      end
      default: begin
        if (dec_hit | inc_hit) begin
          busy_next = !dec_hit;
        end
      end
    endcase
    if (cleared) begin
      state_next = KNOWN;
      busy_next = 1'b0;
      seen_next = 1'b0;
    end
    return {state_next, busy_next, seen_next};
  endfunction

  // schedule
  logic [4:0] cycle;
  logic [4:0] cycle_next;
  logic       grant_next;

  assign cycle_next = cycle + 5'd1;
  assign parity = cycle[0];
  assign grant_next = cycle[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= '0;
    end else begin
      cycle <= cycle_next;
    end
  end

  // input registers
  logic [NUM_PROC-1:0] credit_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in <= '0;
      op_dec_valid <= '0;
    end else begin
      credit_in <= dsp_credit;
      op_dec_valid <= egr_dec_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_dec_bucket <= egr_dec_bucket;
  end

  // resource counters, with both outcomes of the grant prepared
  logic [NUM_PROC-1:0][LIMIT_W-1:0] outstanding;
  logic [NUM_PROC-1:0][LIMIT_W-1:0] outstanding_less;
  logic [NUM_PROC-1:0][LIMIT_W-1:0] outstanding_more;
  logic [NUM_PROC-1:0]              credit_take;
  logic [NUM_PROC-1:0][AVAIL_W-1:0] avail;
  logic [NUM_PROC-1:0][AVAIL_W-1:0] avail_more;
  logic [NUM_PROC-1:0][AVAIL_W-1:0] avail_less;
  logic [NUM_EGR-1:0][ROOM_W-1:0]   room;
  logic [NUM_EGR-1:0][ROOM_W-1:0]   room_more;
  logic [NUM_EGR-1:0][ROOM_W-1:0]   room_less;
  logic [FLIGHT_W-1:0]              in_flight;
  logic [2:0][FLIGHT_W-1:0]         in_flight_next;
  logic [NUM_SRC-1:0]               src_busy;
  logic [NUM_DST-1:0]               dst_busy;

  // resource state for the next even cycle
  logic [NUM_PROC-1:0]              credit_ok;
  logic [NUM_PROC-1:0]              avail_ret_ok;
  logic [NUM_PROC-1:0]              avail_arr_ok;
  logic [NUM_EGR-1:0]               room_ok;
  logic [NUM_PROC-1:0][7:0]         slot_open;

  always_comb begin
    for (int p = 0; p < NUM_PROC; p++) begin
      logic [2:0] slot;
      credit_take[p] = credit_in[p] & (outstanding[p] != '0);
      outstanding_less[p] = outstanding[p] - LIMIT_W'(credit_take[p]);
      outstanding_more[p] = outstanding[p] + LIMIT_W'(!credit_take[p]);
      avail_more[p] = avail[p] + AVAIL_W'(ret_slot_freed[p]);
      avail_less[p] = avail[p] - AVAIL_W'(!ret_slot_freed[p]);
      credit_ok[p] = outstanding_less[p] < credit_limit[p];
      avail_ret_ok[p] = ret_slot_freed[p] | (avail[p] >= AVAIL_W'(1));
      avail_arr_ok[p] = ret_slot_freed[p] ? avail[p] >= AVAIL_W'(RET_RESERVE) : avail[p] >= AVAIL_W'(RET_RESERVE + 1);
      slot = cycle_next[4:2] + phase_offset[p];
      slot_open[p] = 8'(1) << slot;
    end
    for (int e = 0; e < NUM_EGR; e++) begin
      room_more[e] = room[e] + ROOM_W'(egr_beat_out[e]);
      room_less[e] = room_more[e] - ROOM_W'(4);
      room_ok[e] = egr_beat_out[e] ? room[e] >= ROOM_W'(3) : room[e] >= ROOM_W'(4);
    end
    in_flight_next[0] = in_flight - FLIGHT_W'(op_dec_valid[0]) - FLIGHT_W'(op_dec_valid[1]);
    in_flight_next[1] = in_flight_next[0] + FLIGHT_W'(1);
    in_flight_next[2] = in_flight_next[0] + FLIGHT_W'(2);
  end

  // windows
  logic [NUM_SRC-1:0][LOOKAHEAD-1:0] held;
  logic [ARR_SLOT_W-1:0]             entry_slot [NUM_SRC][LOOKAHEAD];
  logic [2:0]                        entry_phase [NUM_SRC][LOOKAHEAD];
  logic                              entry_done [NUM_SRC][LOOKAHEAD];
  logic [BUCKET_W-1:0]               entry_bucket [NUM_ARR][LOOKAHEAD];
  logic [1:0]                        entry_state [NUM_ARR][LOOKAHEAD];
  logic                              entry_busy [NUM_ARR][LOOKAHEAD];
  logic                              entry_seen [NUM_ARR][LOOKAHEAD];
  logic [LOOKAHEAD-1:0]              entry_passed;
  logic [LOOKAHEAD-1:0]              entry_landed;

  // arrival heads staged beside the windows and looked up there before they enter
  // The lanes are far away, so their head fields only load this stage and never reach the comparisons. A return
  // head goes straight to its window, which the recirculation latency needs.
  logic [NUM_ARR-1:0]                 stage_valid;
  logic [NUM_ARR-1:0][ARR_SLOT_W-1:0] stage_slot;
  logic [NUM_ARR-1:0][2:0]            stage_phase;
  logic [NUM_ARR-1:0]                 stage_done;
  logic [NUM_ARR-1:0][BUCKET_W-1:0]   stage_bucket;
  logic [NUM_ARR-1:0][1:0]            stage_state;
  logic [NUM_ARR-1:0]                 stage_busy;
  logic [NUM_ARR-1:0]                 stage_seen;

  // next context of each source
  logic [NUM_SRC-1:0]                 next_valid;
  logic [NUM_SRC-1:0][ARR_SLOT_W-1:0] next_slot;
  logic [NUM_SRC-1:0][2:0]            next_phase;
  logic [NUM_SRC-1:0]                 next_done;
  logic [NUM_SRC-1:0]                 next_take;
  logic [NUM_SRC-1:0][LOOKAHEAD-1:0]  landing;

  always_comb begin
    for (int s = 0; s < NUM_SRC; s++) begin
      logic below;
      if (s < NUM_ARR) begin
        next_valid[s] = stage_valid[s % NUM_ARR];
        next_slot[s] = stage_slot[s % NUM_ARR];
        next_phase[s] = stage_phase[s % NUM_ARR];
        next_done[s] = stage_done[s % NUM_ARR];
      end else begin
        next_valid[s] = head_valid[s];
        next_slot[s] = head_slot[s];
        next_phase[s] = head_phase[s];
        next_done[s] = head_done[s];
      end
      next_take[s] = next_valid[s] & !held[s][LOOKAHEAD-1];
      if (s < NUM_ARR) begin
        head_take[s] = head_valid[s] & (!stage_valid[s % NUM_ARR] | next_take[s]);
      end else begin
        head_take[s] = next_take[s];
      end
      below = 1'b1;
      for (int k = 0; k < LOOKAHEAD; k++) begin
        landing[s][k] = next_take[s] & !held[s][k] & below;
        below = held[s][k];
      end
    end
  end

  // lookups, in odd cycles only, oldest unissued entry of a bank with room, the staged one last
  logic [HEAD:0]          lookup_pick [NUM_ARR];
  logic [HEAD:0]          track_valid [NUM_ARR];
  logic [BUCKET_W-1:0]    track_bucket [NUM_ARR][HEAD+1];
  logic [ARR_SLOT_W-1:0]  track_slot [NUM_ARR][HEAD+1];
  logic [3:0]             tracked [NUM_ARR][HEAD+1];
  logic [HEAD:0]          passed;

  always_comb begin
    for (int a = 0; a < NUM_ARR; a++) begin
      logic seen;
      seen = 1'b0;
      for (int q = 0; q <= HEAD; q++) begin
        logic [1:0]  state;
        logic        busy;
        logic        seen_update;
        logic        wanted;
        logic        dec_hit;
        logic        inc_hit;
        logic [1:0]  bank;

        if (q < HEAD) begin
          track_valid[a][q] = held[a][q % LOOKAHEAD];
          track_bucket[a][q] = entry_bucket[a][q % LOOKAHEAD];
          track_slot[a][q] = entry_slot[a][q % LOOKAHEAD];
          state = entry_state[a][q % LOOKAHEAD];
          busy = entry_busy[a][q % LOOKAHEAD];
          seen_update = entry_seen[a][q % LOOKAHEAD];
        end else begin
          track_valid[a][q] = stage_valid[a];
          track_bucket[a][q] = stage_bucket[a];
          track_slot[a][q] = stage_slot[a];
          state = stage_state[a];
          busy = stage_busy[a];
          seen_update = stage_seen[a];
        end
        bank = track_bucket[a][q][1:0];

        wanted = track_valid[a][q] & (state == UNISSUED) & bank_room[bank] & lookup_en & parity;
        lookup_pick[a][q] = wanted & !seen;
        seen = seen | wanted;

        dec_hit = 1'b0;
        for (int e = 0; e < NUM_EGR; e++) begin
          dec_hit = dec_hit | (egr_dec_valid[e] & (egr_dec_bucket[e] == track_bucket[a][q]));
        end
        inc_hit = 1'b0;
        for (int i = 0; i < NUM_ARR; i++) begin
          inc_hit = inc_hit | (op_inc_valid[i] & (op_inc_bucket[i] == track_bucket[a][q]));
        end

        tracked[a][q] = track(state, busy, seen_update, lookup_pick[a][q], dec_hit, inc_hit,
                              ans_valid[bank] & (ans_tag[bank] == {a[0], track_slot[a][q]}),
                              ans_count[bank] != 4'd0, table_cleared);
      end
    end
  end

  // port 1 entries passed over by a port 0 grant of their bucket
  // A passed entry holds the bucket against port 0 until a port 1 context of that bucket is granted, so a flow on
  // port 0 cannot keep a port 1 context of its bucket waiting for more than one of its own contexts. Only entries
  // that were in the window in the grant cycle are marked: the stage, and an entry that landed from it at the end
  // of that cycle, had met no port 0 entry there.
  always_comb begin
    passed[HEAD] = 1'b0;
    for (int q = 0; q < HEAD; q++) begin
      logic port0_taken;
      logic port1_taken;
      port0_taken = op_inc_valid[0] & (op_inc_bucket[0] == track_bucket[1][q]) & !entry_landed[q % LOOKAHEAD];
      port1_taken = op_inc_valid[1] & (op_inc_bucket[1] == track_bucket[1][q]);
      passed[q] = (entry_passed[q % LOOKAHEAD] | port0_taken) & !port1_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_lkp_valid <= '0;
      stage_valid <= '0;
      stage_state <= '0;
      stage_busy <= '0;
      stage_seen <= '0;
    end else begin
      for (int a = 0; a < NUM_ARR; a++) begin
        op_lkp_valid[a] <= |lookup_pick[a];
        if (head_take[a]) begin
          stage_valid[a] <= 1'b1;
          {stage_state[a], stage_busy[a], stage_seen[a]} <= {UNISSUED, 2'b00};
        end else begin
          stage_valid[a] <= stage_valid[a] & !next_take[a];
          {stage_state[a], stage_busy[a], stage_seen[a]} <= tracked[a][HEAD];
        end
      end
    end
  end

  for (genvar a = 0; a < NUM_ARR; a++) begin : g_stage
    logic stage_clk;

    rxb_clock_gate u_stage_gate (
      .clk    (clk),
      .en     (head_take[a]),
      .test_en(test_en),
      .gclk   (stage_clk)
    );

    logic [ARR_SLOT_W-1:0] slot;
    logic [2:0]            phase;
    logic                  done;
    logic [BUCKET_W-1:0]   bucket;

    always_ff @(posedge stage_clk) begin
      slot <= head_slot[SRC_ARR0+a];
      phase <= head_phase[SRC_ARR0+a];
      done <= head_done[SRC_ARR0+a];
      bucket <= head_bucket[a];
    end

    assign stage_slot[a] = slot;
    assign stage_phase[a] = phase;
    assign stage_done[a] = done;
    assign stage_bucket[a] = bucket;
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < NUM_ARR; a++) begin
      op_lkp_bucket[a] <= '0;
      op_lkp_tag[a] <= '0;
      for (int q = 0; q <= HEAD; q++) begin
        if (lookup_pick[a][q]) begin
          op_lkp_bucket[a] <= track_bucket[a][q];
          op_lkp_tag[a] <= {a[0], track_slot[a][q]};
        end
      end
    end
  end

  // window before grants: entries in place, a taken head behind them
  logic                   place_valid [NUM_SRC][LOOKAHEAD+1];
  logic [ARR_SLOT_W-1:0]  place_slot [NUM_SRC][LOOKAHEAD+1];
  logic [2:0]             place_phase [NUM_SRC][LOOKAHEAD+1];
  logic                   place_done [NUM_SRC][LOOKAHEAD+1];
  logic [BUCKET_W-1:0]    place_bucket [NUM_ARR][LOOKAHEAD+1];
  logic [3:0]             place_track [NUM_ARR][LOOKAHEAD+1];
  logic [LOOKAHEAD:0]     place_passed;

  always_comb begin
    for (int s = 0; s < NUM_SRC; s++) begin
      for (int k = 0; k <= LOOKAHEAD; k++) begin
        if (k < LOOKAHEAD && held[s][k % LOOKAHEAD]) begin
          place_valid[s][k] = 1'b1;
          place_slot[s][k] = entry_slot[s][k % LOOKAHEAD];
          place_phase[s][k] = entry_phase[s][k % LOOKAHEAD];
          place_done[s][k] = entry_done[s][k % LOOKAHEAD];
        end else begin
          place_valid[s][k] = k < LOOKAHEAD && landing[s][k % LOOKAHEAD];
          place_slot[s][k] = next_slot[s];
          place_phase[s][k] = next_phase[s];
          place_done[s][k] = next_done[s];
        end
      end
    end
    for (int a = 0; a < NUM_ARR; a++) begin
      for (int k = 0; k <= LOOKAHEAD; k++) begin
        if (k < LOOKAHEAD && held[a][k % LOOKAHEAD]) begin
          place_bucket[a][k] = entry_bucket[a][k % LOOKAHEAD];
          place_track[a][k] = tracked[a][k];
        end else begin
          place_bucket[a][k] = stage_bucket[a];
          place_track[a][k] = tracked[a][HEAD];
        end
      end
    end
    for (int k = 0; k <= LOOKAHEAD; k++) begin
      if (k < LOOKAHEAD && held[1][k % LOOKAHEAD]) begin
        place_passed[k] = passed[k];
      end else begin
        place_passed[k] = passed[HEAD];
      end
    end
  end

  // same-bucket conflicts, compared between registers and selected afterwards
  logic [LOOKAHEAD-1:0] older_same [NUM_ARR];
  logic [LOOKAHEAD-1:0] port0_same;
  logic [LOOKAHEAD-1:0] port1_owed;

  always_comb begin
    for (int a = 0; a < NUM_ARR; a++) begin
      for (int k = 0; k < LOOKAHEAD; k++) begin
        older_same[a][k] = 1'b0;
        for (int j = 0; j < k; j++) begin
          if (held[a][k]) begin
            older_same[a][k] = older_same[a][k] | (entry_bucket[a][j] == entry_bucket[a][k]);
          end else begin
            older_same[a][k] = older_same[a][k] | (entry_bucket[a][j] == stage_bucket[a]);
          end
        end
      end
    end
    port0_same = '0;
    port1_owed = '0;
    for (int k = 0; k < LOOKAHEAD; k++) begin
      for (int j = 0; j < LOOKAHEAD; j++) begin
        logic same;
        case ({held[0][j], held[1][k]})
          2'b11: same = entry_bucket[0][j] == entry_bucket[1][k];
          2'b10: same = entry_bucket[0][j] == stage_bucket[1];
          2'b01: same = stage_bucket[0] == entry_bucket[1][k];
          default: same = stage_bucket[0] == stage_bucket[1];
        endcase
        port0_same[k] = port0_same[k] | (place_valid[0][j] & same & !place_passed[k]);
        port1_owed[j] = port1_owed[j] | (place_valid[1][k] & same & place_passed[k]);
      end
    end
  end

  // requests for the next even cycle
  logic [NUM_DST-1:0] fit [NUM_SRC][LOOKAHEAD];
  logic [NUM_DST-1:0] want [NUM_SRC][LOOKAHEAD];
  logic [LOOKAHEAD-1:0] able [NUM_SRC];

  always_comb begin
    for (int s = 0; s < NUM_SRC; s++) begin
      for (int k = 0; k < LOOKAHEAD; k++) begin
        logic base;
        logic ready;
        base = place_valid[s][k] & !src_busy[s] & grant_next;
        ready = 1'b1;
        if (s < NUM_ARR) begin
          ready = (place_track[s % NUM_ARR][k][3:2] == KNOWN) & !place_track[s % NUM_ARR][k][1];
          ready = ready & !older_same[s % NUM_ARR][k];
          if (s == SRC_ARR0) begin
            ready = ready & !port1_owed[k];
          end
          if (s == SRC_ARR0 + 1) begin
            ready = ready & !port0_same[k];
          end
        end
        for (int p = 0; p < NUM_PROC; p++) begin
          fit[s][k][DST_DSP0+p] = base & !place_done[s][k] & slot_open[p][place_phase[s][k]] & credit_ok[p]
                                  & (s < NUM_ARR ? avail_arr_ok[p] : avail_ret_ok[p]) & !dst_busy[DST_DSP0+p];
        end
        for (int e = 0; e < NUM_EGR; e++) begin
          fit[s][k][DST_EGR0+e] = base & place_done[s][k] & !dst_busy[DST_EGR0+e];
        end
        able[s][k] = ready & base;
        want[s][k] = fit[s][k] & {NUM_DST{ready}};
      end
    end
  end

  // destination that each source favours
  // A source that asks for several destinations would draw offers from all of them and waste all but one, so
  // each source names the destinations of its oldest entry that can go somewhere, and one egress port of them.
  logic [NUM_SRC-1:0][NUM_DST-1:0] favour_next;

  always_comb begin
    for (int s = 0; s < NUM_SRC; s++) begin
      logic seen;
      seen = 1'b0;
      favour_next[s] = '0;
      for (int k = 0; k < LOOKAHEAD; k++) begin
        logic [NUM_DST-1:0] chosen;
        logic               first;
        chosen = fit[s][k];
        if (chosen[DST_EGR0 + s % 2]) begin
          chosen[DST_EGR0 + 1 - s % 2] = 1'b0;
        end
        first = able[s][k] & (|fit[s][k]) & !seen;
        seen = seen | (able[s][k] & (|fit[s][k]));
        favour_next[s] = favour_next[s] | (chosen & {NUM_DST{first}});
      end
    end
  end

  logic [NUM_SRC-1:0][NUM_DST-1:0] request;
  logic [LOOKAHEAD-1:0]            request_upto [NUM_SRC][NUM_DST];

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= '0;
    end else begin
      for (int s = 0; s < NUM_SRC; s++) begin
        for (int d = 0; d < NUM_DST; d++) begin
          logic any;
          any = 1'b0;
          for (int k = 0; k < LOOKAHEAD; k++) begin
            any = any | want[s][k][d];
          end
          if (d >= DST_EGR0) begin
            any = any & room_ok[(d - DST_EGR0) % NUM_EGR];
          end
          if (s < NUM_ARR) begin
            any = any & arr_grant_en;
          end
          request[s][d] <= any;
        end
      end
    end
  end

  logic [NUM_SRC-1:0][NUM_DST-1:0] favour;

  always_ff @(posedge clk) begin
    if (rst) begin
      favour <= '0;
    end else begin
      for (int s = 0; s < NUM_SRC; s++) begin
        favour[s] <= favour_next[s] & {room_ok, {NUM_PROC{1'b1}}} & {NUM_DST{s >= NUM_ARR || arr_grant_en}};
      end
    end
  end

  // Requests reach the match only in grant cycles, so the request prefixes load only in the cycle before one.
  logic upto_clk;

  rxb_clock_gate u_upto_gate (
    .clk    (clk),
    .en     (grant_next),
    .test_en(test_en),
    .gclk   (upto_clk)
  );

  always_ff @(posedge upto_clk) begin
    for (int s = 0; s < NUM_SRC; s++) begin
      for (int d = 0; d < NUM_DST; d++) begin
        logic seen;
        seen = 1'b0;
        for (int k = 0; k < LOOKAHEAD; k++) begin
          seen = seen | want[s][k][d];
          request_upto[s][d][k] <= seen;
        end
      end
    end
  end

  // match: each destination offers to one source, each source accepts one offer
  // Arrival lanes carry the throughput, so a destination offers first to an arrival lane that favours it, then to
  // any source that favours it, then to any that asks. An egress port passes the arrival lanes over once after
  // serving one, or arrivals that are done at arrival could hold it for good. A dispatch link needs no such turn,
  // because arrival dispatches stop once the return lanes fill. The second egress port scans downward, so that
  // the two ports seldom chase one source.
  // The arrival grant enable masks the requests a cycle ahead and the grants in the cycle itself, so that it acts
  // at once without sitting at the head of the match, and a masked arrival lane never takes an offer from a
  // return lane.
  logic [NUM_DST-1:0][NUM_SRC-1:0] offer;
  logic [NUM_SRC-1:0][NUM_DST-1:0] accept;
  logic [NUM_DST-1:0][NUM_SRC-1:0] dst_region;
  logic [NUM_SRC-1:0][NUM_DST-1:0] src_region;
  logic [NUM_DST-1:0]              arrival_first;
  logic [NUM_SRC-1:0]              src_won;
  logic [NUM_DST-1:0]              dst_won;

  function automatic logic [NUM_SRC-1:0] rotate_pick(logic [NUM_SRC-1:0] bits, logic [NUM_SRC-1:0] region,
                                                    logic downward);
    if (downward) begin
      return |(bits & region) ? last_source(bits & region) : last_source(bits);
    end
    return |(bits & region) ? first_source(bits & region) : first_source(bits);
  endfunction

  always_comb begin
    for (int d = 0; d < NUM_DST; d++) begin
      logic [NUM_SRC-1:0] asking;
      logic [NUM_SRC-1:0] favoured;
      logic               downward;
      for (int s = 0; s < NUM_SRC; s++) begin
        asking[s] = request[s][d];
        favoured[s] = favour[s][d];
      end
      downward = d == DST_EGR0 + 1;
      if ((d < DST_EGR0 || arrival_first[d]) && |(favoured & ARR_SOURCES)) begin
        offer[d] = rotate_pick(favoured & ARR_SOURCES, dst_region[d], downward);
      end else if (|favoured) begin
        offer[d] = rotate_pick(favoured, dst_region[d], downward);
      end else begin
        offer[d] = rotate_pick(asking, dst_region[d], downward);
      end
    end
    for (int s = 0; s < NUM_SRC; s++) begin
      logic [NUM_DST-1:0] offered;
      logic               enabled;
      for (int d = 0; d < NUM_DST; d++) begin
        offered[d] = offer[d][s];
      end
      enabled = s >= NUM_ARR || arr_grant_en;
      if (|(offered & favour[s])) begin
        accept[s] = first_dest(offered & favour[s]) & {NUM_DST{enabled}};
      end else begin
        accept[s] = (|(offered & src_region[s]) ? first_dest(offered & src_region[s]) : first_dest(offered))
                    & {NUM_DST{enabled}};
      end
      src_won[s] = |offered & enabled;
    end
    for (int d = 0; d < NUM_DST; d++) begin
      dst_won[d] = 1'b0;
      for (int s = 0; s < NUM_SRC; s++) begin
        dst_won[d] = dst_won[d] | accept[s][d];
      end
    end
  end

  // rotating priority moves past an accepted pair only, updated from the grant registers in the odd cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int d = 0; d < NUM_DST; d++) begin
        dst_region[d] <= '1;
      end
      src_region <= '1;
      arrival_first <= '1;
    end else begin
      for (int d = 0; d < NUM_DST; d++) begin
        logic [NUM_SRC-1:0] winner;
        for (int s = 0; s < NUM_SRC; s++) begin
          winner[s] = gnt_valid[s] & gnt_dest[s][d];
        end
        if (|winner) begin
          dst_region[d] <= (d == DST_EGR0 + 1) ? below_source(winner) : above_source(winner);
          arrival_first[d] <= !(|(winner & ARR_SOURCES));
        end
      end
      for (int s = 0; s < NUM_SRC; s++) begin
        if (gnt_valid[s]) begin
          src_region[s] <= above_dest(gnt_dest[s]);
        end
      end
    end
  end

  // window shift, and the slot and bucket that each request would take
  logic [LOOKAHEAD-1:0]  shift [NUM_SRC];
  logic [ARR_SLOT_W-1:0] slot_for [NUM_SRC][NUM_DST];
  logic [BUCKET_W-1:0]   bucket_for [NUM_ARR][NUM_DST];

  always_comb begin
    for (int s = 0; s < NUM_SRC; s++) begin
      for (int k = 0; k < LOOKAHEAD; k++) begin
        shift[s][k] = 1'b0;
        for (int d = 0; d < NUM_DST; d++) begin
          shift[s][k] = shift[s][k] | (accept[s][d] & request_upto[s][d][k]);
        end
      end
      for (int d = 0; d < NUM_DST; d++) begin
        slot_for[s][d] = '0;
        for (int k = 0; k < LOOKAHEAD; k++) begin
          if (request_upto[s][d][k] && !(k > 0 && request_upto[s][d][(k + LOOKAHEAD - 1) % LOOKAHEAD])) begin
            slot_for[s][d] = slot_for[s][d] | entry_slot[s][k];
          end
        end
      end
    end
    for (int a = 0; a < NUM_ARR; a++) begin
      for (int d = 0; d < NUM_DST; d++) begin
        bucket_for[a][d] = '0;
        for (int k = 0; k < LOOKAHEAD; k++) begin
          if (request_upto[a][d][k] && !(k > 0 && request_upto[a][d][(k + LOOKAHEAD - 1) % LOOKAHEAD])) begin
            bucket_for[a][d] = bucket_for[a][d] | entry_bucket[a][k];
          end
        end
      end
    end
  end

  // window update
  for (genvar s = 0; s < NUM_SRC; s++) begin : g_window
    for (genvar k = 0; k < LOOKAHEAD; k++) begin : g_entry
      logic                  entry_load;
      logic                  entry_clk;
      logic                  valid;
      logic [ARR_SLOT_W-1:0] slot;
      logic [2:0]            phase;
      logic                  done;

      assign entry_load = (shift[s][k] & place_valid[s][k+1]) | (!shift[s][k] & landing[s][k]);

      rxb_clock_gate u_entry_gate (
        .clk    (clk),
        .en     (entry_load),
        .test_en(test_en),
        .gclk   (entry_clk)
      );

      always_ff @(posedge clk) begin
        if (rst) begin
          valid <= 1'b0;
        end else if (shift[s][k]) begin
          valid <= place_valid[s][k+1];
        end else begin
          valid <= place_valid[s][k];
        end
      end

      always_ff @(posedge entry_clk) begin
        if (shift[s][k]) begin
          slot <= place_slot[s][k+1];
          phase <= place_phase[s][k+1];
          done <= place_done[s][k+1];
        end else begin
          slot <= place_slot[s][k];
          phase <= place_phase[s][k];
          done <= place_done[s][k];
        end
      end

      assign held[s][k] = valid;
      assign entry_slot[s][k] = slot;
      assign entry_phase[s][k] = phase;
      assign entry_done[s][k] = done;

      if (s < NUM_ARR) begin : g_arrival
        logic [BUCKET_W-1:0] bucket;
        logic [1:0]          state;
        logic                busy;
        logic                seen;

        always_ff @(posedge entry_clk) begin
          if (shift[s][k]) begin
            bucket <= place_bucket[s][k+1];
          end else begin
            bucket <= place_bucket[s][k];
          end
        end

        always_ff @(posedge clk) begin
          if (rst) begin
            {state, busy, seen} <= {UNISSUED, 2'b00};
          end else if (shift[s][k]) begin
            {state, busy, seen} <= place_track[s][k+1];
          end else begin
            {state, busy, seen} <= place_track[s][k];
          end
        end

        assign entry_bucket[s][k] = bucket;
        assign entry_state[s][k] = state;
        assign entry_busy[s][k] = busy;
        assign entry_seen[s][k] = seen;
      end

      if (s == SRC_ARR0 + 1) begin : g_passed
        logic passed_flag;
        logic landed_flag;

        always_ff @(posedge clk) begin
          if (rst) begin
            passed_flag <= 1'b0;
            landed_flag <= 1'b0;
          end else if (shift[s][k]) begin
            passed_flag <= place_passed[k+1];
            landed_flag <= k + 1 == LOOKAHEAD || !held[s][(k + 1) % LOOKAHEAD];
          end else begin
            passed_flag <= place_passed[k];
            landed_flag <= !held[s][k];
          end
        end

        assign entry_passed[k] = passed_flag;
        assign entry_landed[k] = landed_flag;
      end
    end
  end

  // grants
  always_ff @(posedge clk) begin
    if (rst) begin
      gnt_valid <= '0;
      dsp_grant <= '0;
      recirc_grant <= '0;
      op_inc_valid <= '0;
      src_busy <= '0;
      dst_busy <= '0;
    end else begin
      gnt_valid <= src_won;
      dsp_grant <= dst_won[DST_DSP0 +: NUM_PROC];
      for (int p = 0; p < NUM_PROC; p++) begin
        logic returned;
        returned = 1'b0;
        for (int s = SRC_RET0; s < NUM_SRC; s++) begin
          returned = returned | accept[s][DST_DSP0+p];
        end
        recirc_grant[p] <= returned;
      end
      op_inc_valid <= src_won[SRC_ARR0 +: NUM_ARR];
      src_busy <= src_won;
      dst_busy <= dst_won;
    end
  end

  // Slots, destinations and buckets are read only with their valid bits, so they load in grant cycles alone.
  logic grant_clk;

  rxb_clock_gate u_grant_gate (
    .clk    (clk),
    .en     (!grant_next),
    .test_en(test_en),
    .gclk   (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    gnt_dest <= accept;
    for (int s = 0; s < NUM_SRC; s++) begin
      logic [ARR_SLOT_W-1:0] slot;
      slot = '0;
      for (int d = 0; d < NUM_DST; d++) begin
        slot = slot | ({ARR_SLOT_W{accept[s][d]}} & slot_for[s][d]);
      end
      gnt_slot[s] <= slot;
    end
    for (int a = 0; a < NUM_ARR; a++) begin
      logic [BUCKET_W-1:0] bucket;
      bucket = '0;
      for (int d = 0; d < NUM_DST; d++) begin
        bucket = bucket | ({BUCKET_W{accept[SRC_ARR0+a][d]}} & bucket_for[a][d]);
      end
      op_inc_bucket[a] <= bucket;
    end
  end

  // accounting
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
      avail <= {NUM_PROC{AVAIL_W'(RET_SLOTS)}};
      room <= {NUM_EGR{ROOM_W'(SKID_BEATS)}};
      in_flight <= '0;
      credit_proto_err <= '0;
    end else begin
      for (int p = 0; p < NUM_PROC; p++) begin
        outstanding[p] <= dst_won[DST_DSP0+p] ? outstanding_more[p] : outstanding_less[p];
        avail[p] <= dst_won[DST_DSP0+p] ? avail_less[p] : avail_more[p];
      end
      for (int e = 0; e < NUM_EGR; e++) begin
        room[e] <= dst_won[DST_EGR0+e] ? room_less[e] : room_more[e];
      end
      case ({src_won[SRC_ARR0+1], src_won[SRC_ARR0]})
        2'b00: in_flight <= in_flight_next[0];
        2'b11: in_flight <= in_flight_next[2];
        default: in_flight <= in_flight_next[1];
      endcase
      credit_proto_err <= credit_in & ~credit_take;
    end
  end

  assign quiet = in_flight == '0;

endmodule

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
  output logic                                  credit_proto_err
);

  localparam int FILL_W = $clog2(LOOKAHEAD + 1);
  localparam int AVAIL_W = $clog2(RET_SLOTS + 1);
  localparam int ROOM_W = $clog2(SKID_BEATS + 1);
  localparam int FLIGHT_W = 10;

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

  // ones above the set bit of a one-hot vector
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
  logic [NUM_PROC-1:0] freed_in;
  logic [NUM_EGR-1:0]  beat_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in <= '0;
      freed_in <= '0;
      beat_in <= '0;
      op_dec_valid <= '0;
    end else begin
      credit_in <= dsp_credit;
      freed_in <= ret_slot_freed;
      beat_in <= egr_beat_out;
      op_dec_valid <= egr_dec_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_dec_bucket <= egr_dec_bucket;
  end

  // resource counters
  logic [NUM_PROC-1:0][LIMIT_W-1:0] outstanding;
  logic [NUM_PROC-1:0][LIMIT_W-1:0] outstanding_less;
  logic [NUM_PROC-1:0]              credit_take;
  logic [NUM_PROC-1:0][AVAIL_W-1:0] avail;
  logic [NUM_PROC-1:0][AVAIL_W-1:0] avail_more;
  logic [NUM_EGR-1:0][ROOM_W-1:0]   room;
  logic [NUM_EGR-1:0][ROOM_W-1:0]   room_more;
  logic [FLIGHT_W-1:0]              in_flight;
  logic [NUM_SRC-1:0]               src_busy;
  logic [NUM_DST-1:0]               dst_busy;

  // resource state for the next even cycle
  logic [NUM_PROC-1:0]              credit_ok;
  logic [NUM_PROC-1:0]              avail_ret_ok;
  logic [NUM_PROC-1:0]              avail_arr_ok;
  logic [NUM_EGR-1:0]               room_ok;
  logic [NUM_PROC-1:0][2:0]         slot_next;

  always_comb begin
    for (int p = 0; p < NUM_PROC; p++) begin
      credit_take[p] = credit_in[p] & (outstanding[p] != '0);
      outstanding_less[p] = outstanding[p] - LIMIT_W'(credit_take[p]);
      avail_more[p] = avail[p] + AVAIL_W'(freed_in[p]);
      credit_ok[p] = outstanding_less[p] < credit_limit[p];
      avail_ret_ok[p] = avail_more[p] >= AVAIL_W'(1);
      avail_arr_ok[p] = avail_more[p] >= AVAIL_W'(RET_RESERVE + 1);
      slot_next[p] = cycle_next[4:2] + phase_offset[p];
    end
    for (int e = 0; e < NUM_EGR; e++) begin
      room_more[e] = room[e] + ROOM_W'(beat_in[e]);
      room_ok[e] = room_more[e] >= ROOM_W'(4);
    end
  end

  // windows
  logic [NUM_SRC-1:0][FILL_W-1:0]   fill;
  logic [ARR_SLOT_W-1:0]            entry_slot [NUM_SRC][LOOKAHEAD];
  logic [2:0]                       entry_phase [NUM_SRC][LOOKAHEAD];
  logic                             entry_done [NUM_SRC][LOOKAHEAD];
  logic [BUCKET_W-1:0]              entry_bucket [NUM_ARR][LOOKAHEAD];
  logic [1:0]                       entry_state [NUM_ARR][LOOKAHEAD];
  logic                             entry_busy [NUM_ARR][LOOKAHEAD];
  logic                             entry_seen [NUM_ARR][LOOKAHEAD];

  always_comb begin
    for (int s = 0; s < NUM_SRC; s++) begin
      head_take[s] = head_valid[s] & (fill[s] != FILL_W'(LOOKAHEAD));
    end
  end

  // window positions before grants: entries in place, the taken head behind them
  logic                             place_valid [NUM_SRC][LOOKAHEAD+1];
  logic                             place_entry [NUM_SRC][LOOKAHEAD+1];
  logic [ARR_SLOT_W-1:0]            place_slot [NUM_SRC][LOOKAHEAD+1];
  logic [2:0]                       place_phase [NUM_SRC][LOOKAHEAD+1];
  logic                             place_done [NUM_SRC][LOOKAHEAD+1];
  logic [BUCKET_W-1:0]              place_bucket [NUM_ARR][LOOKAHEAD+1];

  always_comb begin
    for (int s = 0; s < NUM_SRC; s++) begin
      for (int k = 0; k <= LOOKAHEAD; k++) begin
        place_entry[s][k] = (k < LOOKAHEAD) && (FILL_W'(k) < fill[s]);
        place_valid[s][k] = place_entry[s][k] | (head_take[s] & (fill[s] == FILL_W'(k)));
        if (place_entry[s][k]) begin
          place_slot[s][k] = entry_slot[s][k % LOOKAHEAD];
          place_phase[s][k] = entry_phase[s][k % LOOKAHEAD];
          place_done[s][k] = entry_done[s][k % LOOKAHEAD];
        end else begin
          place_slot[s][k] = head_slot[s];
          place_phase[s][k] = head_phase[s];
          place_done[s][k] = head_done[s];
        end
      end
    end
    for (int a = 0; a < NUM_ARR; a++) begin
      for (int k = 0; k <= LOOKAHEAD; k++) begin
        if (place_entry[a][k]) begin
          place_bucket[a][k] = entry_bucket[a][k % LOOKAHEAD];
        end else begin
          place_bucket[a][k] = head_bucket[a];
        end
      end
    end
  end

  // lookups, in odd cycles only, oldest unissued entry of a bank with room
  logic [LOOKAHEAD:0] lookup_pick [NUM_ARR];

  always_comb begin
    for (int a = 0; a < NUM_ARR; a++) begin
      logic [LOOKAHEAD:0] wanted;
      logic               seen;
      seen = 1'b0;
      for (int k = 0; k <= LOOKAHEAD; k++) begin
        if (place_entry[a][k]) begin
          wanted[k] = entry_state[a][k % LOOKAHEAD] == UNISSUED;
        end else begin
          wanted[k] = place_valid[a][k];
        end
        wanted[k] = wanted[k] & bank_room[place_bucket[a][k][1:0]] & lookup_en & parity;
        lookup_pick[a][k] = wanted[k] & !seen;
        seen = seen | wanted[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_lkp_valid <= '0;
    end else begin
      for (int a = 0; a < NUM_ARR; a++) begin
        op_lkp_valid[a] <= |lookup_pick[a];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < NUM_ARR; a++) begin
      op_lkp_bucket[a] <= '0;
      op_lkp_tag[a] <= '0;
      for (int k = 0; k <= LOOKAHEAD; k++) begin
        if (lookup_pick[a][k]) begin
          op_lkp_bucket[a] <= place_bucket[a][k];
          op_lkp_tag[a] <= {a[0], place_slot[a][k]};
        end
      end
    end
  end

  // lookup state before grants
  // An entry ignores the operations of the cycle after its lookup is issued, because the table orders them
  // ahead of the lookup.
  logic [1:0]                       place_state [NUM_ARR][LOOKAHEAD+1];
  logic                             place_busy [NUM_ARR][LOOKAHEAD+1];
  logic                             place_seen [NUM_ARR][LOOKAHEAD+1];

  always_comb begin
    for (int a = 0; a < NUM_ARR; a++) begin
      for (int k = 0; k <= LOOKAHEAD; k++) begin
        logic [1:0]          state;
        logic                busy;
        logic                seen;
        logic [BUCKET_W-1:0] bucket;
        logic [1:0]          bank;
        logic                dec_hit;
        logic                inc_hit;
        logic                answer;

        state = entry_state[a][k % LOOKAHEAD];
        busy = entry_busy[a][k % LOOKAHEAD];
        seen = entry_seen[a][k % LOOKAHEAD];
        bucket = place_bucket[a][k];
        bank = bucket[1:0];

        dec_hit = 1'b0;
        for (int e = 0; e < NUM_EGR; e++) begin
          dec_hit = dec_hit | (op_dec_valid[e] & (op_dec_bucket[e] == bucket));
        end
        inc_hit = 1'b0;
        for (int i = 0; i < NUM_ARR; i++) begin
          inc_hit = inc_hit | (op_inc_valid[i] & (op_inc_bucket[i] == bucket));
        end
        answer = ans_valid[bank] & (ans_tag[bank] == {a[0], place_slot[a][k]});

        place_state[a][k] = state;
        place_busy[a][k] = busy;
        place_seen[a][k] = seen;
        if (!place_entry[a][k]) begin
          place_state[a][k] = lookup_pick[a][k] ? ISSUED : UNISSUED;
          place_busy[a][k] = 1'b0;
          place_seen[a][k] = 1'b0;
        end else begin
          case (state)
            UNISSUED: begin
              if (lookup_pick[a][k]) begin
                place_state[a][k] = ISSUED;
              end
              place_seen[a][k] = 1'b0;
            end
            ISSUED: begin
              place_state[a][k] = PENDING;
              place_seen[a][k] = 1'b0;
            end
            PENDING: begin
              if (dec_hit | inc_hit) begin
                place_busy[a][k] = inc_hit;
                place_seen[a][k] = 1'b1;
              end
              if (answer) begin
                place_state[a][k] = KNOWN;
                if (!(dec_hit | inc_hit) && !seen) begin
                  place_busy[a][k] = ans_count[bank] != 4'd0;
                end
              end
            end
            default: begin
              if (dec_hit | inc_hit) begin
                place_busy[a][k] = inc_hit;
              end
            end
          endcase
        end
        if (table_cleared) begin
          place_state[a][k] = KNOWN;
          place_busy[a][k] = 1'b0;
          place_seen[a][k] = 1'b0;
        end
      end
    end
  end

  // requests for the next even cycle
  logic [NUM_DST-1:0] want [NUM_SRC][LOOKAHEAD];

  always_comb begin
    for (int s = 0; s < NUM_SRC; s++) begin
      for (int k = 0; k < LOOKAHEAD; k++) begin
        logic able;
        able = place_valid[s][k] & !src_busy[s] & grant_next;
        if (s < NUM_ARR) begin
          able = able & (place_state[s % NUM_ARR][k] == KNOWN) & !place_busy[s % NUM_ARR][k];
          for (int j = 0; j < k; j++) begin
            able = able & !(place_valid[s][j] & (place_bucket[s % NUM_ARR][j] == place_bucket[s % NUM_ARR][k]));
          end
          if (s == SRC_ARR0 + 1) begin
            for (int j = 0; j < LOOKAHEAD; j++) begin
              able = able & !(place_valid[SRC_ARR0][j] & (place_bucket[0][j] == place_bucket[1][k]));
            end
          end
        end
        for (int p = 0; p < NUM_PROC; p++) begin
          want[s][k][DST_DSP0+p] = able & !place_done[s][k] & (place_phase[s][k] == slot_next[p]) & credit_ok[p]
                                   & (s < NUM_ARR ? avail_arr_ok[p] : avail_ret_ok[p]) & !dst_busy[DST_DSP0+p];
        end
        for (int e = 0; e < NUM_EGR; e++) begin
          want[s][k][DST_EGR0+e] = able & place_done[s][k] & room_ok[e] & !dst_busy[DST_EGR0+e];
        end
      end
    end
  end

  logic [NUM_SRC-1:0][NUM_DST-1:0] request;
  logic [LOOKAHEAD-1:0]            request_entry [NUM_SRC][NUM_DST];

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
          request[s][d] <= any;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SRC; s++) begin
      for (int d = 0; d < NUM_DST; d++) begin
        logic seen;
        seen = 1'b0;
        for (int k = 0; k < LOOKAHEAD; k++) begin
          request_entry[s][d][k] <= want[s][k][d] & !seen;
          seen = seen | want[s][k][d];
        end
      end
    end
  end

  // match: each destination offers to one source, each source accepts one offer
  logic [NUM_SRC-1:0][NUM_DST-1:0] live;
  logic [NUM_DST-1:0][NUM_SRC-1:0] offer;
  logic [NUM_SRC-1:0][NUM_DST-1:0] accept;
  logic [NUM_DST-1:0][NUM_SRC-1:0] dst_region;
  logic [NUM_SRC-1:0][NUM_DST-1:0] src_region;
  logic [NUM_SRC-1:0]              src_won;
  logic [NUM_DST-1:0]              dst_won;

  always_comb begin
    for (int s = 0; s < NUM_SRC; s++) begin
      live[s] = request[s] & {NUM_DST{s >= NUM_ARR || arr_grant_en}};
    end
    for (int d = 0; d < NUM_DST; d++) begin
      logic [NUM_SRC-1:0] asking;
      for (int s = 0; s < NUM_SRC; s++) begin
        asking[s] = live[s][d];
      end
      offer[d] = |(asking & dst_region[d]) ? first_source(asking & dst_region[d]) : first_source(asking);
    end
    for (int s = 0; s < NUM_SRC; s++) begin
      logic [NUM_DST-1:0] offered;
      for (int d = 0; d < NUM_DST; d++) begin
        offered[d] = offer[d][s];
      end
      accept[s] = |(offered & src_region[s]) ? first_dest(offered & src_region[s]) : first_dest(offered);
      src_won[s] = |offered;
    end
    for (int d = 0; d < NUM_DST; d++) begin
      dst_won[d] = 1'b0;
      for (int s = 0; s < NUM_SRC; s++) begin
        dst_won[d] = dst_won[d] | accept[s][d];
      end
    end
  end

  // rotating priority moves past an accepted pair only
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int d = 0; d < NUM_DST; d++) begin
        dst_region[d] <= above_source(NUM_SRC'(1) << ((3 * d) % NUM_SRC)) | (NUM_SRC'(1) << ((3 * d) % NUM_SRC));
      end
      for (int s = 0; s < NUM_SRC; s++) begin
        src_region[s] <= '1;
      end
    end else begin
      for (int d = 0; d < NUM_DST; d++) begin
        if (dst_won[d]) begin
          dst_region[d] <= above_source(offer[d]);
        end
      end
      for (int s = 0; s < NUM_SRC; s++) begin
        if (src_won[s]) begin
          src_region[s] <= above_dest(accept[s]);
        end
      end
    end
  end

  // popped entries
  logic [LOOKAHEAD-1:0] pop [NUM_SRC];
  logic [LOOKAHEAD-1:0] shift [NUM_SRC];

  always_comb begin
    for (int s = 0; s < NUM_SRC; s++) begin
      logic seen;
      for (int k = 0; k < LOOKAHEAD; k++) begin
        pop[s][k] = 1'b0;
        for (int d = 0; d < NUM_DST; d++) begin
          pop[s][k] = pop[s][k] | (accept[s][d] & request_entry[s][d][k]);
        end
      end
      seen = 1'b0;
      for (int k = 0; k < LOOKAHEAD; k++) begin
        seen = seen | pop[s][k];
        shift[s][k] = seen;
      end
    end
  end

  // window update
  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
    end else begin
      for (int s = 0; s < NUM_SRC; s++) begin
        fill[s] <= fill[s] + FILL_W'(head_take[s]) - FILL_W'(src_won[s]);
      end
    end
  end

  for (genvar s = 0; s < NUM_SRC; s++) begin : g_window
    for (genvar k = 0; k < LOOKAHEAD; k++) begin : g_entry
      logic entry_load;
      logic entry_clk;

      assign entry_load = shift[s][k] | (head_take[s] & (fill[s] == FILL_W'(k)));

      rxb_clock_gate u_entry_gate (
        .clk    (clk),
        .en     (entry_load),
        .test_en(test_en),
        .gclk   (entry_clk)
      );

      logic [ARR_SLOT_W-1:0] slot;
      logic [2:0]            phase;
      logic                  done;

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
            state <= UNISSUED;
            busy <= 1'b0;
            seen <= 1'b0;
          end else if (shift[s][k]) begin
            state <= place_state[s][k+1];
            busy <= place_busy[s][k+1];
            seen <= place_seen[s][k+1];
          end else begin
            state <= place_state[s][k];
            busy <= place_busy[s][k];
            seen <= place_seen[s][k];
          end
        end

        assign entry_bucket[s][k] = bucket;
        assign entry_state[s][k] = state;
        assign entry_busy[s][k] = busy;
        assign entry_seen[s][k] = seen;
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

  always_ff @(posedge clk) begin
    gnt_dest <= accept;
    for (int s = 0; s < NUM_SRC; s++) begin
      logic [ARR_SLOT_W-1:0] slot;
      slot = '0;
      for (int k = 0; k < LOOKAHEAD; k++) begin
        slot = slot | ({ARR_SLOT_W{pop[s][k]}} & entry_slot[s][k]);
      end
      gnt_slot[s] <= slot;
    end
    for (int a = 0; a < NUM_ARR; a++) begin
      logic [BUCKET_W-1:0] bucket;
      bucket = '0;
      for (int k = 0; k < LOOKAHEAD; k++) begin
        bucket = bucket | ({BUCKET_W{pop[SRC_ARR0+a][k]}} & entry_bucket[a][k]);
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
      credit_proto_err <= 1'b0;
    end else begin
      for (int p = 0; p < NUM_PROC; p++) begin
        outstanding[p] <= outstanding_less[p] + LIMIT_W'(dst_won[DST_DSP0+p]);
        avail[p] <= avail_more[p] - AVAIL_W'(dst_won[DST_DSP0+p]);
      end
      for (int e = 0; e < NUM_EGR; e++) begin
        room[e] <= room_more[e] - (dst_won[DST_EGR0+e] ? ROOM_W'(4) : ROOM_W'(0));
      end
      in_flight <= in_flight + FLIGHT_W'(src_won[SRC_ARR0]) + FLIGHT_W'(src_won[SRC_ARR0+1])
                   - FLIGHT_W'(op_dec_valid[0]) - FLIGHT_W'(op_dec_valid[1]);
      credit_proto_err <= |(credit_in & ~credit_take);
    end
  end

  assign quiet = in_flight == '0;

endmodule

package rxb_tb_models;

  import rxb_tb_pkg::*;

  // parser side of one arrival port, never reset with the core
  class arrival_model;
    ctx_t        contexts[$];
    logic [63:0] controls[$];
    int          index;
    int          beat;
    int          idle_left;
    bit          prepared;
    bit          gapped;
    int          gap_percent;
    int          barrier;
    int          release_level;
    bit          waiting_release;
    rng_t        rng;

    beat_t       tdata;
    bit          tvalid;
    bit          tlast;

    function new(logic [63:0] seed);
      rng = new(seed);
      index = 0;
      beat = 0;
      idle_left = 0;
      prepared = 0;
      gapped = 0;
      gap_percent = 0;
      barrier = 0;
      release_level = -1;
      waiting_release = 0;
      tdata = '0;
      tvalid = 0;
      tlast = 0;
    endfunction

    function int beats_of(int k);
      return int'(controls[k][3:0]);
    endfunction

    function int barrier_of(int k);
      return int'(controls[k][23:16]);
    endfunction

    function beat_t beat_value(int k);
      if (k < 4) return contexts[index][k];
      return ~contexts[index][k - 4] ^ 128'(k);
    endfunction

    function bit idle();
      return index >= contexts.size() && !tvalid;
    endfunction

    // beats of the current context accepted so far
    function bit mid_context();
      return prepared && beat > 0;
    endfunction

    function void step(bit tready);
      logic [63:0] control;

      if (tvalid && tready) begin
        beat++;
        gapped = 0;
        tvalid = 0;
        tlast = 0;
        if (beat == beats_of(index)) begin
          index++;
          beat = 0;
          prepared = 0;
        end
      end
      if (tvalid) return;
      waiting_release = 0;
      if (index >= contexts.size()) return;

      control = controls[index];
      if (!prepared) begin
        if (barrier < barrier_of(index)) return;
        idle_left = int'(control[15:8]);
        prepared = 1;
      end
      if (idle_left > 0) begin
        idle_left--;
        return;
      end
      if (beat > 0 && beat < 4 && control[24 + beat - 1] && !gapped) begin
        gapped = 1;
        return;
      end
      if (beat > 0 && gap_percent > 0 && rng.percent(gap_percent)) return;
      if (control[CTL_HOLD_LAST] && beat == beats_of(index) - 1 && release_level < barrier_of(index)) begin
        waiting_release = 1;
        return;
      end
      tdata = beat_value(beat);
      tvalid = 1;
      tlast = beat == beats_of(index) - 1;
    endfunction
  endclass

  // one match-action processor, reset with the core
  class processor_model;
    int          service;
    int          latency_min;
    int          latency_max;
    int          credit_gap;
    bit          hold_take;
    bit          hold_credit;
    bit          hold_return;
    bit          inject_bad_last;
    bit          inject_spurious_credit;
    bit          inject_uncredited_return;
    int          long_gap;
    int          long_gap_beat;
    int          long_gaps_sent;
    rng_t        rng;

    ctx_t        input_storage[$];
    ctx_t        job_context[$];
    longint      job_ready[$];
    ctx_t        received;
    int          rx_beat;
    int          return_credits;
    int          owed_credits;
    longint      next_take;
    longint      next_credit;

    bit          tx_busy;
    ctx_t        tx_context;
    int          tx_beat;
    int          tx_gap;
    int          tx_gap_beat;
    bit          tx_bad_last;
    ctx_t        last_returned;
    int          returned;

    bit          credit;
    beat_t       rdata;
    bit          rvalid;
    bit          rlast;

    function new(logic [63:0] seed);
      rng = new(seed);
      service = 4;
      latency_min = 16;
      latency_max = 32;
      credit_gap = 0;
      hold_take = 0;
      hold_credit = 0;
      hold_return = 0;
      inject_bad_last = 0;
      inject_spurious_credit = 0;
      inject_uncredited_return = 0;
      long_gap = 0;
      long_gap_beat = 3;
      long_gaps_sent = 0;
      reset();
    endfunction

    function void reset();
      input_storage.delete();
      job_context.delete();
      job_ready.delete();
      received = '0;
      rx_beat = 0;
      return_credits = 0;
      owed_credits = 0;
      next_take = 0;
      next_credit = 0;
      tx_busy = 0;
      tx_context = '0;
      tx_beat = 0;
      tx_gap = 0;
      tx_gap_beat = 3;
      tx_bad_last = 0;
      last_returned = '0;
      returned = 0;
      credit = 0;
      rdata = '0;
      rvalid = 0;
      rlast = 0;
    endfunction

    function int held();
      return input_storage.size() + job_context.size() + (tx_busy ? 1 : 0);
    endfunction

    function void step(longint now, bit dsp_valid, beat_t dsp_data, bit ret_credit);
      ctx_t c;

      credit = 0;
      rvalid = 0;
      rlast = 0;
      if (ret_credit) return_credits++;

      // receive
      if (dsp_valid) begin
        received[rx_beat] = dsp_data;
        rx_beat++;
        if (rx_beat == 4) begin
          input_storage.push_back(received);
          rx_beat = 0;
        end
      end

      // take out of input storage
      if (!hold_take && input_storage.size() > 0 && now >= next_take) begin
        c = input_storage.pop_front();
        job_context.push_back(visit(c));
        job_ready.push_back(now + longint'(rng.range(latency_min, latency_max)));
        next_take = now + longint'(service);
        owed_credits++;
      end

      // credits
      if (!hold_credit && owed_credits > 0 && now >= next_credit) begin
        credit = 1;
        owed_credits--;
        next_credit = now + longint'(credit_gap) + 1;
      end else if (inject_spurious_credit) begin
        credit = 1;
        inject_spurious_credit = 0;
      end

      // start a return
      if (!tx_busy && !hold_return) begin
        if (inject_uncredited_return && return_credits == 0) begin
          tx_context = last_returned;
          tx_context[0][55:32] = 24'hFFFFFF;
          tx_context[0][3] = 1'b1;
          tx_busy = 1;
          tx_beat = 0;
          tx_gap = 0;
          tx_bad_last = 0;
          inject_uncredited_return = 0;
        end else if (return_credits > 0) begin
          int pick = -1;
          // a return with a gap goes first, so that others follow it back to back
          for (int j = 0; j < job_context.size(); j++) begin
            if (job_ready[j] <= now && (pick < 0 || (job_context[j][0][56] && job_context[j][0][71:64] == 8'd1))) pick = j;
          end
          if (pick >= 0) begin
            tx_context = job_context[pick];
            job_context.delete(pick);
            job_ready.delete(pick);
            return_credits--;
            tx_busy = 1;
            tx_beat = 0;
            tx_gap = (tx_context[0][56] && tx_context[0][71:64] == 8'd1) ? 1 : 0;
            tx_gap_beat = 3;
            if (long_gap > 0) begin
              tx_gap = long_gap;
              tx_gap_beat = long_gap_beat;
              long_gap = 0;
              long_gaps_sent++;
            end
            tx_bad_last = inject_bad_last;
            inject_bad_last = 0;
          end
        end
      end

      // drive a return beat
      if (tx_busy) begin
        if (tx_gap > 0 && tx_beat == tx_gap_beat) begin
          tx_gap--;
        end else begin
          rdata = tx_context[tx_beat];
          rvalid = 1;
          rlast = tx_beat == 3 && !tx_bad_last;
          tx_beat++;
          if (tx_beat == 4) begin
            tx_busy = 0;
            last_returned = tx_context;
            returned++;
          end
        end
      end
    endfunction
  endclass

  // egress side of the traffic manager, reset with the core
  class egress_model;
    int   ready_percent;
    bit   hold_last;
    rng_t rng;
    bit   tready;

    function new(logic [63:0] seed);
      rng = new(seed);
      ready_percent = 100;
      hold_last = 0;
      tready = 0;
    endfunction

    function void step(int next_beat);
      tready = rng.percent(ready_percent) && !(hold_last && next_beat == 3);
    endfunction
  endclass

endpackage

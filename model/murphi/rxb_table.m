const
  DEPTH: 6;
  LOOKUP_ROOM: 6;
  BUSY_CYCLES: 4;
  WINDOW: 2;
  FORWARD: true;
  MASKED_WRITE: true;
  WATCH: true;

type
  port_t: 0..1;
  egress_t: 0..1;
  bucket_t: 0..1;
  count_t: 0..1;
  choice_t: 0..2;
  timer_t: 0..BUSY_CYCLES-1;
  kind_t: enum {DECREMENT, INCREMENT, LOOKUP};
  status_t: enum {UNISSUED, PENDING, KNOWN};

  operation_t: record
    kind: kind_t;
    bucket: bucket_t;
    port: port_t;
  end;

  -- value is the update total while pending and the count once known
  entry_t: record
    bucket: bucket_t;
    status: status_t;
    value: -2..2;
  end;

  window_t: record
    size: 0..WINDOW;
    entry: array[0..WINDOW-1] of entry_t;
  end;

var
  queue_size: 0..DEPTH;
  queue: array[0..DEPTH-1] of operation_t;

  -- operation whose read was issued last cycle, with the word it read
  read_valid: boolean;
  read_op: operation_t;
  read_word: array[bucket_t] of count_t;

  -- count written at the end of last cycle
  forward_valid: boolean;
  forward_bucket: bucket_t;
  forward_count: count_t;

  word: array[bucket_t] of count_t;
  ordering_errors: 0..1;

  true_count: array[bucket_t] of count_t;
  window: array[port_t] of window_t;
  arrival_timer: array[port_t] of timer_t;
  egress_timer: array[egress_t] of timer_t;

function oldest_of_bucket(p: port_t; k: 0..WINDOW-1): boolean;
begin
  for j: 0..WINDOW-1 do
    if j < k & window[p].entry[j].bucket = window[p].entry[k].bucket then return false; end;
  end;
  return true;
end;

function ready(p: port_t; k: 0..WINDOW-1): boolean;
begin
  return k < window[p].size
    & window[p].entry[k].status = KNOWN
    & window[p].entry[k].value = 0
    & oldest_of_bucket(p, k);
end;

-- port 0 first, from the window contents
function eligible(p: port_t; k: 0..WINDOW-1): boolean;
begin
  if !ready(p, k) then return false; end;
  if p = 1 then
    for j: 0..WINDOW-1 do
      if ready(0, j) & window[0].entry[j].bucket = window[1].entry[k].bucket then return false; end;
    end;
  end;
  return true;
end;

procedure apply_update(b: bucket_t; delta: -1..1);
begin
  for p: port_t do
    for k: 0..WINDOW-1 do
      if k < window[p].size & window[p].entry[k].bucket = b & window[p].entry[k].status != UNISSUED then
        window[p].entry[k].value := window[p].entry[k].value + delta;
      end;
    end;
  end;
end;

procedure enqueue(kind: kind_t; b: bucket_t; p: port_t);
begin
  if queue_size = DEPTH then error "operation queue overflow"; end;
  queue[queue_size].kind := kind;
  queue[queue_size].bucket := b;
  if kind = LOOKUP then queue[queue_size].port := p; else undefine queue[queue_size].port; end;
  queue_size := queue_size + 1;
end;

procedure pop_window(p: port_t; k: 0..WINDOW-1);
begin
  for j: 0..WINDOW-2 do
    if j >= k & j + 1 < window[p].size then
      window[p].entry[j] := window[p].entry[j + 1];
    end;
  end;
  window[p].size := window[p].size - 1;
  undefine window[p].entry[window[p].size];
end;

startstate
begin
  queue_size := 0;
  undefine queue;
  read_valid := false;
  undefine read_op;
  undefine read_word;
  forward_valid := false;
  undefine forward_bucket;
  undefine forward_count;
  for b: bucket_t do
    word[b] := 0;
    true_count[b] := 0;
  end;
  ordering_errors := 0;
  for p: port_t do
    window[p].size := 0;
    undefine window[p].entry;
    arrival_timer[p] := 0;
  end;
  for g: egress_t do
    egress_timer[g] := 0;
  end;
end;

-- one core cycle: grant (0 none, else entry g-1), new window entry (0 none,
-- else bucket n-1) and egress decrement (0 none, else bucket d-1) per port
ruleset g0: choice_t; g1: choice_t; n0: choice_t; n1: choice_t; d0: choice_t; d1: choice_t do
  rule "cycle"
    (g0 = 0 | (arrival_timer[0] = 0 & eligible(0, g0 - 1)))
    & (g1 = 0 | (arrival_timer[1] = 0 & eligible(1, g1 - 1)))
    & (n0 = 0 | window[0].size - (g0 != 0 ? 1 : 0) < WINDOW)
    & (n1 = 0 | window[1].size - (g1 != 0 ? 1 : 0) < WINDOW)
    & (d0 = 0 | (egress_timer[0] = 0 & true_count[d0 - 1] = 1))
    & (d1 = 0 | (egress_timer[1] = 0 & true_count[d1 - 1] = 1))
    & (d0 = 0 | d0 != d1)
  ==>
  var base: count_t;
      next: count_t;
      answered: boolean;
      issued_word: array[bucket_t] of count_t;
      room: boolean;
      issued: boolean;
      granted: array[port_t] of bucket_t;
      b: bucket_t;
  begin
    -- read issued this cycle sees the word before this cycle's write
    issued_word := word;

    -- complete the operation read last cycle
    if read_valid then
      if FORWARD & forward_valid & forward_bucket = read_op.bucket then
        base := forward_count;
      else
        base := read_word[read_op.bucket];
      end;
      if read_op.kind = LOOKUP then
        answered := false;
        for k: 0..WINDOW-1 do
          if !answered & k < window[read_op.port].size & window[read_op.port].entry[k].status = PENDING then
            window[read_op.port].entry[k].status := KNOWN;
            window[read_op.port].entry[k].value := window[read_op.port].entry[k].value + base;
            answered := true;
          end;
        end;
        if !answered then error "lookup answer without a pending entry"; end;
        forward_valid := false;
        undefine forward_bucket;
        undefine forward_count;
      else
        if read_op.kind = INCREMENT then
          if base != 0 then ordering_errors := 1; end;
          next := 1;
        else
          if base = 0 then ordering_errors := 1; end;
          next := 0;
        end;
        if !MASKED_WRITE then
          word := read_word;
        end;
        word[read_op.bucket] := next;
        forward_valid := true;
        forward_bucket := read_op.bucket;
        forward_count := next;
      end;
    else
      forward_valid := false;
      undefine forward_bucket;
      undefine forward_count;
    end;

    -- issue the head of the queue
    if queue_size > 0 then
      read_valid := true;
      read_op := queue[0];
      read_word := issued_word;
      if MASKED_WRITE then
        for c: bucket_t do
          if c != read_op.bucket then undefine read_word[c]; end;
        end;
      end;
      for j: 0..DEPTH-2 do
        if j + 1 < queue_size then queue[j] := queue[j + 1]; end;
      end;
      queue_size := queue_size - 1;
      undefine queue[queue_size];
    else
      read_valid := false;
      undefine read_op;
      undefine read_word;
    end;
    room := DEPTH - queue_size >= LOOKUP_ROOM;

    -- granted entries leave their windows
    if g0 != 0 then granted[0] := window[0].entry[g0 - 1].bucket; pop_window(0, g0 - 1); end;
    if g1 != 0 then granted[1] := window[1].entry[g1 - 1].bucket; pop_window(1, g1 - 1); end;

    -- decrements, then increments, each followed by the watching entries
    for g: egress_t do
      if (g = 0 ? d0 : d1) != 0 then
        b := (g = 0 ? d0 : d1) - 1;
        enqueue(DECREMENT, b, 0);
        true_count[b] := 0;
        if WATCH then apply_update(b, -1); end;
        egress_timer[g] := BUSY_CYCLES - 1;
      elsif egress_timer[g] != 0 then
        egress_timer[g] := egress_timer[g] - 1;
      end;
    end;
    for p: port_t do
      if (p = 0 ? g0 : g1) != 0 then
        b := granted[p];
        enqueue(INCREMENT, b, 0);
        if true_count[b] != 0 then error "count above 1"; end;
        true_count[b] := 1;
        if WATCH then apply_update(b, 1); end;
        arrival_timer[p] := BUSY_CYCLES - 1;
      elsif arrival_timer[p] != 0 then
        arrival_timer[p] := arrival_timer[p] - 1;
      end;
    end;

    -- new entries, then at most one lookup per port
    for p: port_t do
      if (p = 0 ? n0 : n1) != 0 then
        window[p].entry[window[p].size].bucket := (p = 0 ? n0 : n1) - 1;
        window[p].entry[window[p].size].status := UNISSUED;
        undefine window[p].entry[window[p].size].value;
        window[p].size := window[p].size + 1;
      end;
    end;
    if room then
      for p: port_t do
        issued := false;
        for k: 0..WINDOW-1 do
          if !issued & k < window[p].size & window[p].entry[k].status = UNISSUED then
            window[p].entry[k].status := PENDING;
            window[p].entry[k].value := 0;
            enqueue(LOOKUP, window[p].entry[k].bucket, p);
            issued := true;
          end;
        end;
      end;
    end;
  end;
end;

invariant "no ordering error"
  ordering_errors = 0;

invariant "known busy bit equals the count"
  forall p: port_t do
    forall k: 0..WINDOW-1 do
      (k < window[p].size & window[p].entry[k].status = KNOWN)
      -> (window[p].entry[k].value >= 0 & window[p].entry[k].value <= 1
          & (window[p].entry[k].value != 0) = (true_count[window[p].entry[k].bucket] != 0))
    end
  end;

invariant "idle table holds the true counts"
  (queue_size = 0 & !read_valid) -> forall b: bucket_t do word[b] = true_count[b] end;

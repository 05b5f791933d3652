const
  RESERVE: 1;
  BUCKETS: 2;
  PORTS: 2;
  LANE_SLOTS: 2;
  WINDOW: 2;
  CREDIT_MAX: 2;
  LIMIT0: 1;
  LIMIT1: 2;
  EGRESS_PORTS: 2;
  PHASES: 2;
  WINDOW_ORDER: true;
  PASSED_TURN: true;

type
  port_t: 0..PORTS-1;
  proc_t: 0..1;
  egress_t: 0..EGRESS_PORTS-1;
  bucket_t: scalarset(BUCKETS);
  phase_t: 0..PHASES-1;
  epoch_t: 0..PHASES-1;
  older_t: 0..3;
  waited_t: 0..2;

  -- flow is (port, bucket), older counts earlier contexts of the flow still alive,
  -- waited counts port 0 grants of the bucket while at the head of it on port 1
  context_t: record
    port: port_t;
    bucket: bucket_t;
    phase: phase_t;
    done: boolean;
    older: older_t;
    waited: waited_t;
  end;

  window_t: record
    size: 0..WINDOW;
    entry: array[0..WINDOW-1] of context_t;
  end;

  processor_t: record
    held: 0..CREDIT_MAX;
    entry: array[0..CREDIT_MAX-1] of context_t;
    ret_credit: 0..LANE_SLOTS;
    dsp_pending: 0..CREDIT_MAX;
  end;

  lane_t: record
    size: 0..LANE_SLOTS;
    entry: array[0..LANE_SLOTS-1] of context_t;
    reserved: 0..LANE_SLOTS;
  end;

var
  enabled: boolean;
  arrival: array[port_t] of window_t;
  count: array[bucket_t] of 0..1;
  -- port 1 entries of a bucket are passed over and served together and only the
  -- oldest can be granted, so one flag per bucket stands for their flags
  passed: array[bucket_t] of boolean;
  outstanding: array[proc_t] of 0..CREDIT_MAX;
  processor: array[proc_t] of processor_t;
  lane: array[proc_t] of lane_t;
  egress_busy: array[egress_t] of boolean;
  egress: array[egress_t] of context_t;

function slot(p: proc_t; e: epoch_t): phase_t;
begin
  return (e + p) % PHASES;
end;

function limit(p: proc_t): 1..CREDIT_MAX;
begin
  if p = 0 then return LIMIT0; else return LIMIT1; end;
end;

function free_slots(p: proc_t): 0..LANE_SLOTS;
begin
  return LANE_SLOTS - lane[p].size - lane[p].reserved;
end;

function same_flow(c: context_t; port: port_t; b: bucket_t): boolean;
begin
  return c.port = port & c.bucket = b;
end;

function alive(port: port_t; b: bucket_t): 0..16;
var n: 0..16;
begin
  n := 0;
  for q: port_t do
    for i: 0..WINDOW-1 do
      if i < arrival[q].size & same_flow(arrival[q].entry[i], port, b) then n := n + 1; end;
    end;
  end;
  for p: proc_t do
    for i: 0..CREDIT_MAX-1 do
      if i < processor[p].held & same_flow(processor[p].entry[i], port, b) then n := n + 1; end;
    end;
    for i: 0..LANE_SLOTS-1 do
      if i < lane[p].size & same_flow(lane[p].entry[i], port, b) then n := n + 1; end;
    end;
  end;
  for g: egress_t do
    if egress_busy[g] & same_flow(egress[g], port, b) then n := n + 1; end;
  end;
  return n;
end;

function in_flight(b: bucket_t): 0..16;
var n: 0..16;
begin
  n := 0;
  for p: proc_t do
    for i: 0..CREDIT_MAX-1 do
      if i < processor[p].held & processor[p].entry[i].bucket = b then n := n + 1; end;
    end;
    for i: 0..LANE_SLOTS-1 do
      if i < lane[p].size & lane[p].entry[i].bucket = b then n := n + 1; end;
    end;
  end;
  for g: egress_t do
    if egress_busy[g] & egress[g].bucket = b then n := n + 1; end;
  end;
  return n;
end;

function first_of_bucket(port: port_t; i: 0..WINDOW-1): boolean;
begin
  for j: 0..WINDOW-1 do
    if j < i & arrival[port].entry[j].bucket = arrival[port].entry[i].bucket then return false; end;
  end;
  return true;
end;

-- count zero, oldest of its bucket in the window, then port 0 first unless
-- a port 1 entry of the bucket has been passed over
function eligible(port: port_t; i: 0..WINDOW-1): boolean;
var b: bucket_t;
begin
  if i >= arrival[port].size then return false; end;
  b := arrival[port].entry[i].bucket;
  if count[b] != 0 then return false; end;
  if WINDOW_ORDER & !first_of_bucket(port, i) then return false; end;
  if port = 0 & PASSED_TURN then
    return !passed[b];
  end;
  if port = 1 & !(PASSED_TURN & passed[b]) then
    for j: 0..WINDOW-1 do
      if j < arrival[0].size & arrival[0].entry[j].bucket = b then return false; end;
    end;
  end;
  return true;
end;

function drained(): boolean;
begin
  for q: port_t do
    if arrival[q].size != 0 then return false; end;
  end;
  for p: proc_t do
    if processor[p].held != 0 | processor[p].dsp_pending != 0 | lane[p].size != 0 | lane[p].reserved != 0 then
      return false;
    end;
  end;
  for g: egress_t do
    if egress_busy[g] then return false; end;
  end;
  return true;
end;

procedure pop_arrival(port: port_t; i: 0..WINDOW-1);
begin
  for j: 0..WINDOW-2 do
    if j >= i & j + 1 < arrival[port].size then
      arrival[port].entry[j] := arrival[port].entry[j + 1];
    end;
  end;
  arrival[port].size := arrival[port].size - 1;
  undefine arrival[port].entry[arrival[port].size];
end;

procedure pop_lane(p: proc_t; i: 0..LANE_SLOTS-1);
begin
  for j: 0..LANE_SLOTS-2 do
    if j >= i & j + 1 < lane[p].size then
      lane[p].entry[j] := lane[p].entry[j + 1];
    end;
  end;
  lane[p].size := lane[p].size - 1;
  undefine lane[p].entry[lane[p].size];
end;

procedure pop_processor(p: proc_t; i: 0..CREDIT_MAX-1);
begin
  for j: 0..CREDIT_MAX-2 do
    if j >= i & j + 1 < processor[p].held then
      processor[p].entry[j] := processor[p].entry[j + 1];
    end;
  end;
  processor[p].held := processor[p].held - 1;
  undefine processor[p].entry[processor[p].held];
end;

-- reserve a return slot and send its credit with the context
procedure dispatch(p: proc_t; c: context_t);
var h: 0..CREDIT_MAX;
begin
  if outstanding[p] >= limit(p) then error "dispatch beyond the credit limit"; end;
  if free_slots(p) = 0 then error "dispatch without a free return slot"; end;
  outstanding[p] := outstanding[p] + 1;
  lane[p].reserved := lane[p].reserved + 1;
  processor[p].ret_credit := processor[p].ret_credit + 1;
  h := processor[p].held;
  processor[p].entry[h] := c;
  undefine processor[p].entry[h].phase;
  undefine processor[p].entry[h].done;
  undefine processor[p].entry[h].waited;
  processor[p].held := h + 1;
end;

procedure take_count(port: port_t; b: bucket_t);
begin
  if count[b] != 0 then error "increment of a nonzero count"; end;
  count[b] := 1;

  -- port 1 entries of the bucket passed over or served
  for q: port_t do
    for j: 0..WINDOW-1 do
      if q = 1 & j < arrival[q].size & arrival[q].entry[j].bucket = b then
        if port = 0 & first_of_bucket(q, j) & arrival[q].entry[j].waited < 2 then
          arrival[q].entry[j].waited := arrival[q].entry[j].waited + 1;
        end;
        if PASSED_TURN & port = 0 then passed[b] := true; end;
      end;
    end;
  end;
  if PASSED_TURN & port = 1 then passed[b] := false; end;
end;

procedure to_egress(g: egress_t; c: context_t);
begin
  egress_busy[g] := true;
  egress[g] := c;
  undefine egress[g].phase;
  undefine egress[g].waited;
end;

procedure retire_older(port: port_t; b: bucket_t);
begin
  for q: port_t do
    for i: 0..WINDOW-1 do
      if i < arrival[q].size & same_flow(arrival[q].entry[i], port, b) then
        arrival[q].entry[i].older := arrival[q].entry[i].older - 1;
      end;
    end;
  end;
  for p: proc_t do
    for i: 0..CREDIT_MAX-1 do
      if i < processor[p].held & same_flow(processor[p].entry[i], port, b) then
        processor[p].entry[i].older := processor[p].entry[i].older - 1;
      end;
    end;
    for i: 0..LANE_SLOTS-1 do
      if i < lane[p].size & same_flow(lane[p].entry[i], port, b) then
        lane[p].entry[i].older := lane[p].entry[i].older - 1;
      end;
    end;
  end;
  for g: egress_t do
    if egress_busy[g] & same_flow(egress[g], port, b) then
      egress[g].older := egress[g].older - 1;
    end;
  end;
end;

startstate
begin
  enabled := true;
  for q: port_t do
    arrival[q].size := 0;
    undefine arrival[q].entry;
  end;
  for b: bucket_t do
    count[b] := 0;
    if PASSED_TURN then passed[b] := false; else undefine passed[b]; end;
  end;
  for p: proc_t do
    outstanding[p] := 0;
    processor[p].held := 0;
    undefine processor[p].entry;
    processor[p].ret_credit := 0;
    processor[p].dsp_pending := 0;
    lane[p].size := 0;
    undefine lane[p].entry;
    lane[p].reserved := 0;
  end;
  for g: egress_t do
    egress_busy[g] := false;
    undefine egress[g];
  end;
end;

-- arrival ports
ruleset port: port_t; b: bucket_t; ph: phase_t; d: boolean do
  rule "arrive"
    enabled & arrival[port].size < WINDOW & (!d | ph = 0)
  ==>
  var n: 0..16;
      c: context_t;
  begin
    n := alive(port, b);
    if n > 3 then error "more contexts of one flow alive than the model holds"; end;
    c.port := port;
    c.bucket := b;
    c.done := d;
    if d then undefine c.phase; else c.phase := ph; end;
    c.older := n;
    if port = 1 then c.waited := 0; else undefine c.waited; end;
    arrival[port].entry[arrival[port].size] := c;
    arrival[port].size := arrival[port].size + 1;
  end;
end;

-- first transfer of an arrival context
ruleset port: port_t; i: 0..WINDOW-1; p: proc_t; e: epoch_t do
  rule "dispatch arrival"
    eligible(port, i) & !arrival[port].entry[i].done
    & slot(p, e) = arrival[port].entry[i].phase
    & outstanding[p] < limit(p)
    & free_slots(p) >= RESERVE + 1
  ==>
  var c: context_t;
  begin
    c := arrival[port].entry[i];
    pop_arrival(port, i);
    take_count(port, c.bucket);
    dispatch(p, c);
  end;
end;

ruleset port: port_t; i: 0..WINDOW-1; g: egress_t do
  rule "egress arrival"
    eligible(port, i) & arrival[port].entry[i].done & !egress_busy[g]
  ==>
  var c: context_t;
  begin
    c := arrival[port].entry[i];
    pop_arrival(port, i);
    take_count(port, c.bucket);
    to_egress(g, c);
  end;
end;

-- processors
ruleset p: proc_t; k: 0..CREDIT_MAX-1; ph: phase_t; d: boolean do
  rule "return"
    k < processor[p].held & (!d | ph = 0)
  ==>
  var c: context_t;
  begin
    if processor[p].ret_credit = 0 then error "return without a return credit"; end;
    if lane[p].reserved = 0 then error "return into a lane without a reserved slot"; end;
    c := processor[p].entry[k];
    pop_processor(p, k);
    processor[p].ret_credit := processor[p].ret_credit - 1;
    processor[p].dsp_pending := processor[p].dsp_pending + 1;
    c.done := d;
    if d then undefine c.phase; else c.phase := ph; end;
    lane[p].reserved := lane[p].reserved - 1;
    lane[p].entry[lane[p].size] := c;
    lane[p].size := lane[p].size + 1;
  end;
end;

ruleset p: proc_t do
  rule "dispatch credit"
    processor[p].dsp_pending > 0
  ==>
  begin
    processor[p].dsp_pending := processor[p].dsp_pending - 1;
    outstanding[p] := outstanding[p] - 1;
  end;
end;

-- return lanes
-- the source slot is still counted as used when the reservation is taken
ruleset q: proc_t; i: 0..LANE_SLOTS-1; p: proc_t; e: epoch_t do
  rule "recirculate"
    i < lane[q].size & !lane[q].entry[i].done
    & slot(p, e) = lane[q].entry[i].phase
    & outstanding[p] < limit(p)
    & free_slots(p) >= 1
  ==>
  var c: context_t;
  begin
    c := lane[q].entry[i];
    pop_lane(q, i);
    dispatch(p, c);
  end;
end;

ruleset q: proc_t; i: 0..LANE_SLOTS-1; g: egress_t do
  rule "egress return"
    i < lane[q].size & lane[q].entry[i].done & !egress_busy[g]
  ==>
  var c: context_t;
  begin
    c := lane[q].entry[i];
    pop_lane(q, i);
    to_egress(g, c);
  end;
end;

-- egress ports, last beat accepted
ruleset g: egress_t do
  rule "egress last beat"
    egress_busy[g]
  ==>
  var c: context_t;
  begin
    c := egress[g];
    if c.older != 0 then error "context left egress ahead of an older context of its flow"; end;
    if count[c.bucket] = 0 then error "decrement of a zero count"; end;
    count[c.bucket] := 0;
    egress_busy[g] := false;
    undefine egress[g];
    retire_older(c.port, c.bucket);
  end;
end;

-- enable and drain
rule "disable"
  enabled
==>
begin
  enabled := false;
end;

rule "enable"
  !enabled & drained()
==>
begin
  enabled := true;
end;

invariant "bucket count equals contexts in flight"
  forall b: bucket_t do count[b] = in_flight(b) end;

invariant "outstanding within the credit limit"
  forall p: proc_t do outstanding[p] <= limit(p) end;

invariant "outstanding equals held plus credits in flight"
  forall p: proc_t do outstanding[p] = processor[p].held + processor[p].dsp_pending end;

invariant "every held context has a return credit and a reserved slot"
  forall p: proc_t do
    processor[p].ret_credit = processor[p].held & lane[p].reserved = processor[p].held
  end;

invariant "port 1 entry passed over at most once at the head of its bucket"
  forall q: port_t do
    forall i: 0..WINDOW-1 do
      (q = 1 & i < arrival[q].size) -> arrival[q].entry[i].waited <= 1
    end
  end;

Model checking of the flow-order and credit protocol
====================================================

The flow-order and credit protocol of the RXB fabric is checked by two Murphi
models before the allocator and the flow-order table are relied on. The
message model covers whole contexts as they move between the arrival windows,
the processors, the return lanes and the egress ports. The table model covers
one bank of the flow-order table cycle by cycle. Both are checked
exhaustively by rumur (Debian package ``rumur``), which generates a C
verifier for each model. ``make model`` runs ``model/murphi/run.sh``, which
builds every configuration under ``build/model/``, runs each verifier with
four threads and a limit of 300 s, and fails on a violated property, a
deadlock, a build failure or a time-out.

Idle fields are undefined in both models (empty window, lane, processor and
queue entries, the phase of a done or held context, the pipeline registers
when they hold nothing), so that two states differ only where the design
differs.

Message model
-------------

``model/murphi/rxb_messages.m`` holds the arrival windows, the bucket counts,
the processors with their credit counters, the return lanes with their
reserved-slot counts and the egress ports. A context carries its arrival
port, its bucket, a one-bit phase, the done flag and the number of older
contexts of its flow that have not yet left egress. A flow is a pair of
arrival port and bucket, so every flow stays on one port and the two flows of
one bucket arrive on different ports.

Each rule is one message step:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Rule
     - Effect
   * - arrive
     - A context of any bucket, phase and done flag enters the arrival
       window of its port while the fabric is enabled and the window has
       room.
   * - dispatch arrival
     - An eligible arrival entry that is not done goes to processor ``p``.
       The entry is eligible when its count is 0, no older entry of its
       window has its bucket and the other port does not hold the bucket
       (see the arbitration below). The dispatch needs ``slot[p]``
       equal to the phase, ``outstanding[p]`` below the credit limit and at
       least ``RESERVE`` + 1 free unreserved slots in return lane ``p``. It
       sets the count, reserves one slot and sends one ``ret_credit``.
   * - egress arrival
     - An eligible arrival entry that is done goes to a free egress port and
       sets the count.
   * - return
     - A processor returns any context that it holds, with a new phase and
       done flag, into its reserved slot, and a ``dsp_credit`` pulse is
       started.
   * - dispatch credit
     - The pulse arrives and ``outstanding[p]`` falls by one.
   * - recirculate
     - A returned context that is not done goes to processor ``p`` under the
       same conditions as an arrival, except that one free unreserved slot
       is enough. Its own slot is still counted as used when the reservation
       is taken.
   * - egress return
     - A returned context that is done goes to a free egress port.
   * - egress last beat
     - The context leaves, its order is checked and its count is cleared.
   * - disable, enable
     - Disable stops arrivals only. Enable is allowed once the fabric is
       drained, which includes every ``dsp_credit`` returned.

The schedule slot is ``slot[p] = (epoch + p) mod 2``. The epoch is not a
state variable. Each dispatch rule is instanced for both epochs and fires
only in the one whose slot equals the phase, which is the same as advancing
the epoch at random between steps. An epoch rule of its own would always be
enabled and would hide every deadlock from the checker. Because the epoch is
free, the phase orders the steps but never bars a context from a processor
for good, as in the design, where the slot of every processor passes through
every phase.

The order check does not use absolute sequence numbers. At arrival a context
records how many contexts of its flow are alive, and each departure from
egress lowers that number in the younger ones. A context that reaches egress
with a nonzero number has overtaken an older one of its own flow.

The two arrival ports contend for a bucket when both windows hold an entry
of it. Port 0 goes first unless the bucket is marked as passed over, so a
port 1 entry is normally held while port 0's window has an entry of its
bucket. A grant of the bucket to port 0 while port 1's window holds an entry
of it sets the mark, and a grant of the bucket to port 1 clears it. While
the mark is set, port 1's oldest entry of the bucket is no longer held by
port 0, and every port 0 entry of the bucket is held instead. Once the mark
is cleared, port 0 goes first again. ``PASSED_TURN`` = false gives the fixed
port 0 priority of the counterexample below.

The design keeps the mark in each port 1 window entry and in the staging
register, and sets or clears the marks of one bucket together. The model
keeps one mark per bucket. A new entry arrives with its mark clear and
entries of a bucket are granted oldest first, so a younger entry is marked
only if the oldest entry of its bucket is, and only the oldest entry's mark
takes part in a grant. The mark per bucket equals that entry's mark, which
gives the same grants with fewer states.

Each port 1 entry counts the port 0 grants of its bucket made while it is
the oldest port 1 entry of that bucket (``waited``). The first such grant
marks the bucket, and port 0 is then held until port 1 takes the bucket,
which only this entry can do. The bound is therefore one grant. A port 0
context already granted when the entry arrives is not counted, so a port 1
context waits for that context and at most one more of port 0. Over its
whole stay in the window, an entry with ``k`` older port 1 entries of its
bucket ahead of it waits for at most ``k`` + 1 port 0 grants, one in the
turn of each older entry and one in its own.

The model is run in two configurations:

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 14 44

   * - Configuration
     - Arrival ports
     - Buckets
     - Egress ports
     - Common to both
   * - order
     - 2
     - 2
     - 2
     - two processors with credit limits 1 and 2, return lanes of two slots,
       arrival windows of two, lane windows of two, one bit of phase,
       ``RESERVE`` = 1
   * - reserve
     - 1
     - 4
     - 1
     -

The order configuration has the size that the specification gives for the
message model. It covers both ports, two flows per bucket and the
arbitration between the ports. At this size the counts alone allow at most
two contexts in flight, one per bucket, and the four return slots can never
all be taken, so the reserve cannot be tested there. The
reserve configuration has four buckets, enough to fill both lanes, and one
arrival port to keep the state space within the time limit.

The checks are:

* At egress no context leaves ahead of an older context of its own flow.
* Every bucket count equals the number of contexts of the bucket that are
  granted and have not left egress, and is 0 or 1.
* ``outstanding[p]`` never exceeds the credit limit and equals the contexts
  held by processor ``p`` plus the ``dsp_credit`` pulses on their way.
* A processor never returns without a return credit or into a lane without a
  reserved slot, and its return credits equal the contexts it holds.
* No dispatch is made beyond the limit or without a free slot.
* While a port 1 entry is the oldest port 1 entry of its bucket, port 0 is
  granted that bucket at most once.
* Deadlock is checked by rumur. In every reachable state some rule must lead
  to a different state.

The model leaves out beats, buffer slots beyond the windows, link busy time,
the crossbar and the flow hash. Credit limits are fixed (1 and 2), because a
change is accepted only while the fabric is drained, when every outstanding
count is 0, and reloading the limits on enable doubled the state space
beyond the time limit. Processors return their contexts in any order.
The staging register is not modelled apart from the window, and the mark is
set in the step of the grant, where the design sets it from the grant's
increment operation together with the busy bits of the window entries. The
wait bound counts grants, not cycles. The wait of port 0 behind a marked
bucket and the waits for a processor, a return slot or an egress port are
not bounded by any check.

Table model
-----------

``model/murphi/rxb_table.m`` holds one bank with one word of two counts, the
two buckets of the model, so that consecutive operations meet both on the
same count and on the other count of the same word. It holds the in-order
operation queue, the register of the operation whose read was issued in the
previous cycle with the word it read, the forwarding register of the count
written at the end of the previous cycle, the reference count of each bucket
after every operation enqueued so far, and one window of two arrival entries
for each of two arrival ports.

One rule is one core cycle. Its parameters choose, for each arrival port, a
grant (none or one of its two entries) and a new window entry (none or either
bucket), and for each egress port a decrement (none or either bucket). In
each cycle:

#. The operation read in the previous cycle completes. It takes the
   forwarded count if the previous operation wrote the same count, and
   otherwise the count it read. An increment or decrement writes its count
   only (masked write) and loads the forwarding register. A lookup writes
   nothing and delivers its answer to the oldest pending entry of its port.
#. The head of the queue is issued and reads the word as it was before this
   cycle's write.
#. Decrements (egress port 0, then 1) and increments (arrival port 0, then
   1) are enqueued. Every entry whose lookup was issued in an earlier cycle,
   answered or not, adds each of them to its value.
#. Granted entries leave their windows and new entries enter.
#. If at least ``LOOKUP_ROOM`` entries of the queue are free after the
   dequeue of step 2, the oldest entry of each port that has not issued its
   lookup issues it. Updates of this cycle are ahead of it in the queue and
   are therefore in its answer.

An entry is eligible for a grant when its answer has returned, its value is
0, no older entry of its window has its bucket and, for port 1, port 0 has no
eligible entry of the bucket. The environment grants only eligible entries
and decrements only buckets with a context in flight. Each arrival port and
each egress port is busy for four cycles after it acts, as every allocator
source and destination is, and a decrement may come as early as one cycle
after its increment.

The checks are:

* Every entry whose answer has returned has a value of 0 or 1, and its busy
  bit (value not 0) equals the reference count not 0, at every cycle.
* No ordering error (an increment of a nonzero count or a decrement of a zero
  count, as the bank computes it) occurs, and a reference count never
  exceeds 1.
* The queue never overflows.
* When the queue and the pipeline are empty, the word holds the reference
  counts.

The model enqueues each operation in the cycle of its event. The operation
registers between the allocator and the table, which delay every operation
by one cycle, and the spacing of grants that this delay relies on are not
modelled, nor are the clear sweep, the other banks and the other 14 counts of
a word.

Results
-------

Every configuration was run by ``make model`` on the project machine with
four threads. The times are the verifier's own.

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 16 16

   * - Configuration
     - Settings
     - States
     - Rules fired
     - Time
   * - messages (order)
     - ``RESERVE`` = 1, ``PASSED_TURN`` = true
     - 8,946,844
     - 45,948,757
     - 131 s
   * - messages (reserve)
     - ``RESERVE`` = 1
     - 415,404
     - 2,075,403
     - 6 s
   * - table
     - ``DEPTH`` = 6, ``LOOKUP_ROOM`` = 6
     - 1,362,466
     - 10,892,030
     - 92 s

No property is violated and no deadlock is found in these configurations.
The script also runs seven configurations with a known flaw and passes only if
each reports the expected violation. They are the counterexamples below other
than the two of the larger reserve and of two buckets, so every check that
the models make is seen to fail once. The whole script takes about 4.7
minutes.

Reserve at full size
--------------------

The reserve is ``RESERVE`` = 1 at every size. An arrival dispatch takes a slot
only while its lane keeps at least ``RESERVE`` free unreserved slots after
it. A recirculation takes one slot and gives back its own, and egress only
gives slots back. The total number of free unreserved slots over all lanes
therefore never falls below ``RESERVE``, so with ``RESERVE`` = 1 some lane
``p`` always has a free slot. A returned context that is not done can then go
to processor ``p`` once ``outstanding[p]`` is below the limit, which happens
because every context that ``p`` holds has a reserved slot to return into and
every returned one sends its ``dsp_credit``. Its phase meets ``slot[p]``
within eight epochs. A done context always reaches egress, because egress
ports drain on their own. The argument uses neither the number of lanes nor
their size, so it holds for eight processors with 32-slot lanes. A larger
reserve is not needed for deadlock freedom and only holds arrival
dispatches back. It must stay below the lane size, since an arrival needs
``RESERVE`` + 1 free slots.

Queue depth at full size
------------------------

At full size a bank receives at most two lookups and four updates (two
decrements, two increments) in one cycle, a whole cycle's worth of six, and
each of the four update sources acts at most once in four cycles. Lookups are
issued only when at least six entries are free after the cycle's dequeue.
The six cover the two lookups and one update from each source. A source that
has acted acts again only four cycles later, by which time the bank has
removed four operations, so the queue never needs more than the six entries
that were free. The queue depth is therefore 6, with lookups issued only
into a queue that is empty after the dequeue. A deeper queue with the same
rule of six free entries works alike and lets lookups in earlier.

At the model's size (two buckets, so at most two updates per cycle) a
cycle's worth is four, yet ``LOOKUP_ROOM`` = 4 fails at every depth tried,
because four sources busy for four cycles can still add two updates in each
of two consecutive cycles. ``LOOKUP_ROOM`` = 5 is the least that holds. The
room must therefore be counted as the lookups of a cycle plus the number of
update sources, not as the most operations that one cycle brings. The
checked configuration uses the full-size rule (``DEPTH`` = 6,
``LOOKUP_ROOM`` = 6).

.. list-table::
   :header-rows: 1
   :widths: 14 22 20 22 22

   * - ``DEPTH``
     - ``LOOKUP_ROOM``
     - Result
     - States
     - Time
   * - 4
     - 4
     - overflow
     - 17,397
     - 0 s
   * - 5, 6, 7
     - 4
     - overflow
     - up to 3,638,782
     - up to 130 s
   * - 5
     - 5
     - pass
     - 1,362,466
     - 86 s
   * - 6
     - 5
     - pass
     - 3,310,386
     - 208 s
   * - 6
     - 6
     - pass
     - 1,362,466
     - 90 s
   * - 8
     - 4
     - not finished
     -
     - over 280 s

Decisions
---------

The models fix these points, and the RTL must follow them:

* A recirculation's own slot in its source lane is counted as used when its
  reservation is taken, because the slot is freed only after its last word
  has been read.
* An arrival dispatch needs ``RESERVE`` + 1 free unreserved slots in the lane
  of its processor, a recirculation needs one, and ``RESERVE`` = 1.
* When both arrival windows hold an entry of a bucket, port 0 goes first
  unless the bucket is marked as passed over. A grant to port 0 marks the
  bucket while port 1's window or staging register holds an entry of it, and
  a grant to port 1 clears the mark. While the mark is set, port 0's entries
  of the bucket are held. A flow on port 0 can then pass a port 1 context of
  its bucket only once while that context is the oldest of the bucket on
  port 1, and never starve it. The priority is computed from the window
  contents and the marks, not from the grants of the cycle.
* A count is set at the first grant of an arrival context (dispatch, or
  egress when it is done at arrival) and cleared at its last beat on egress.
* ``outstanding[p]`` counts dispatches less ``dsp_credit`` pulses, and the
  fabric counts as drained only when every count is 0.
* Table operations of one cycle enter the queue as decrements (egress 0, 1),
  increments (arrival 0, 1), then lookups (arrival 0, 1). Forwarding is
  between consecutive operations on the same count, writes are masked to one
  count, and lookups neither write nor forward.
* An entry adds every update of its bucket enqueued after the cycle of its
  lookup, also while the lookup is pending, and keeps doing so after the
  answer.
* Lookup answers return in queue order, so that an answer belongs to the
  oldest pending entry of its port.
* The queue depth is 6 and lookups are issued only with six free entries.
  This relies on every arrival source and egress port being busy for four
  cycles after it acts. A change to that spacing requires the table model to
  be rerun.

Counterexamples
---------------

**Reserve of 0.** In the reserve configuration with ``RESERVE`` = 0 the
checker reports a deadlock after 18 steps. Arrivals of buckets 2, 3 and 1
are dispatched to processors 0 and 1, all are returned not done, and a
fourth arrival (bucket 0) takes the last slot of lane 0 and is returned not
done too. Both lanes then hold two contexts each that wait for a
recirculation, no lane has a free slot, both processors are idle with all
credits back, and the next arrival of bucket 2 waits for its count. No rule
can fire. This gave ``RESERVE`` = 1.

**Reserve of 2 at two-slot lanes.** With ``RESERVE`` = 2 an arrival needs
three free slots in a lane of two, so the first arrival that is not done is
never dispatched and the window fills behind it (a deadlock after 3 steps).
This gave the bound that the reserve stays below the lane size.

**Reserve untested at two buckets.** The order configuration passes with
``RESERVE`` = 0 (8,946,844 states, 127 s), because two counts allow only two
contexts in flight. This
gave the reserve configuration with four buckets.

**Queue of four.** With ``DEPTH`` = 4 and ``LOOKUP_ROOM`` = 4 (the most
operations of one cycle at the model's size), two increments and two
lookups fill the empty queue, and two decrements in the next cycle overflow
it. With ``DEPTH`` = 7 and ``LOOKUP_ROOM`` = 4 the queue still overflows, as
lookups are admitted with three operations waiting and increments and
decrements follow in two consecutive cycles. This gave the room rule of
lookups per cycle plus update sources, and the depth of 6.

**No watch.** Without the watch, an entry of port 1 whose answer (0) has
returned keeps its busy bit at 0 after an entry of the same bucket on port 0
is granted, and the busy bit disagrees with the count. This is the case of
back-to-back contexts of one flow in *Design review*, and it confirms the
watch rule.

**No forwarding.** Without forwarding, an increment and a decrement of one
count issued in consecutive cycles leave the decrement with the stale count
0, and an ordering error is counted. This confirms forwarding on the same
count.

**Whole-word write.** If the write puts back the whole word it read,
increments of the two counts of one word issued in consecutive cycles lose
the first increment, and the idle table holds 0 where the reference count is
1. This confirms the masked write.

**No window order.** If an arrival entry may pass an older entry of its own
bucket in the same window, a younger context that is done at arrival leaves
egress ahead of the older one of its flow, and the order check fails. This
confirms the check against older entries of the same window.

**Fixed port 0 priority.** With ``PASSED_TURN`` = false the bound on port 1's
wait fails after 6 steps. Port 0 receives two contexts of one bucket, the
first done at arrival, and port 1 receives one context of that bucket. The
first port 0 context goes to egress and leaves, and the second is dispatched
while the port 1 context is still held by port 0. Each further port 0
context of the bucket would pass it again. This confirms the passed-over
mark.

Directed cases for the testbench
--------------------------------

Each counterexample above is a case that the testbench must cover:

#. Fill every return lane with returned contexts that are not done while
   arrivals wait, and check that arrivals stop with one free slot in each
   lane and that the recirculations still move.
#. Drive an arrival whose processor's lane has exactly one free unreserved
   slot and a recirculation to the same processor, and check that only the
   recirculation takes the slot.
#. Keep more buckets in flight than there are free return slots, with slow
   processors, under a watchdog.
#. In two consecutive cycles send two increments, two lookups and two
   decrements to one bank, and check that the queue never holds more than
   six operations and that lookups wait for six free entries.
#. Grant a context on port 0 while an entry of the same bucket on port 1
   has its answer in flight or just returned, and check that the port 1
   entry stays busy until the port 0 context leaves egress.
#. Increment and decrement one count in consecutive cycles (a done-at-arrival
   context that leaves egress at once), and check that no ordering error is
   counted.
#. Increment two buckets that differ only in bits 12:9 in consecutive
   cycles, and check that both counts are 1.
#. Send two contexts of one flow back to back on one port, the younger done
   at arrival, and check that the younger leaves egress after the older.
#. Keep port 0 supplying contexts of one bucket while a single port 1
   context of that bucket waits, and check that at most one port 0 context
   of the bucket is granted while it waits, besides one already granted when
   it arrived.

Chain protocol models
=====================

The shard keeps the packets of a flow index in order by parking every packet
that finds the index mid-chain, and releasing them one at a time as write-backs
merge. We check that protocol with two small Murphi models before the shard RTL
is written. The message model follows one flow index through lookup, park,
dispatch, tail-call, write-back and release, with engine credits, and treats a
message that a state does not expect as an error. The pipeline model follows
the shard cycle by cycle from S0 to the write-back merge, with ``chain_table``,
the park list and the park write queue at their smallest sizes, the write
buffers at the RTL's sizes, and only the stalls and bypasses that the
specification states (Bianca-DISP specification, section Shard pipeline).

Both models check the same four properties:

============  ================================================================
Property      Meaning
============  ================================================================
Ownership     At most one packet of a flow index is in the engine pool, from
              its dispatch to the merge of its write-back.
Data          Every update reads the latest context, which holds every earlier
              update and merge of that flow index, and every merge lands on the
              copy of the last update.
Order         Packets of one flow index accepted on one lane are dispatched in
              the order accepted.
Deadlock      No reachable state is stuck, and from every reachable state all
              the work in flight can still finish.
============  ================================================================

The models are in ``model/murphi`` and ``make model`` runs them (see Running
below). Each run is one model with some switches set, and must end with its
expected result.

Message model
-------------

The model holds one flow index of one shard. Two flows (A and B) share that
index, so a packet of one can evict the other's context. Lane 0 offers two
packets and lane 1 one, each of either flow. Two engines hold one credit each,
and each packet may make one tail-call before its write-back. Words of other
flows share the dispatch lanes, the credits and the tail-call links with it.
Every action is one rule, and rules fire in any order, so every interleaving
of the messages is covered.

==========================  ===================================================
State                       Contents
==========================  ===================================================
``flow``, ``sent``          flow of each packet, packets accepted per lane
``lookups``                 lookups on their way to the shard, per lane
``bank``                    the context in its bank (valid, signature, packet
                            count, engine-owned token)
``mid_chain``, ``copy``     the chain entry and its copy of the context
``parked``                  parked packets, oldest first
``release``                 a released record on its way back into the shard
``collected``               the result waiting in the collector
``other_results``           results of other flows waiting in the collector
``head``                    the word at the head of each dispatch lane, with
                            the engine mask of its program entry
``tailcall_reg``            the tail-call register of each lane
``engine``, ``credits``     the word on each engine, and its credits
``queued_tailcall``,        tail-calls queued in the engine pool
``queued_other``
``writeback``               the write-back on its way to the shard
``truth``, ``phase``,       the latest context, where each packet is, and
``dispatched``              which packets have been dispatched (checks only)
==========================  ===================================================

The engine-owned fields are a token, the number of the packet whose write-back
wrote them. A mask is either every engine or engine 0 alone, which is enough to
make two lanes wait for the same engine.

==========================  ===================================================
Rule                        Action
==========================  ===================================================
accept packet               a lane accepts its next packet, of flow A or B
lookup                      the shard parks the packet if the index is
                            mid-chain, otherwise updates it, makes the index
                            mid-chain and sends the result (only with the
                            collector free)
release                     a released record is updated and sent, and
                            refreshes the copy
write-back                  merge into the copy, write the bank, then release
                            the oldest parked packet or free the entry
other result                a result of another flow reaches the collector
tail-call to lane,          fill an empty lane head, tail-call first, and read
result to lane              the program entry's mask
dispatch                    a head goes to an engine that its mask allows and
                            that has a credit
engine tail-call            the engine returns its credit and queues the
                            tail-call in the pool
engine write-back           the engine returns its credit and sends the
                            write-back, as a merge or a merge and evict
tail-call accepted          a queued tail-call enters an empty tail-call
                            register
==========================  ===================================================

The checks are the invariants "one flow in the engine pool", "chain entry
matches its packets" and "parked only behind a packet in flight", assertions at
each update and merge that the context read or merged is the latest, an
assertion at each dispatch that every earlier packet of the lane has gone, the
checker's own deadlock search, and the liveness property "every packet
completes". A write-back or release for an index that is not mid-chain, a
second write-back of one flow, a second release of one entry, a dispatch to an
engine without a free slot and a credit returned to a full engine are errors.

Two switches select the faults that the model must find:

=========================  ====================================================
Switch                     Variant
=========================  ====================================================
``CREDIT_AFTER_TAILCALL``  an engine keeps its credit until a tail-call register
                           takes its tail-call
``RELEASE_SEARCHES``       a released record searches the chain table like a
                           new lookup
=========================  ====================================================

Pipeline model
--------------

The model is one rule, the clock edge, which computes every register of the
shard from the state in the cycle before it. The rule's parameters are the
inputs of that cycle: a lookup of X, Y or nothing at each ``lk_in`` head, whether
the top takes a result from ``rs_out``, and for each flow index on an engine
whether its write-back arrives on lane 0, lane 1 or not at all. There are two
flow indexes, X in bank 0 and Y in bank 1 (or in bank 0 with ``BANK_OF_Y``
at 0). Each edge does this, in the order of the specification:

* S0 issues at most one operation to each bank, a released record first, then
  the head of the ``lk_in`` whose turn it is and then the other, each with its
  reservations. The turn passes when the lane with it issued while the other
  lane's head was held. A bank with two
  or more buffered writes takes the oldest write instead. A bank with one
  takes it only when no read issues and no ``lk_in`` head asks for that bank.
* S1 takes the macro data and replaces it with the newest write-buffer entry of
  the same row. With ``ECO_FORWARD`` the write-back registers come first, as
  in the patch of ECO 1 (specification, section ECO 1). The patch takes a
  write-back register only when its merge finds the chain entry
  (``merge_hit``). The model sends a write-back only for a packet on an
  engine, whose entry exists, so there the two conditions are the same. Two
  write-backs of one index in one cycle, for which the patch takes lane 1,
  never occur in the model, and the bench covers them.
* S2 parks a lookup whose index has a chain entry, and updates and sends
  anything else.
* The write-back registers merge, release the oldest parked record (counting a
  park of the same entry in the same cycle) or free the entry, and put the
  merged context in the bank's write buffer.
* The park write queue writes one record a cycle to the park store, and a
  release waits until its record has been written.
* ``sw_ready`` is high only while, for every bank, the buffer count plus the
  write-backs held for that bank is at most the room (3, as in the RTL).

Contexts are not stored as values. Each copy of a context (bank row, buffer
entry, chain copy, S1 and S2 data) holds how many versions it is behind the
latest one of its index: 0, 1, 2, or 3 for anything older or made up. Every
update and merge is a new version and ages every other copy of that index by
one. Order is checked in the same way: each packet holds the number of earlier
packets of its lane and index not yet dispatched.

=================================  ============================================
State (``s``)                      Contents
=================================  ============================================
``head``, ``outstanding``          ``lk_in`` heads, and packets accepted but
                                   not dispatched per lane and index
``read``, ``select``               operations in S1 and S2, one slot a bank:
                                   kind, index, lane, place in order, data age
``bank``                           age of each index's bank row
``buffer``                         write buffer of each bank, oldest first
``chain``                          entry per index: valid, copy age, count and
                                   list of parked records, waiting release
``park``                           park records: used, written, index, lane,
                                   place in order
``queue``                          park write queue
``results``, ``engine``            ``rs_out``, and whether a packet of each
                                   index is on an engine
``writeback``                      write-back registers
=================================  ============================================

=================  ===================  =====  ============================================
Size               Constant             Model  Reason
=================  ===================  =====  ============================================
chain entries      ``CHAIN_ENTRIES``    4      two in use and two reserved, the least that
                                               lets both lanes park in one cycle (a
                                               3-entry run is also made)
park records       ``PARK_RECORDS``     2      one parked behind each index
queue places       ``QUEUE_PLACES``     2      places of the park write queue, for two
                                               parks in one cycle
queue registers    ``QUEUE_REGISTERS``  2      the queue's largest occupancy at 2 places
buffer room        ``BUFFER_ROOM``      3      the write buffer's room rule, as in the RTL
buffer entries     ``BUFFER_ENTRIES``   4      the RTL's entries, the buffer's largest
                                               occupancy at a room of 3
result slots       ``RESULT_SLOTS``     2      two operations in flight
``lk_in``                               head   only the head can issue
=================  ===================  =====  ============================================

The checks are the invariants "one packet of a flow index in the engine pool",
"every parked record belongs to a chain entry", "park write queue within its
registers" and "write buffer within its entries", the liveness property "the
shard can drain", and these assertions: an update or merge reads only the
latest context, a dispatch has no earlier packet of its lane and index left,
no packet is dispatched while another of its index is in the pool, S2 always
finds the chain entry, park record and queue place that S0 reserved, the result
FIFO and chain list never overflow, at most one park record is written a cycle,
and a record is never read in the cycle it is written. A write-back with no
chain entry or with a release waiting is an error. The queue and buffer arrays
hold two entries more than their registers, the most that one edge can add, so
an overflow is reported by the invariant and not by an array bound.

==========================  ===================================================
Switch                      Variant
==========================  ===================================================
``ECO_FORWARD``             the write-back registers join the S1 forwarding set
                            (ECO 1); off for the frozen design
``S2_FORWARD``              the S2 result of either lane is forwarded to S1 as
                            well (Bianca-DISP architecture plan, section Shard
                            pipeline)
``MERGE_IGNORES_PARK``      a merge does not count a park of its entry in the
                            same cycle
``DIRECT_PARK_WRITE``       S2 writes park records straight to the park store,
                            without the write queue
``READS_FIRST``             reads always win the bank and ``sw_ready`` stays
                            high
==========================  ===================================================

Queue and buffer occupancy
--------------------------

The park write queue and the write buffers are sized at the largest occupancy
that their rules allow. The model keeps each rule apart from its storage
(``QUEUE_PLACES`` and ``QUEUE_REGISTERS``, ``BUFFER_ROOM`` and
``BUFFER_ENTRIES``), and the invariants "park write queue within its registers"
and "write buffer within its entries" check the storage. Each bound is run with
the storage at the bound and one below it.

A lookup that may park takes a queue place at S0 and gives it back when it
leaves S2 without parking or when the queue writes its record. With P places,
the lookups in S1 and S2 and the records in the queue therefore never number
more than P. The queue writes one record in every cycle that it holds one, and
S2 parks at most two lookups a cycle, so a queue of q records (q at least 1)
grows only when two lookups park at one edge. Those two held places at S2 beside the q records,
so q + 2 is at most P, and after the edge the queue holds q + 1, at most P - 1.
An empty queue that takes two parks holds 2. The largest occupancy is the
greater of 2 and P - 1:

======  =================  ===================================================
Places  Largest occupancy  Where
======  =================  ===================================================
2       2                  the model (``QUEUE_PLACES`` 2)
3       2
4       3                  the RTL (``PLACES`` 4, ``QUEUE_DEPTH`` 3), and the
                           model's queue run at the RTL's sizes
======  =================  ===================================================

At 4 places the queue reaches 3 like this (pipeline_rtl_queue_two_registers).
X and Y are mid-chain in different banks, and lookups of X on lane 0 and Y on
lane 1 issue at S0 at edges 6 and 7. The first pair parks at edge 8 into an
empty queue, and at edge 9 the queue writes one record while the second pair
parks, which leaves three. No third pair could have issued behind them, because
the first two pairs held all four places. Four lookups in flight need four
result slots, six chain entries (two in use and four reserved) and four park
records, so that run sets those sizes as well.

``sw_ready`` after an edge is high when, for every bank, the buffer count c
after that edge plus the write-backs a accepted at it for that bank is at most
the room R. A write-back pushes at the edge after its acceptance, and a bank
takes at most two a cycle. Take a pair of write-backs of one bank accepted at
edge t+1, which needs c + a at most R after edge t. The a pushes land at edge
t+1, so the buffer then holds at most R. The pair pushes at edge t+2. A buffer
of two or more entries is closed to reads and drains one, so it ends with at
most R + 1. A buffer of one may keep its entry behind an ``lk_in`` head, so it
ends with 3. The largest occupancy is therefore the greater of R + 1 and 3, or
2 with no room at all. With the RTL's room of 3 that is 4 (``DEPTH`` 4), and
the model uses the same room and entries. Reaching R + 1 needs a buffer of
three that takes a pair, and with two flow indexes the model cannot bring a
second pair of one bank so soon after the first, so its buffer reaches 3 at
most: a run with three entries found no overflow in its whole state space.
The bound of 4 is shown on the RTL by ``make bench-depth``.

Two pushes in one cycle need two flow indexes of one bank, so the buffer runs
set ``BANK_OF_Y`` to 0. In pipeline_buffer_two_entries, X's merge at edge 7
leaves one entry in bank 0's buffer. A lookup of X at lane 1's head asks for
bank 0 at edge 8 but waits for a result slot, and lookups of X read bank 0 at
edges 9 and 10, so the entry stays. Write-backs of X and Y are taken on the two
lanes at edge 10 (1 + 0 is within the room) and merge at edge 11, which leaves
three entries. Had the lone write gone whenever no read issued, it would have
drained at edge 8.
With one index a bank, as in pipeline_eco, a bank has at most one write-back
in flight, and its buffer never holds more than 2.

The room must be at least 1, because a lone entry waits behind an ``lk_in``
head. With no room (pipeline_no_room) X is on an engine with two packets parked
behind it in both park records, Y's merge has left one entry in bank 1's
buffer, and a lookup of Y at lane 1's head waits for a park record. ``sw_ready`` stays low while the
buffer holds that entry, so X's write-back is never taken, and the entry never
drains.

The runs at the bound are pipeline_eco for the queue (2 places, 2 registers)
and pipeline_eco_one_bank for the buffer (room 3, 4 entries). The runs one
below it are pipeline_queue_one_register, pipeline_rtl_queue_two_registers and
pipeline_buffer_two_entries.

Results
-------

Every run below ended with its expected result. The verifiers were built from
rumur 2025.02.02 output with ``-O2 -mcx16`` and run with two threads, or one
thread where a counterexample is expected, so that the search is breadth first
and the trace is a shortest one. Two runs went side by side (``make -j2``).
Most of the time of a passing run goes to the liveness pass.

================================  ===============================  ===============================================  =========  =====
Run                               Switches set                     Result                                           States     Time
================================  ===============================  ===============================================  =========  =====
messages                          none                             No error found                                   2,725,624  83 s
messages_credit_after_tailcall    CREDIT_AFTER_TAILCALL            deadlock                                         1,045,882  22 s
messages_release_searches         RELEASE_SEARCHES                 invariant "parked only behind a packet in        7,476      0 s
                                                                   flight" failed
pipeline_frozen                   none                             lookup updated from a stale context (E1)         15,001     2 s
pipeline_eco                      ECO_FORWARD                      No error found                                   205,190    273 s
pipeline_eco_one_bank             ECO_FORWARD, BANK_OF_Y 0         No error found                                   258,316    371 s
pipeline_eco_three_entries        ECO_FORWARD,                     No error found                                   183,322    224 s
                                  CHAIN_ENTRIES 3
pipeline_s2_forward               ECO_FORWARD, S2_FORWARD          released packet updated from a stale context     58,058     16 s
pipeline_merge_ignores_park       ECO_FORWARD,                     invariant "every parked record belongs to a      6,057      1 s
                                  MERGE_IGNORES_PARK               chain entry" failed
pipeline_direct_park_write        ECO_FORWARD,                     two park records written through one write port  28,126     8 s
                                  DIRECT_PARK_WRITE
pipeline_reads_first              ECO_FORWARD, READS_FIRST,        No error found                                   146,412    148 s
                                  BANK_OF_Y 0, BUFFER_ENTRIES 2
pipeline_reads_first_one_buffer   as above, BUFFER_ENTRIES 1       invariant "write buffer within its entries"      20,064     2 s
                                                                   failed
pipeline_queue_one_register       ECO_FORWARD,                     invariant "park write queue within its           40,282     9 s
                                  QUEUE_REGISTERS 1                registers" failed
pipeline_buffer_two_entries       ECO_FORWARD, BANK_OF_Y 0,        invariant "write buffer within its entries"      99,523     28 s
                                  BUFFER_ENTRIES 2                 failed
pipeline_rtl_queue_two_registers  ECO_FORWARD, CHAIN_ENTRIES 6,    invariant "park write queue within its           1,475,830  425 s
                                  PARK_RECORDS 4, RESULT_SLOTS 4,  registers" failed
                                  QUEUE_PLACES 4,
                                  QUEUE_REGISTERS 2
pipeline_no_room                  ECO_FORWARD, BUFFER_ROOM 0,      deadlock                                         63,644     17 s
                                  BUFFER_ENTRIES 2
================================  ===============================  ===============================================  =========  =====

The last lines of each log, as ``make model`` prints them (run r29)::

  messages                                 No error found, 2725624 states, 19285020 rules fired in 83s
  messages_credit_after_tailcall           deadlock, 1045882 states, 5975687 rules fired in 22s
  messages_release_searches                invariant "parked only behind a packet in flight" failed, 7476 states, 26269 rules fired in 0s
  pipeline_frozen                          lookup updated from a stale context, 15001 states, 100845 rules fired in 2s
  pipeline_eco                             No error found, 205190 states, 3956994 rules fired in 273s
  pipeline_eco_one_bank                    No error found, 258316 states, 5167764 rules fired in 371s
  pipeline_eco_three_entries               No error found, 183322 states, 3501522 rules fired in 224s
  pipeline_s2_forward                      released packet updated from a stale context, 58058 states, 668898 rules fired in 16s
  pipeline_merge_ignores_park              invariant "every parked record belongs to a chain entry" failed, 6057 states, 19630 rules fired in 1s
  pipeline_direct_park_write               two park records written through one write port, 28126 states, 340416 rules fired in 8s
  pipeline_reads_first                     No error found, 146412 states, 2604636 rules fired in 148s
  pipeline_reads_first_one_buffer          invariant "write buffer within its entries" failed, 20064 states, 141076 rules fired in 2s
  pipeline_queue_one_register              invariant "park write queue within its registers" failed, 40282 states, 374356 rules fired in 9s
  pipeline_buffer_two_entries              invariant "write buffer within its entries" failed, 99523 states, 1120960 rules fired in 28s
  pipeline_rtl_queue_two_registers         invariant "park write queue within its registers" failed, 1475830 states, 14456989 rules fired in 425s
  pipeline_no_room                         deadlock, 63644 states, 716355 rules fired in 17s

The specification's protocol passes both models: with the credit rule of the
interface specification there is no deadlock, a released record skips the
search, a merge counts the same-cycle park, parks go through the write queue,
and with ECO 1 no lookup reads a stale context. The frozen design's run stops at
E1, the first error it finds, so the runs with ECO 1 are the ones that cover
the rest of the pipeline. Every fault that a switch brings back is found.

The reads-first variant does not overflow a two-entry write buffer at the
model's sizes. Every read holds a result slot for two cycles, and every lookup
that parks holds one of the two park records until its release, so reads of
one bank stop before a third merge can arrive, and the bank drains.
With a one-entry buffer the overflow comes from two merges in one cycle. The
throttle on ``sw_ready`` is what keeps the buffer from overflowing. The write
priority keeps writes from waiting behind a long run of reads, which the
models cannot show, because their liveness property only asks that the shard
can drain when the inputs stop.

Counterexamples and their tests
-------------------------------

Each trace below is a shortest one. Edges are counted from the first
transfer. At the shard ports, a lookup taken at edge t issues at S0 at edge
t+1 when its ``lk_in`` is empty and its bank free, and a write-back taken at
``sw{L}`` at edge t is in the write-back register in the cycle after edge t and
merges at edge t+1. Each case becomes a directed test of the testbench, run on
both lanes.

**E1 (pipeline_frozen).** P1 of index X is issued at S2 at edge 4 and taken by
the top at edge 5, and P2 of X is taken at ``lk1`` at edge 5. At edge 6 P2
issues at S0 and the write-back of P1 is taken at ``sw0``. At edge 7 the merge
finds nothing parked and frees X's entry, while P2's S1 select takes the macro
data, which is two versions old. At edge 8 P2 finds no entry at S2 and is
issued with that context. Test: nothing parked behind P1, the lookup of P2 taken
exactly one edge before the write-back of P1 at the shard ports, and the same
pair swept over offsets of minus 6 to plus 6 cycles at the block ports. The
frozen design sends P2 without P1's counts and with the old program index and
state, which the testbench lists as the known miss. After ECO 1, P2 carries
the merged context.

**Released record and S2 forwarding (pipeline_s2_forward).** P1 of X is
issued, P2 of X is parked, and P1's write-back is taken at edge 6 while P3 of X
is taken at ``lk1``. At edge 7 the merge releases P2 and P3 issues at S0. At
edge 8 the release issues at S0 behind P3. At edge 9 P3 is parked at S2, while
the release's S1 select takes P3's S2 result. P2 is then sent with a context
that counts P3, a packet that was only parked. Test: the lookup of P3 taken at
the same edge as the write-back that releases P2. P2 must carry the merged
context counted once, and P3 must stay parked until P2's write-back.

**Park and merge in one cycle (pipeline_merge_ignores_park).** P1 of X is
issued at edge 4 and P2 of X is taken at edge 4. P2 issues at S0 at edge 5, the
write-back of P1 is taken at edge 6, and at edge 7 P2 parks at S2 while the
merge frees the entry, so P2's record belongs to no entry. Test: the lookup of
P2 taken two edges before the write-back of P1, with nothing parked before
(count 0) and with one packet parked before (count 1). P2 must be released and
dispatched, and every chain entry and park record must be free at the end.

**Two parks in one cycle (pipeline_direct_park_write).** X (bank 0) and Y
(bank 1) are mid-chain, and lookups of X on lane 0 and Y on lane 1 issue at S0
at one edge and park at S2 in one cycle. Test: two flow indexes in different
banks, each mid-chain, and a lookup of each taken on the two lanes at the same
edge. Both packets must be released by their own write-backs, and no release
may read its record before the write queue has written it.

**Write buffer (pipeline_reads_first_one_buffer).** X and Y share bank 0, both
packets are on engines, and their write-backs are taken on the two lanes at
the same edge, so two merges enter one write buffer at one edge. Test: two
write-backs of two indexes of one bank taken in one cycle, repeated while both
lanes send lookups of that bank every cycle. ``sw{L}_ready`` must fall before a
buffer is full, and later lookups of both indexes must read the merged
contexts.

**Credits held for tail-calls (messages_credit_after_tailcall).** Engine 0
holds a packet of X and engine 1 a word of another flow, and both make a
tail-call. Engine 0's tail-call enters tail-call register 0 and its credit
comes back, and the word at the head of lane 1 takes it. Both lane heads are
then words whose program entries allow engine 0 only. Engine 0's new word
makes a tail-call and, in the variant, keeps its credit. Engine 1's tail-call
fills tail-call register 1. Both registers now wait behind heads that wait for
engine 0, whose credit waits for a register. Test: an entry whose mask allows
one engine, words for it on both lanes, and tail-calls from that engine while
both tail-call links are busy. The testbench's engine model returns each credit
when the engine finishes, and the block must drain.

**Released record searched again (messages_release_searches).** P0 and P1 of
flow A are taken on lane 0. P0 is dispatched and P1 is parked. P0's write-back
releases P1, which in the variant finds its index mid-chain and is parked
again with nothing left to release it. Test: a chain of three or more packets
of one flow on one lane. Each must be dispatched once, in order, and every
entry and record must be free at the end.

Decisions
---------

Writing the models needed these choices, which the specification should state
where they are not already there:

* Every packet lookup reserves a chain entry, even one that will park. With the
  table full, a lookup of a mid-chain index therefore waits in ``lk_in``
  although it needs only a park record.
* Reservations are counted from registers, so a result slot, chain entry, park
  record or queue place returned at S2 can be reserved again from the next
  cycle.
* A park record freed by a release's read is allocated again from the next
  cycle, so a record is never read and written at one edge.
* When several releases wait, S0 takes the lowest chain entry whose record has
  been written and whose bank is free.
* A bank write takes the oldest buffer entry. The entry that the macro writes
  leaves the buffer at the same edge at which merges enter it.
* ``sw{L}_ready`` counts, for each bank, the buffer count and the write-backs
  held for that bank, as the RTL does.
* A lone buffered write waits while an ``lk_in`` head asks for its bank, as in
  the RTL, whether or not the head issues. Reads alone cannot hold a bank every
  cycle with two result slots, so at the model's sizes a write that waited only
  for an issued read would never let a buffer pass 2, and the bound of 3 would
  go unchecked.
* ECO 1 forwards the chain copy merged with the write-back, the same value that
  enters the write buffer at the next edge, from both write-back registers and
  ahead of the write buffer.
* A write-back that finds a release waiting, or no chain entry, cannot come
  from a correct engine pool. The shard drops and counts one that finds no
  entry. The model treats both as errors.
* A tail-call does not overtake a word that already waits at the head of its
  lane for a credit. Tail-call priority applies when the head is filled.
* In the message model the credit pulse is returned at the moment the engine
  finishes, and each engine has one credit rather than the specification's 4,
  the least at which two lanes can wait for one engine.

What the models leave out
-------------------------

The message model has one flow index and three packets. It has no counters,
configuration commands, table writes or reset. Other flows exist only as words
that need credits, and each packet makes at most one tail-call. The deadlock
search finds stuck states, and the liveness property asks that every packet
can complete. Neither checks that a packet is never starved by other flows.

The pipeline model has two flow indexes and no signatures, counts or
timestamps, because a correct context version implies a correct update. It has
no context or counter reads, no scrub or reset, no top-level path beyond
``rs_out``, and no tail-calls, which do not touch the shard. ``lk_in`` is its
head alone and the engine answers after any number of cycles. Chain tables
larger than 4 entries and more than two parked records per index are run only
in the queue run at the RTL's sizes, which stops at its first error. The same
run with 3 registers, which would show the RTL's queue never passing 3, is not
in ``make model``. Its search had passed 4.4 million states after 12 minutes
on two threads, with half a million still queued and the liveness pass still
to come, so the RTL's queue bound rests on the derivation above and on the run
that reaches 3. A run with 3 places, 2 registers, 3 result slots, 5 chain
entries and 3 park records was stopped for the same reason after 900,000
states. The reads-first overflow needs more reads in flight than the model
allows, and is shown only with a one-entry buffer.

Running
-------

``make model`` builds a copy of each model with its switches set, generates
the verifier with rumur (Debian package ``rumur``), compiles it with
``-O2 -mcx16`` and runs it in ``build/model`` with a limit of 300 seconds (600
for the queue run at the RTL's sizes). Each run must print its expected
result. A run that finds nothing where a fault is expected, or that stops
early, fails. The runs add up to about 13 minutes, the whole set took eight and
a half with ``make -j2``, and it is not part of CI.

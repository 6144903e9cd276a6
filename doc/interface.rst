Bianca-DISP interface
=====================

Bianca-DISP takes flow descriptors from the packet parser on two ingress lanes
and dispatches each one, with its flow's context and program entry, to one of
sixteen eBPF engines. This document gives everything that is seen at the ports
of the block (``bianca_disp``) and of its flow shard partition (``flow_shard``),
and the outcome wherever two requests meet on one flow, entry or resource.
The testbench and the reference model are written from it.

Conventions
-----------

There is one clock, ``core_clk``, and every port is sampled or driven on its
rising edge. A bus is written ``name[msb:lsb]`` and fields are listed from bit 0
upwards. Lane ``L`` is 0 or 1.

A valid/ready link transfers one word on each rising edge at which ``valid`` and
``ready`` are both high. The sender may raise or drop ``valid`` at any edge and
may change ``data`` while no transfer takes place. Every ``ready`` output of the
block comes straight from a register and never depends on an input in the same
cycle. A ``ready`` may be high while ``valid`` is low.

The dispatch link has no ready. ``dsp{L}_valid`` is high for one cycle for each
dispatch, and the engine pool must take the word in that cycle. A data output
(``dsp{L}_data``, and a shard's ``rs_data``) is undefined while its valid is
low.

Top-level ports
---------------

==================  =====  ======  ==================================================
Port                Dir    Width   Use
==================  =====  ======  ==================================================
``core_clk``        in     1       the only clock, 850 MHz in functional mode
``rst_n``           in     1       reset, active low, asserted asynchronously
``ing{L}_valid``    in     1       ingress descriptor valid, from the parser
``ing{L}_ready``    out    1       ingress ready
``ing{L}_data``     in     392     ingress descriptor
``dsp{L}_valid``    out    1       dispatch valid, to the engine pool
``dsp{L}_data``     out    200     dispatch word
``dsp_crd``         in     16      credit return, one pulse on bit e a credit of engine e
``tc{L}_valid``     in     1       tail-call valid, from the engine pool
``tc{L}_ready``     out    1       tail-call ready
``tc{L}_data``      in     176     tail-call word
``wb{L}_valid``     in     1       write-back valid, from the engine pool
``wb{L}_ready``     out    1       write-back ready
``wb{L}_data``      in     144     write-back word
``scan_en``         in     1       scan shift enable, low in functional mode
``test_mode``       in     1       test mode, low in functional mode
``scan_in``         in     36      scan chain inputs
``scan_out``        out    36      scan chain outputs
==================  =====  ======  ==================================================

In functional mode ``scan_en`` and ``test_mode`` are held low. ``scan_out`` is
driven low in the RTL, and the chains are stitched after synthesis.

Data formats
------------

Ingress descriptor (``ing{L}_data``, 392 bits):

===========  =========  ====================================================
Bits         Field      Meaning
===========  =========  ====================================================
1:0          kind       0 packet, 1 configuration, 2 and 3 reserved
321:2        key        flow key, 320 bits; byte i of the key is key[8i+7:8i]
345:322      reference  packet reference, returned in the dispatch
359:346      length     packet length in bytes
383:360      timestamp  arrival time, in the parser's units
391:384      metadata   not used by the block
===========  =========  ====================================================

Flow context (128 bits, in dispatches, tail-calls and write-backs):

===========  ==============  ===============================================
Bits         Field           Owner
===========  ==============  ===============================================
0            valid           dispatcher
20:1         signature       dispatcher
29:21        program index   engines
53:30        packet count    dispatcher
85:54        byte count      dispatcher
109:86       last timestamp  dispatcher
127:110      program state   engines
===========  ==============  ===============================================

Program entry (64 bits): code address in bits 20:0, engine mask in bits 36:21
(bit 21 + e allows engine e), bits 63:37 reserved and stored as written.

Dispatch word (``dsp{L}_data``, 200 bits):

===========  ==============  ===============================================
Bits         Field           Meaning
===========  ==============  ===============================================
1:0          kind            0 packet, 1 tail-call, 2 configuration response
5:2          engine          engine that receives the word
17:6         flow id         shard in bits 7:6, flow index in bits 17:8
41:18        reference       packet reference
50:42        program index   program table entry used
71:51        code address    from the program entry; status of a response
199:72       context         flow context, or the data of a response
===========  ==============  ===============================================

Tail-call word (``tc{L}_data``, 176 bits): context in bits 127:0, flow id in
139:128, packet reference in 163:140, program index in 172:164, and bits
175:173 reserved and ignored.

Write-back word (``wb{L}_data``, 144 bits): context in bits 127:0, flow id in
139:128, operation in 143:140. Operation bit 0 set means merge and evict, clear
means merge. Bits 3:1 of the operation are ignored. Only the engine-owned fields
of the context (program index and program state) are used.

Flows
-----

The flow hash is CRC-32 as zlib computes it (reflected polynomial 0xEDB88320,
initial value and final XOR 0xFFFFFFFF) over the 40 key bytes, byte 0 first.
The hash gives:

===================  ==========  ===========================================
Name                 Bits        Use
===================  ==========  ===========================================
shard                crc[1:0]    the flow shard instance ``u_shard0`` to 3
flow index           crc[11:2]   the context row within the shard
bank                 crc[3:2]    the context bank within the shard
row                  crc[11:4]   the row within the bank
signature            crc[31:12]  tells apart flows that share a flow index
flow id              crc[11:0]   shard and flow index, as in the dispatch
===================  ==========  ===========================================

For example the key of 40 zero bytes hashes to 0xE9EC3DB1, which is shard 1,
flow index 876 and signature 0xE9EC3. The key whose byte i is i (0x00 to 0x27)
hashes to 0x0DA62E3C, which is shard 0, flow index 911 and signature 0x0DA62.

Each of the 4,096 flow ids has one context. A context is valid once a packet
has installed it.

Packet descriptors
------------------

A packet descriptor (kind 0) looks up its flow id. If the flow id is *mid-chain*
(an earlier packet with the same flow id has been dispatched and its write-back
has not yet been merged), the packet is parked. Otherwise it is updated and
dispatched, and its flow id becomes mid-chain.

The update reads the stored context and compares its signature:

* Hit (valid and the signature equal to the packet's): packet count plus 1,
  byte count plus length, last timestamp set to the packet's timestamp.
  Signature, program index and program state are kept.
* Miss (not valid, or another signature): the context is installed again with
  valid 1, the packet's signature, program index 0, packet count 1, byte count
  equal to the length, last timestamp equal to the packet's timestamp and
  program state 0.

Counts wrap at their width. The packet is dispatched with kind 0, its flow id and
reference, the updated context, that context's program index, and the code
address and an engine taken from the program entry at that index.

A packet that is parked waits until the write-back of its flow id is merged.
Each merge releases the oldest parked packet of that flow id, which is then
updated and dispatched as above, using the merged context. The flow id stays
mid-chain until a write-back finds no packet left parked. At most one packet of
a flow id is in the engine pool at any time.

The engine pool must send exactly one write-back for each dispatched packet,
after any tail-calls of that packet. A merge writes the context with its
dispatcher-owned fields as the block last dispatched them and its engine-owned
fields from the write-back. Merge and evict also clears the valid bit, so the
next packet of that flow id misses and installs again. A write-back whose flow
id is not mid-chain is dropped and counted. Write-backs are accepted whenever
the shard's write buffers have room, whatever the result and dispatch paths are
doing.

Tail-calls
----------

A tail-call is dispatched with kind 1, the flow id, reference, program index and
context exactly as received, and the code address and an engine from the
program entry at the tail-call's program index. A tail-call does not change
the flow's context or its mid-chain state.

Engine choice and credits
-------------------------

Each engine has ENGINE_CREDITS = 4 credits. A dispatch to engine e spends one
credit of e, and a pulse on ``dsp_crd[e]`` (high for one cycle) gives one back.
A bit held high for n cycles returns n credits. Several bits may pulse in the
same cycle. A pulse is counted one cycle after it is sampled, together with
the dispatches of that cycle, and a count that would rise above 4 stays at 4.
So a surplus pulse is ignored when its engine already has all four credits and
no word goes to it in the cycle the pulse is counted.

For each lane the block picks, round-robin from the engine after the one it
last chose, an engine that the entry's mask allows and that has a credit. Lane
0 chooses first in a cycle, and lane 1 may choose the same engine only if it has
a second credit. When lane 1 finds no engine only because lane 0 took the last
credit that lane 1's mask allows, lane 1 chooses first from the next cycle on,
and lane 0 may then take the same engine only with a second credit, until lane
1 dispatches. A word that finds no such engine waits at the head of its lane.
Configuration responses also spend a credit of their engine, which the pool
returns as for a packet. A response counts as lane 0's last choice like any
other dispatch, so the next word on lane 0 starts its search after the
response's engine.

The engine pool must return a credit when the engine finishes the word, without
waiting for a tail-call or write-back of that packet to be accepted. Tail-calls
that cannot yet be handed over are queued in the pool. There are never more of
them than flows mid-chain, which is 4 x MID_CHAIN. If credits waited for
``tc{L}_ready``, two lanes waiting for an engine's credit could block the
tail-calls that would free it.

Dispatch lanes
--------------

Each dispatch lane chooses its next word by priority: a tail-call from its own
tail-call link, then a configuration response (lane 0 only), then packet
results. A word at the head of the lane that waits for a credit
holds the lane, so a tail-call that arrives meanwhile waits behind it. A
result can go to either lane. Results from the four shards wait in a queue for
each shard, and two results can be taken from one queue in a cycle. The lanes
are filled from the longest queues first, round-robin among queues of the same
length. A result at the head of its queue that has been passed over in four
cycles in which results were taken is overdue, and overdue results go to lane
0 first, round-robin among their queues. So the result at the head of a queue
is taken within eight cycles in which any result is taken. A single result
waiting goes to lane 0 when lane 0 is free.

Ordering
--------

* Packets of one flow id are dispatched in the order in which they were
  accepted, when they were accepted on the same ingress lane. Between the two
  lanes the order is free. The parser must keep every flow on one lane if it
  needs the order of acceptance kept.
* Two packets of one flow id are never dispatched together, since the second is
  parked until the first one's write-back.
* Packets of different flow ids, and tail-calls against results, may leave in
  any order.

Latency
-------

Counting from the edge at which a word is accepted as edge 0, and with no
contention, ``dsp{L}_valid`` rises at the edge that the table gives and is high
in the cycle after it. For a configuration descriptor the word dispatched is its
response.

=====  =====  ================================================================
Edge   Bound  Word accepted
=====  =====  ================================================================
9      12     packet descriptor on ``ing{L}``
4      12     configuration descriptor for a table read, a read of a top
              counter, a refused table write, or an unknown command or counter
5      12     configuration descriptor for a table write
10     12     configuration descriptor for a context read or a read of a shard
              counter
2      5      tail-call on ``tc{L}``
=====  =====  ================================================================

Configuration
-------------

A configuration descriptor (kind 1) is accepted on ``ing0`` only. Its command is
in the key field:

============  ===============  ===========================================
Key bits      Field            Use
============  ===============  ===========================================
3:0           opcode           see below
7:4           engine           engine that receives the response
19:8          argument         table index in 16:8, flow id in 19:8, or
                               counter number in 15:8
127:64        entry            the entry to write
============  ===============  ===========================================

=======  ==============  ======================================================
Opcode   Command         Response
=======  ==============  ======================================================
1        table write     writes the entry at the table index into both lanes'
                         tables. An entry with an empty engine mask is refused
                         and not written.
2        table read      returns the entry at the table index in context[63:0]
3        counter read    returns the counter in context[31:0]
4        context read    returns the context of the flow id, read through its
                         shard, without changing it
others   none            status 2, nothing is done
=======  ==============  ======================================================

Key bits that a command does not use are ignored. Each command ends with one
response on dispatch lane 0: kind 2, the engine from
the command, flow id equal to the argument for a context read and 0 otherwise,
the descriptor's packet reference, program index equal to the table index for
table commands and 0 otherwise, status in the code address field (0 done, 1
refused, 2 unknown command or counter), and the data in the context field (the
entry as written for a table write, zero when refused). Context bits above the
data (above bit 63 for table commands, above bit 31 for a counter) are zero, and
the context is zero for status 2. The response waits for
a credit of its engine like any other word.

Commands are carried out one at a time in the order accepted. While a command
is waiting for its response, a second configuration descriptor holds the lane 0
ingress pipeline, and packets behind it on lane 0 wait too.

A table write is applied to both lanes' tables in one cycle, before its
response is dispatched. A packet or tail-call dispatched after the response uses
the new entry. One that is dispatched before it may use either the old or the
new entry.

A context read returns the context as its shard's banks hold it. For a flow id
that is mid-chain that is the context from before the packet in the engine pool,
since the shard writes a context to its bank only when a write-back is merged.
With ECO 1 a read also sees a write-back that the shard merges in the cycle in
which the read reaches the bank. Without contention that is a write-back taken
at ``sw{L}`` up to one edge after the read was taken at ``lk{L}``, where the
frozen design included only those taken up to that edge. The read reaches
``lk0`` four edges after ``ing0`` and a write-back reaches ``sw{L}`` one edge
after ``wb{L}``, so at the block's ports a context read taken on ``ing0`` at
edge 0 returns the context merged from a write-back taken on ``wb{L}`` up to
edge 4 (edge 3 in the frozen design), and the context from before it for a
write-back taken later.

Counters are 32 bits wide, wrap, and are cleared only by reset. A counter read
returns the counter's value at some cycle between the acceptance of the command
and its response. An event in that window may or may not be included.

=========  =============================================================
Counter    Counts
=========  =============================================================
0          packet descriptors accepted on ``ing0``
1          packet descriptors accepted on ``ing1``
2          configuration descriptors accepted (the command being read
           included)
3          descriptors dropped: kinds 2 and 3 on either lane, and
           configuration descriptors on ``ing1``
4          words dispatched on lane 0
5          words dispatched on lane 1
6          tail-calls accepted, both lanes
7          write-backs accepted, both lanes
16+8s+0    shard s: packet lookups
16+8s+1    shard s: misses (contexts installed)
16+8s+2    shard s: packets parked
16+8s+3    shard s: packets released
16+8s+4    shard s: write-backs merged
16+8s+5    shard s: write-backs dropped (flow id not mid-chain)
=========  =============================================================

Any other counter number gives status 2. Dropped descriptors are taken off the
link at the normal rate and have no other effect.

Reset
-----

``rst_n`` resets the whole block. It is asserted asynchronously and released
synchronously by a two-flop synchronizer, which ``test_mode`` bypasses. It must
be held low for at least 8 cycles of a running ``core_clk``. There is one clock
domain, so no part of the block is reset alone.

When ``rst_n`` falls between rising edges 0 and 1 of ``core_clk``, every
``ready`` output is low after edge 1 and ``dsp{L}_valid`` after edge 2, so no
port takes a transfer while the logic behind it is held in reset. A transfer
taken at edge 1 is discarded with everything else in flight. The readies and
``dsp{L}_valid`` stay low while reset is asserted and during the scrub that
follows it, and credit pulses are ignored meanwhile. The scrub writes every context to zero (so invalid) and every program entry to its
reset value, 0x0000001FFFE00000, which is code address 0 with all 16 engines
allowed and bits 63:37 zero. It takes 256 cycles. The readies
rise within 280 cycles of the release of ``rst_n``, and a transfer is accepted
in the first cycle that each ready is high.

Reset discards every descriptor, parked packet, tail-call, write-back and credit
in flight, sets every engine's credits to 4 and clears every counter. A credit
or write-back from before the reset cannot be told from a new one, so the engine
pool must be reset together with the block.

Requests that meet
------------------

=============================================  ==========================================
Case                                           Outcome
=============================================  ==========================================
Both lanes bring a packet of one flow id in    The lane order is free. One is updated and
the same cycle                                 dispatched, the other parked behind it.
Packets of one flow id on one lane             Dispatched in acceptance order, one at a
                                               time.
A write-back and a lookup of one flow id in    The lookup is parked, and the write-back
the same cycle at the shard's update stage     releases it (or an older parked packet).
Write-back of a flow id and a new lookup of    Erratum E1, below. With ECO 1 the lookup
it in the read stage, nothing parked           is updated from the merged context and
                                               dispatched.
A context read and a write-back of one flow    With ECO 1 the read returns the merged
id, the write-back one edge later at the       context. The frozen design returns the
shard ports (edge 4 on ``wb{L}`` for a read    context from before the write-back.
taken on ``ing0`` at edge 0)
A release and a new lookup of one flow id      The released packet goes first. The new
                                               one is parked behind it.
A table write and dispatches that read the     Described under Configuration.
entry
A counter read and an update of the counter    Described under Configuration.
A tail-call and a result for one lane          The tail-call goes first, unless the
                                               result is already at the head of the lane.
A configuration response and results           The response goes first, after tail-calls,
                                               unless a result is already at the head of
                                               the lane.
Two lanes choose engines with one credit left  Lane 0 takes it, unless lane 1 was
                                               refused for lane 0's choice before and
                                               has not dispatched since. Then lane 1
                                               takes it.
Reset in mid-traffic                           Everything in flight is discarded.
=============================================  ==========================================

Erratum E1
----------

At the ports, a write-back is merged in the shard two cycles after its
handshake on ``wb{L}``, and a packet reads its bank four cycles after its
handshake on ``ing{L}``, both without contention. A packet accepted three
cycles before a write-back of its flow id, with nothing of that flow id parked,
therefore meets the fault below.

The frozen design has one known fault. A write-back merges into the flow id's
chain entry in the shard one cycle after it enters the shard, and the merged
context reaches the bank's write buffer one cycle later. A new packet of that
flow id whose bank read falls in the cycle between, and which reaches the
update stage after the merge found nothing parked and freed the entry, is not
parked. It is updated from the context that the bank held before the merge, so
the program index and program state that the write-back carried are lost, and
so are the counts of the packet that the write-back ended. ECO 1 adds the
write-back register to the shard's forwarding compare and removes the fault
(specification, section ECO 1).

Flow shard ports
----------------

The shard is a hardened partition, instantiated four times as ``u_shard0`` to
``u_shard3``. Every shard port is registered inside the shard except
``rs_ready``, which passes a few cells to the result FIFO's head clock-gate
enable and to the next state of the FIFO's control registers.

==================  =====  ======  ================================================
Port                Dir    Width   Use
==================  =====  ======  ================================================
``core_clk``        in     1       clock
``rst_n``           in     1       reset, active low, synchronous to core_clk
``lk{L}_valid``     in     1       lookup valid
``lk{L}_ready``     out    1       lookup ready
``lk{L}_data``      in     94      lookup word
``rs_valid``        out    1       result valid
``rs_ready``        in     1       result ready
``rs_data``         out    164     result word
``sw{L}_valid``     in     1       write-back valid
``sw{L}_ready``     out    1       write-back ready
``sw{L}_data``      in     142     write-back word
``scan_en``         in     1       scan shift enable
``test_mode``       in     1       test mode
``scan_in``         in     8       scan chain inputs
``scan_out``        out    8       scan chain outputs
==================  =====  ======  ================================================

Lookup word (94 bits):

=======  =============  =====================================================
Bits     Field          Meaning
=======  =============  =====================================================
1:0      operation      0 packet, 1 context read, 2 counter read, 3 not used
11:2     flow index
31:12    signature      for a counter read, the counter number in bits 14:12
55:32    reference      packet reference, or the command's reference
69:56    length
93:70    timestamp
=======  =============  =====================================================

Result word (164 bits): kind in bits 1:0 (0 packet, 1 read response), flow
index in 11:2, reference in 35:12 and context in 163:36. A counter read returns
its count in context bits 31:0 and zeros above.

Write-back word (142 bits): context in bits 127:0, flow index in 137:128,
operation in 141:138.

A shard's ``rst_n`` comes from a register in the top. While it is low, and
through the shard's scrub of its banks, ``lk{L}_ready``, ``sw{L}_ready`` and
``rs_valid`` are low.

Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
each given only the requirements and the plan. Each finding below is a failing
case worked through the plan, and the plan was changed as the fix column says.
A second review of the plan, also from the documents alone, gave the cases S1 to
S6. E1 is the known fault that the requirements name, kept in the frozen design.

The result column gives the state of the covering test or run at the commit
named in the README (bench runs, the protocol models, the shard's sign-off run
r12 and the top's run r13).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 8

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - R1
     - high
     - A released packet finds its flow id mid-chain at S2 and is parked again, with no write-back left to release it. Entries leak until the shard stops.
     - A released record skips the mid-chain test, is dispatched and refreshes its own entry's copy.
     - bench ``test=chains``
     - pass
   * - R2
     - high
     - A write-back frees an entry in the cycle in which a packet of that entry parks at S2, so the record is stranded or head, tail and count are corrupted.
     - ``wb_merge`` counts same-cycle parks from either lane. The count becomes count plus parks minus the release.
     - bench ``test=race``, pipeline model
     - pass (bench and model)
   * - R3
     - high
     - Two lookups pass a "table not full" test in one cycle with one entry left, and one can neither allocate, park nor stall at S2. The same holds for park records.
     - A lookup leaves ``lk_in`` only with a result slot, a chain entry, a park record and a park-queue place reserved.
     - bench ``test=full``
     - pass
   * - R4
     - high
     - After reset every entry's engine mask is zero, so the first packet blocks both lanes and the fixing write queues behind.
     - Reset entry allows all 16 engines. A table write with an empty mask is refused.
     - bench ``test=reset_table``
     - pass
   * - R5
     - high
     - With 8 chains a shard at MID_CHAIN = 48 holds 1,564 flops a chain, over 1,500.
     - Shard at most 12,000 flops, top at most 6,000. An added spine stage goes on the lookup buses.
     - own chain report and scan shift on the routed netlists
     - pass: at most 1,390 flops a chain, every chain shifts
   * - R6
     - high
     - Port delays counted from the pin: a dispatch output misses by 119 ps at SS.
     - Port delays count from the mean clock arrival at the level's registers.
     - sign-off timing at both levels, flat timing
     - pass: +28.2 ps shard, +50.4 ps top, flat +28.5 ps
   * - R7
     - medium
     - At a write-back delay of 40 cycles the 32-entry table fills in 2.3% of shard-cycles and throughput stays under 2.
     - The workload's write-backs come 20 cycles after dispatch, and ``test=full`` fills the table on purpose.
     - bench ``test=workload``
     - pass: 2.000 lookups a cycle
   * - R8
     - medium
     - A round-robin collector loses a slot whenever both lanes hit one shard, and the backlog drifts until ingress stalls.
     - A queue for each shard, two results a cycle from one queue, lanes filled from the longest queues.
     - bench ``test=workload``
     - pass after the collector rework (three entries a queue)
   * - R9
     - medium
     - A reset of the block alone: old credit pulses raise counters past 4, and a stale write-back frees a new entry.
     - Engine pool reset with the block, credits ignored during reset and scrub and saturating, unmatched write-backs dropped.
     - bench ``test=reset_mid``
     - pass
   * - R10
     - medium
     - The synchronous reset does not reach flops behind clock gates whose enables are low.
     - Every clock gate's enable includes the reset.
     - bench ``test=reset_mid``, gate- level runs from a random start, netlist reset from an unknown state
     - pass; gate-level runs pass but e1; no control output unknown after reset
   * - R11
     - medium
     - Sizes did not add up: 408 um of shards in a 400 um centre, the chain table in an 11 um strip, the clock pin off the channel.
     - Die about 468 x 238 um, chain table beside the banks, clock pin in the channel.
     - floorplan stage, own floorplan check
     - pass
   * - R12
     - medium
     - Neither level's IR run counted the drop along shard M6 between sparse M7 straps.
     - M7 straps every 10.8 um over the shards, the shard's run fed at the landing points.
     - sign-off ir at both levels
     - pass: shard 0.53%, top 1.55% VDD and 1.58% VSS
   * - R13
     - medium
     - Point-to-point write-backs put 1,960 wires through a 1,360-track spine.
     - Lookup and write-back lanes are broadcast buses, spine 48 um with no M6 straps.
     - top global route, congestion map
     - 1 track of global-route overflow, detailed route clean

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 8

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - S1
     - high
     - A released packet at S1 takes the context of a new packet of its flow id that is only being parked at S2.
     - S2 writes no bank, so S2 results are not in the forwarding set. A released record reads the merge from the write buffer.
     - bench ``test=chains``, pipeline model
     - pass (bench and model)
   * - S2
     - high
     - Both lanes wait for an engine's credit while that engine's tail-calls wait behind them for ``tc`` ready: a deadlock.
     - The pool returns a credit when the engine finishes the word and queues its own tail-calls (integration notes).
     - bench ``test=tailcall``, message model
     - pass (bench and model)
   * - S3
     - high
     - Two packets park in one cycle against a park store with one write port.
     - A park write queue of 4, reserved at S0, and a written flag that a release waits for.
     - bench ``test=race``, pipeline model
     - pass (bench and model)
   * - S4
     - high
     - Reads always win a bank, so a buffer full of updates and merges overflows and a merge is lost.
     - Only merges write the banks. A bank serves its oldest write first at 2 or more entries, and ``sw`` ready falls before a buffer can overflow.
     - bench ``test=backpressure``, pipeline model
     - pass (bench); model shows it only with a 1-entry buffer
   * - S5
     - medium
     - Two packets of one flow on different lanes overtake each other.
     - Order is kept within a lane only. The parser must keep a flow on one lane.
     - bench per-lane order check
     - pass
   * - S6
     - medium
     - It was not defined whether a configuration response spends a credit.
     - The response goes to the engine that the command names and spends one of its credits.
     - bench ``test=config``
     - pass

Known erratum
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 8

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - E1
     - high
     - A write-back in the shard's write-back register during the S1 cycle of a new packet of the flow id frees the entry, and the packet goes on with the old context.
     - None in the frozen design. ECO 1 adds the write-back register to the forwarding compare beside the banks.
     - bench ``test=e1``, pipeline model
     - fails as known

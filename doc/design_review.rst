Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
each given only the requirements and the plan. Each finding below is a failing
case worked through the plan, and the plan was changed as the fix column says.
A second review of the plan, also from the documents alone, gave the cases S1 to
S6. E1 is the known fault that the requirements name, kept in the frozen design.

The result column gives the state of the covering test or run at the commit
named in the README (bench runs, the protocol models, and the whole sign-off
runs of r29).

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
     - pass: +41.3 ps shard, +48.3 ps top, flat +29.2 ps
   * - R7
     - medium
     - At a write-back delay of 40 cycles the 32-entry table fills in 2.3% of shard-cycles and throughput stays under 2.
     - The workload's write-backs come 20 cycles after dispatch, and ``test=full`` fills the table on purpose.
     - bench ``test=workload``
     - pass: 2.000000 lookups a cycle on seed 1
   * - R8
     - medium
     - A round-robin collector loses a slot whenever both lanes hit one shard, and the backlog drifts until ingress stalls.
     - A queue for each shard, two results a cycle from one queue, lanes filled from the longest queues, and a head passed over in four cycles that take a result goes first.
     - bench ``test=workload``, ``test=throughput``, ``test=lone_result``
     - pass: 2.000000 lookups a cycle in every window of seeds 1 to 48, a lone result dispatched within 62 cycles (run r30); seeds 49 to 1,002 miss 2.0 by one to three descriptors in 27 of 2,862 windows (run r31)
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
     - pass: shard 0.56%, top 1.54% VDD and 1.59% VSS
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
     - A park write queue with four places reserved at S0 (three registers, its largest occupancy), and a written flag that a release waits for.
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

Findings on the built design
----------------------------

A reading of the built design at the first RTL freeze (its layouts of runs
r12 and r13) gave D1 to D7. D1 changed the RTL after that freeze, and the new
freeze is named in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 8

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - D1
     - medium
     - The fourth register of the park write queue and the fourth entry of each bank write buffer can never hold data, so 642 flip-flops and their selects serve nothing. The result FIFO's read pointer has a redundant term.
     - Queue and buffers sized at their largest reachable occupancy, derived in the specification (Shard pipeline): three for the queue and four for each buffer. The read-pointer term is gone.
     - pipeline model invariants, testbench occupancy assertions, ``make bench-depth``
     - pass: both invariants hold and fail with one entry fewer at the model's sizes (its buffer reaches three with two flow indexes); ``bench-depth`` fires on both copies at the RTL's bounds; every bench run passes but e1
   * - D2
     - low
     - The workload printed its throughput with three decimals, so 19,999 descriptors in 10,000 cycles passed a goal of 2.0 as 2.000.
     - The exact ratio with six decimals, the figure and stall count of seeds 1 to 8 in the specification, and the cause of each stall in run record r15.
     - bench ``test=workload``, seeds 1 to 8
     - seeds 1 to 8: 2.000000 each (r29; seed 6 gave 1.999900 before the room of three, r15); ``test=throughput`` holds 2.0 in every window of seeds 1 to 48 (r30), and in 2,835 of 2,862 windows of seeds 49 to 1,002 (r31)
   * - D3
     - medium
     - The top grew from 17,783 synthesized cells to 45,536 routed, the shard from 39,169 to 52,589, with no account of the added cells.
     - Breakdown by kind and region (run record r16). Scan chains were stitched before the clock tree, so most links crossed leaf clock nets and needed hold buffers in shift. They are now regrouped by leaf net after the tree.
     - ``make cell-growth``
     - routed cells: shard 52,589 to 44,814, top 45,536 to 43,814; scan-link hold buffers 5,261 to 657 and 2,800 to 151 (r16). Ingress hold and ``load_slew`` buffers stay, listed in the README
   * - D4
     - medium
     - ECO 1 extends the one-cycle S1 path, and nothing showed that the frozen layout leaves it room.
     - S1 and merge path slack at SS and the forwarding column's density measured on the frozen shard (specification, ECO 1).
     - ``make s1-paths``
     - S1 +123.3 ps, merge +77.0 ps, column 55% full; no blockage needed (r17)
   * - D5
     - low
     - The shard's sign-off configuration called 0.765 ns 35% of the period.
     - It is 65% of the period, outside the shard.
     - reading
     - fixed
   * - D6
     - low
     - The committed pictures showed mostly the supply grid.
     - Placed pictures of both levels with the main units coloured, used in the specification's floorplan section.
     - ``make unit-pictures``
     - pictures of run r17 in the specification, section Floorplan
   * - D7
     - low
     - ``make model`` needs rumur, which the README's build list did not name.
     - The build list names it.
     - reading
     - fixed

ECO 1 review
------------

The section ECO 1 of the specification was reviewed before the patch was
written, from the requirements, the specification and the interface, by
working concrete cases through it. Only faults shown by a concrete case are
listed. Each finding changed the section as the fix column says.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 8

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - F1
     - medium
     - The section reserved its 60 ps on the S1 paths, but the new path is the merge path (69 ps of slack to the write buffers in the layout of run r12) plus one select. With a select of 57 to 112 ps at SS, little or nothing is left.
     - The budget is taken on the path from the write-back registers to the S1 registers. The merged bit passes exactly one AND-OR gate, the priority is taken on the early match signals, and the merged bits' drivers may be resized.
     - ECO timing at SS of ``u_wb_merge*`` and ``forward_row`` to ``s1_context*``; bench ``test=e1`` on the ECO netlist
     - r21: write-back registers to S1 +15.4 ps, write-buffer registers to S1 +29.0 ps, chain entry to S1 +8.3 ps at SS (flow timing); e1 passes in the ECO's bench and gate-level runs. The 91 ps expected were not kept (specification, ECO 1, Result)
   * - F2
     - low
     - A context read taken at ``lk0`` one edge before a write-back of its flow id at ``sw0`` returns the merged context with ECO 1 and the old one in the frozen design, while the section said nothing else at the ports changes.
     - The interface's table of requests that meet and its Configuration section give the new window.
     - bench ``test=race``, the write-back swept from two edges before to three after the read, on both lanes
     - frozen design pass; patched RTL and the ECO's routed netlist pass with ``+eco1`` (r19 sign-off bench and gatesim)
   * - F3
     - low
     - Only 69 of the 256 S1 registers lie in the forwarding column, so selects placed there would add up to 100 um of wire to the merged data path.
     - Each select is placed beside the S1 register that it drives.
     - distance of each new select to its register after the ECO placement (``scripts/eco_select_distance.py``)
     - not met as written: the selects stand at the mean of their pins, median 11.4 um from their register against 7.4 um for the frozen select (largest 91.2 um); the S1 path meets timing (r21)
   * - F4
     - low
     - Two write-backs of one index taken on both lanes at one edge both match the S1 slot, and the lane choice was undefined.
     - Lane 1 is taken, as the write buffer's order has it.
     - bench ``test=e1``, case of two write-backs of one index
     - patched RTL and the ECO's routed netlist pass (r19, r21); the frozen design fails e1 as known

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

Surviving mutants
-----------------

The draw of run r29, on the RTL with the lane turn, the room of three and the
readies' reset, numbers M107 as 108 and M8 as 9; M31 and M19 keep their
numbers. The sign-off's mutation analysis left four mutants of its draw alive in
release 1.1: two at the shard (in ``flow_shard_no_e1`` and
``flow_shard_eco1``) and two at the top (in ``bianca_disp_no_e1`` and
``bianca_disp_eco1``). Each was worked through from the interface document
before a test was written, to find what it changes at the ports and the
traffic that shows it. A mutant that no traffic can show is answered by a
proof, ``make mutant-proofs``: the equivalence checker compares a copy with the mutant's line
rewritten against the design at the ports of a unit, from reset, with every
register free and every unknown of the design free. Each proof stands beside
a copy with a change that must show, and that copy must be found different.

.. list-table::
   :header-rows: 1
   :widths: 5 14 24 27 22 8

   * - Id
     - Place
     - Mutation
     - Effect at the ports
     - Test or proof
     - Result
   * - M31
     - ``flow_shard``, ``rtl/shard/flow_shard.v`` line 303 (``room``)
     - bit 0 of bank 1's next write-buffer count inverted in the write-back room sum (``buffer_count_next[3]``)
     - A bank whose buffer keeps one entry (a lookup of the bank in S0 holds it) and takes a pair on both lanes still shows room, so a second pair is taken at the next edge. The buffer would hold four of its three entries, the 2-bit count wraps, and the merges in it never reach the bank: the next packet of those flows is dispatched with the context from before its write-back. The other inverted values only lower the ready for a cycle.
     - bench ``test=occupancy``, write-back room case in every bank; ``make bench-mutants``
     - caught in release 1.2. With the room of three and four buffer entries (run r29) the mutant survives the draw again. By our reading it lets a buffer of three take one write-back more, and with two or more entries the buffer drains one in the next cycle, so no buffer exceeds four and only the edges at which ``wb_ready`` falls move, which the interface leaves open. With the bench's probes the mutant passes ``occupancy``, ``workload``, ``full`` and ``chains`` with write-buffer peaks of at most four. We found no test at the ports that catches it, and no proof has been made (listed in ``signoff/pending`` under ``bench_mutants``)
   * - M107
     - ``flow_shard``, ``rtl/shard/chain_table.v`` line 259 (``u_chain.g_entry[14].u_list_gate``)
     - ``~reset_n`` inverted in the list clock-gate enable of chain entry 14
     - The gate is open whenever the shard is out of reset and closed during reset, so entry 14's head and tail keep their values through a reset. Both are read only while the entry has parked records, and the first park after a reset writes both, so the stale values never reach a port.
     - ``make m107-proof``, a formal proof in two parts at the chain table's ports, with two conditions on its slots, the first proved at the shard, the second broken without the write-back rule; ``make m107-induction``, the second condition and the mutant at the shard's ports under the rule; ``make bench-chain`` checks both conditions in every bench run; ``make mutant-proofs`` (``shard_m107``), the whole shard
     - proved at the chain table's ports under the two slot conditions, and the park store reads no tail outside a park that appends (``shard_m107_park``); the first condition is proved at the shard; the second is checked by simulation, fails without the interface's write-back rule (``release_bad``), and follows from a lemma set that is not yet proved inductive (12 of 40 lines without an answer); the whole shard's equivalence check gives no answer. Listed as open (section Mutant 107)
   * - M8
     - ``bianca_disp``, ``rtl/top/prog_table.v`` line 24 (``u_prog_table1.banks[1].u_bank.enable``)
     - ``read`` stuck at 1 in ``read & selected``
     - Bank 1 of lane 1's table is read in every cycle in which the read index names it, whether or not a read was asked for. The macro then gives a word in cycles after which no read was asked for, and the lane uses a table word only in the cycle after its own read, so no port changes. This is the sign-off's class of reads that no output uses, which its analysis did not finish at the top.
     - ``make mutant-proofs``, lane side and table side
     - proved: the lane gives the same ports when every table word outside the cycle after a read of it is replaced by zero (``top_m8_lane``), and the mutated table gives the design's entry in every cycle after a read of it, so the two parts together leave every port as it is, with the macro's own model and both designs powering up alike (``top_m8_table``); a copy whose bank 1 is never read differs (``top_m8_table_unread``)
   * - M19
     - ``bianca_disp``, ``rtl/top/dispatch_lane.v`` line 159 (``u_dispatch_lane1.u_dispatch_gate``)
     - clock-gate enable of the dispatch register stuck at 1
     - The dispatch register loads every cycle instead of only on a dispatch, so ``dsp1_data`` changes while ``dsp1_valid`` is low, where the interface leaves it undefined. The word of every dispatch is the same.
     - ``make mutant-proofs`` (``top_m19``), dispatch lane 1 with ``dsp_data`` compared while ``dsp_valid`` is high
     - proved equivalent; with ``dsp_data`` compared in every cycle the same run finds the difference (``top_m19_raw``)

Mutant 107
~~~~~~~~~~

The equivalence checker gives no answer on the whole shard (no relation
between the registers within 900 s in ``make mutant-proofs``, 1,500 s in runs
of its own). The answer was then sought at the two units that the mutant's
values pass through, the chain table, whose slot tails are the only outputs
that read entry 14's tail, and the park store, the only reader of those
tails (``rtl/shard/flow_shard.v``, ``u_chain`` and ``u_park``).

* Park store (``make mutant-proofs``, ``shard_m107_park``): the equivalence
  checker finds the park store with each slot's tail replaced by zero outside
  a park that appends to a list (``tests/proofs/park_view.v``) equivalent
  from reset to the park store as it is; with both tails zero in every cycle
  it finds them different (``shard_m107_park_zero``).
* Chain table with free slots (``shard_m107_chain``): with every input free,
  the mutant differs from the design at the tails as the park store reads
  them. Free slots can give two valid entries one flow index (a slot's
  release naming any entry with any index, or both slots of one cycle with
  one index); a search of that index then hits a parked entry and entry 14,
  and the tail is the OR of both. The shard does not give such slots, so
  the proof keeps them out.
* Chain table with the slots that S2 gives (``make m107-proof``,
  ``tests/proofs/m107/chain_m107.sv``): the design's table and the mutant's
  take the same inputs from flip-flops, power up alike and start from a
  reset of four cycles, after which the reset may come again at any cycle.
  Two conditions keep the slots to what the shard gives: the two slots of
  one cycle carry different flow indexes (S0 issues at most one operation a
  bank, the bank being the index's low two bits), and a released record
  re-enters its own chain entry, which is valid and holds the record's flow
  index. The equivalence checker gives no answer on this view either
  (``shard_m107_kept``, 1,630 s, run only when named), so the proof uses
  open formal tools. Part 1 proves by 1-induction (SymbiYosys with z3)
  that no two valid entries of the design's table hold one flow index, for
  a free constant index. Part 2 takes that for the two slots' indexes (at
  most one hit per slot) and proves the ports alike, each tail compared as
  the park store reads it, by signal correspondence in ABC, with the lemmas
  that every register of the two tables is alike except entry 14's head and
  tail, and that those are alike or entry 14 holds no parked record and no
  pending release. The clock gates are turned into the enables of their
  flip-flops before the proof, by the script, which is exact here because
  every gate's enable comes from flip-flops of the one clock.
* Copies that must fail, each seen to fail: part 1 on a table whose slot 1
  allocates without searching (``unique_bad``, a bounded run finds two
  entries with one index at step 7); part 2 with the mutation in entry 0 and
  the tails compared in every cycle (``ports_raw``), and with entry 0's list
  gate open only in reset (``ports_stuck``).
* The first condition at the shard (``make m107-proof``, ``slots``,
  ``tests/proofs/m107/slots_shard.sv``): with every input of the shard free,
  scan and test mode off and the macros cut out, so that their outputs are
  free too, 1-induction proves that from the first clock edge with the
  shard's reset register low the two slots of S0 and of S1 are never both
  valid in one bank, on the frozen RTL and on ECO 1's copy. A copy whose
  reset sets both S1 slots valid fails at step 1 (``slots_bad``).
* Both conditions in the bench (``make bench-chain``): every bench run,
  frozen and with ECO 1, runs with a monitor at each shard's S2
  (``tests/proofs/m107/chain_monitor.sv``) that checks the two slots are in
  different banks, that a release names a valid entry holding its index,
  and that no two valid entries hold one index. Copies of the RTL that
  break each condition fail it first (a release issued with the entry next
  to its own; lane 1 issued in the bank of lane 0).

* The second condition at the shard (``tests/proofs/m107/release_shard.sv``):
  every input of the shard free except that write-backs keep the rule of the
  interface specification (section Packet descriptors: exactly one
  write-back for each dispatched packet, and the engine pool reset with the
  block), scan and test mode off and the macros cut out, the park store's
  record macro modelled by the flow index that each record was written
  with. The rule is kept by a ghost bit a chain entry, set when a packet
  result of the entry's flow index leaves ``rs_data`` and cleared when its
  write-back is accepted: a write-back is accepted only for an index whose
  entry has the bit, and the two lanes of one cycle never carry one index.
  The assertion ``ghost_flow`` ties this to the port rule itself, for a free
  flow index that stays constant (packet results of that index out of the
  shard since its reset, less its write-backs accepted, equal the entries of
  that index with the bit). The 1-induction has 3,027 assertions on 40
  source lines: the condition, the first condition, one valid entry at most
  for an index, the reservation counters against the operations in flight,
  the result FIFO's pointers and credits, the release stages, for each valid
  entry exactly one holder (its ghost bit, one packet result in the FIFO,
  one accepted write-back, or one release in flight), and the park store's
  lists (each allocated record owned by a parked entry, with a rank in its
  list, the next pointers, the write queue). It is split into one solver
  run a source line, each asserting its line and assuming, through a
  register, every assertion one cycle earlier (``make m107-induction``,
  ``release``). In run r28, 28 of the 40 lines were proved, the condition
  itself among them, so the condition follows in one cycle from the lemmas;
  12 lines gave no answer within 100 minutes each (the entry and record
  counters, the one-holder count, the lists' ownership, ranks and next
  pointers, the held indexes and the write queue). The lemma set is
  therefore not shown inductive, and the condition is not proved.
* Without the rule (``make m107-proof``, ``release_bad``, on a copy whose
  scrub ends after six rows so that a bounded run reaches traffic), the
  condition fails at step 18: two write-backs of one flow index for one
  dispatched packet free the entry while its release is in flight, and the
  release then enters the freed entry. Equivalence at the shard's ports
  with free inputs, as ``shard_m107`` asks, therefore rests on traffic that
  the interface forbids, and may not hold; no counterexample at the ports
  was sought. With the rule, a bounded run reaches a release in S2 at step
  20 (``release_cover``), so the rule leaves the condition something to
  check.
* Mutant 107 against the design at the shard's ports under the same rule
  (``make m107-induction``, ``shard_rule``): the two shards take the same
  inputs, the mutant's macro outputs are tied to the design's, and the two
  power up alike. Beside the 40 lines above, the goal (every port alike from
  the first reset, ``rs_data`` while ``rs_valid`` is high), the lemma that
  entry 14's list is alike or the entry neither parked nor pending after the
  first reset, and 51 lemmas that the registers of each unit are alike in
  both shards in every cycle, entry 14's head and tail only before the
  first reset. Run r28 ran these 53 lines (the 40 in common are those of
  ``release``): 46 were proved from all lines one cycle earlier, among them
  the register lemmas of the park store, the result FIFO, the lookup
  queues, the S0 to S2 registers and the counters; the goal, the entry 14
  lemma and the register lemmas of the chain table and of the four bank
  schedulers gave no answer within 30 minutes. The bounded run that must
  find a port difference, on a copy whose entry 0 list gate opens only in
  reset (``shard_rule_stuck``), gave no answer within 2,400 s.

What stays open. The second condition is checked by simulation in the
bench's traffic and follows from the lemma set above, but that set is not
proved inductive: 12 of its 40 lines gave no answer, and 7 of the 53 lines
of the comparison at the shard's ports, the goal among them. The
shard-level equivalence with free inputs rests on the forbidden double
write-back and may not hold. Mutant 107 therefore stays listed as open.

Run r30: the result collector bounds every result's wait, the top laid out again
================================================================================

Tests at the block's ports showed that a packet result could wait in the
top's result collector for as long as the other shards kept their queues
longer. The fault was in the RTL of commit ``e3e845a`` and of release 1.2
(``15ae831``), frozen and with ECO 1 alike, since ECO 1 does not touch the
top. This run mends the collector, adds a test for it and one for a mutant
that the new draw left alive, lays out the top again from synthesis over the
unchanged shard, and signs off all four configurations, with the project's
own checks and flat timing.

Cause and mend
--------------

``result_collect`` offered lane 0 the head of the longest queue and lane 1
the same queue when full, or else the longest other queue. While dispatch
waits for credits, the shards that get traffic hold more results behind
their queues, so those queues stay at two or three entries and a queue
holding one result is never the longest. With both lanes offering a packet
every cycle to three shards and credits back 80 cycles after dispatch, a
lone packet of the fourth shard waited 527 to over 2,000 cycles.

Each queue now counts the cycles that took a result but not its head, in
three bits. At four (``PATIENCE``) the head is overdue, and lane 0 is offered
the overdue heads before any other, round-robin from a pointer of their own.
A head is thus taken within four more cycles that take a result, eight in
all. Lane 1's offer is unchanged, so full queues of busy shards still drain
two at a time.

We first tried alternating longest first with round robin among the
non-empty queues in every other cycle that takes a result. It bounded the
wait (at most 60 cycles in ``lone_result``)
but cost throughput: in ``throughput`` 2 of the 18 windows of seeds 1 to 6
fell short (1.999900 and 1.999700), and a run from seed 5 lost windows on
seeds 5, 8 and 9. The stall report named the cause, a shard whose queue was
full and whose ``rs_ready`` stayed low while the rotating turn took results
from shorter queues (``no result slot in rs_out``). That layout was built
and discarded.

Tests
-----

``lone_result`` (tb/README.rst, section Results of a quiet shard) feeds
three shards from both lanes with credits back 80 or 40 cycles after
dispatch, and offers one packet of a new flow of the fourth shard at cycle
600 or 630, in 32 parts, each from its own reset. A packet must be
dispatched within 100 cycles of its acceptance. It shares the sign-off run
of ``tailcall`` and ``engine_share``.

================  ==============================================  ============================
Run               Collector of ``e3e845a``                        Mended collector, seed 1
================  ==============================================  ============================
``lone_result``   fails: 3 of 32 packets dispatched after 527,    passes: 13 to 15 cycles in a
                  1,229 and 1,879 cycles, 29 still waiting        burst of credits, 62 in the
                  2,000 cycles after acceptance                   gap between bursts, 13 to 24
                                                                  with credits after 40 cycles
================  ==============================================  ============================

On the mended RTL, in unoptimized builds of the bench with its probes,
``lone_result`` gives at most 62 cycles on seeds 1 to 8, ``throughput``
gives 2.000000 in all 144 windows of seeds 1 to 48, the workload 2.000000 on
seeds 1 to 8, and ``latency`` 9 and 2 cycles. ``engine_share``'s longest
waits are 351 and 349 cycles, under its bound of 600.
Every other run passes at seed 1, e1 aside, which fails as known on the
frozen RTL.

The new top RTL shifted the sign-off's draw of mutants at the top. Its
control set drew mutant 108, which sets ``~go0`` to 1 in ``issue_ctrl``'s
``pass_turn`` while lane 1 has the turn, and every run left it alive in the
CI run of ``763fccd`` (control 19 of 20 without e1). The mutant hands the
turn back to lane 0 in a cycle in which both lanes issue. The interface
leaves the order between lanes free and the lanes still share a bank within
``lane_share``'s bounds, so only a check of the turn itself catches it.
``lane_turn`` now brings packets of both lanes to S0 of each shard in
planned cycles, in five patterns, and compares the order of their dispatches
with the order the specification's turn gives (20 parts). It passes on the
design, frozen and with ECO 1, and fails on the mutant in patterns 1 and 5
of every shard. ``make bench-mutants`` holds it as ``t108``. It shares the
sign-off run of ``chains`` and ``lane_share``. In the CI run of ``5b9195b``
the top's draw without e1 gave 28 of 30 and 20 of 20 (9 and 19 survive, as
before, both proved).

Layout
------

Only the top's RTL changed, so the shard's layout, views and ECO 1 stayed
as run r29 left them: the final DEFs of the frozen and the ECO'd shard are
``133112fb`` and ``2cad5134`` as before, and ``make eco`` left the ECO'd
shard's files as they were. The top ran from synthesis on eight pinned
threads. The shard's timing views were already written in one session for
each corner and without the SDC's driving cells (``flow/abstract.tcl``), as
the sign-off's notes on closing now ask, so nothing changed there.

With the rotating rule the collector held the top's worst path in the
flow's final report (``u_result_collect.count`` into lane 0's program table,
+26.4 ps). With the overdue rule the worst path in that report runs from
a shard's scan output to the block's ``scan_out`` ports (+49.4 ps).

====================================  ================  ================
The top                               run r29           run r30
====================================  ================  ================
cells, synthesized / routed           17,930 / 30,246   17,999 / 30,326
flip-flops                            5,560             5,574
hold buffers                          3,660             3,644
cell area                             4,454.2 um2       4,501.5 um2
setup / hold, sign-off                +65.6 / +13.6 ps  +84.8 / +13.2 ps
own power share, frozen / ECO 1       35.35 / 35.40 mW  35.89 / 35.96 mW
power, frozen / ECO 1                 202.62 / 203.90   203.17 / 204.45
                                      mW                mW
IR drop                               1.41%             1.71%
wire length                           586,626 um        595,129 um
flat SS setup / FF hold, frozen       +54.6 / +15.3 ps  +60.4 / +15.3 ps
flat SS setup / FF hold, ECO 1        +13.9 / +15.3 ps  +13.9 / +15.3 ps
flat SS insertion / skew, frozen      437.5 / 80.7 ps   431.6 / 81.2 ps
flat SS insertion / skew, ECO 1       450.8 / 94.1 ps   445.0 / 94.6 ps
====================================  ================  ================

The own power share comes close to its goal of 36.0 mW (0.04 mW left with
ECO 1). The flat ECO skew keeps 5.4 ps to its limit, with the same latest
sinks as in run r29 (chain-entry copies of the shards at 445.0 ps) and a
program-table memory earliest at 350.4 ps.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran at ``5b9195b`` on eight pinned
threads (``FLOW_CPUS=7-14``): the four configurations, then ``make flat
netsim eco-flat eco-netsim check-floorplan count-cells``, exit 0. A first
whole run at ``763fccd`` was stopped during its first configuration, when
the CI run showed the top's control survivor above, so the recorded run
includes ``lane_turn``. Before it, a partial run of the top's layout checks
on the same layout passed every one (``--only`` with ``drc``, ``lvs``,
``slack`` and the rest, in a folder of its own). Excerpt:
runs/r30_signoff.txt.

====================  ========================================  ========================================
Configuration         run r29                                   run r30
====================  ========================================  ========================================
``flow_shard``        OPEN, 24 passed, E1's rows                OPEN, 24 passed, E1's rows
``bianca_disp``       OPEN, 24 passed, E1's rows and levels;    OPEN, 24 passed, E1's rows and levels;
                      goals 7 of 7                              goals 7 of 7
``flow_shard_eco1``   PASS, 29 passed                           PASS, 29 passed
``bianca_disp_eco1``  OPEN, 28 passed; only the ``tool:`` rows  OPEN, 28 passed; only the ``tool:`` rows
                      (frozen and its five goals)               (frozen and its five goals)
====================  ========================================  ========================================

The shard's figures are those of run r29 to the last digit: setup and hold
+26.4 / +15.1 ps frozen and +22.3 / +15.2 ps with ECO 1, 1,676 cells added,
90 resized, 35 moved and 9,664 nets rerouted, IR drop 0.53%. The top's
bench figures changed where runs share a process with a new test:
``engine_share`` gives 396 / 308 cycles and ``lane_share`` 704 and 710
descriptors, ``lone_result`` 62 cycles and ``lane_turn`` 20 of 20 parts.
Every project check passed on both hierarchies: scan chains (8 a shard of
1,260 flops, 36 in all, at most 1,393), the scan shift, the netlist reset,
flat timing in both modes at SS and FF, ``make check-floorplan`` and
``make count-cells`` (SLVT 3.4% and 6.2%).

After the recorded run: ``make bench-mutants`` gives ``t108`` killed by
``lane_turn`` and ``m31`` alive, as listed, on the frozen RTL and on ECO 1's
copy. The four-state runs of ``lone_result`` and ``lane_turn`` in the
simulator passed (62 cycles, 20 of 20). ``make handoff`` wrote 29 views
for each set, and all 24 SDC read-backs passed, with a largest residual of
0.002 ps. The top's proofs of ``make mutant-proofs`` (``top_m8_lane``,
``top_m8_table``, ``top_m19``) ran again on the new RTL and are equivalent,
and their copies that must differ are different. After the recorded run, ``flow_shard_eco1`` with ``--release`` gave SIGNOFF
PASS with 30 checks, its record check passing on the recorded
``runs/signoff.csv``. ``bianca_disp_eco1`` was not run with ``--release``,
where its ``tool:`` rows fail. The reasons in ``signoff/pending`` now cite
the CI of ``5b9195b`` and run r30; the recorded run read them as they stood
before, with the figures of the CI of ``8c02cb0``, which the CI of
``5b9195b`` repeats.

Not run or not met
------------------

* ``bianca_disp_eco1:frozen`` and its five goals stay on their ``tool:``
  rows: the sign-off refused the start again ('frozen.start is the final
  layout itself').
* ``make bench-mutants`` fails on mutant 31, which the draw leaves alive.
* The shard's routed counts, 48,949 and 50,625 cells, stay over the locked
  46,000.
* ``make mutant-proofs`` ran only its top proofs; ``shard_m107`` was not run
  again, and it gave no answer in earlier runs. ``make model`` was not run:
  the Murphi models cover the shard, which did not change.
* The bound of ``lone_result`` keeps 40 of its 100 cycles as an allowance
  (tb/README.rst), and the collector's bound of eight cycles that take a
  result rests on reasoning, not on a proof.
* The edge rates into the shards (``make pin-paths``) and the distance of
  ECO 1's selects from their registers were not measured again.

CI: ``.ci/run`` on a clean clone of ``5b9195b`` with an empty HOME passed,
17 steps and 0 failed, in 102 minutes (``make m107-proof`` 1,482 s, ``make
bench-chain`` 2,960 s). Its draws without e1 gave 29 of 30 and 19 of 20 at
the shard and 28 of 30 and 20 of 20 at the top, with coverage of 98.8% /
98.8% and 99.4% / 99.1%.

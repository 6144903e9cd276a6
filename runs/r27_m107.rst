Run r27: shard mutant 107 after release 1.2
===========================================

Release 1.2 left shard mutant 107 (``rtl/shard/chain_table.v`` line 259, the
reset term of chain entry 14's list clock-gate enable inverted) neither
caught nor proved. Run r27 is the set of proof and bench runs that answer it
in part, from commits ``3be27f1`` to ``27518e7``. The RTL, the testbench's
runs, the flows and the layouts are release 1.2's; no sign-off run was made.
The reasoning is in doc/design_review.rst, section Mutant 107.

What was run
------------

* ``make m107-proof`` and ``make bench-chain`` as steps of ``.ci/run`` in a
  clean clone of ``27518e7`` with an empty HOME (the CI run of this record).
* ``make bench-chain BENCH_RTL_ROOT=build/eco1/rtl BENCH_ECO=1
  BENCH_DIR=build/tb_eco1`` in the working copy at ``e014276`` (ECO 1's RTL).
* ``signoff run signoff/bianca_disp_eco1.toml --only frozen`` on release
  1.2's layouts, to try the ``tool:`` row again: OPEN with the same refusal,
  'frozen.start is the final layout itself'.
* ``make mutant-proofs`` in the working copy at ``3be27f1``'s scripts
  (default budget of 1,800 s a proof), and ``shard_m107_kept`` on its own
  at the same scripts.

Tools: Yosys 0.69+post with its SystemVerilog frontend, SymbiYosys 0.68,
z3 4.13.3, Yices 2.7.0, the ABC built with Yosys, Verilator 5.046, and the
equivalence checker of tools/README.rst.

Results
-------

``make m107-proof``:

=================  ========  =========================================================================  ========
Run                Expected  Engine and what it found                                                   Result
=================  ========  =========================================================================  ========
``unique``         PASS      1-induction, z3: at most one valid entry with any one flow index           pass
``unique_bad``     FAIL      bounded, yices: slot 1 allocating without a search, two entries share      pass
                             an index at step 7
``ports``          PASS      signal correspondence: 4,280 power-up values tied, the property's output   pass
                             constant 0
``ports_raw``      FAIL      tails compared in every cycle, mutation in entry 0: bmc3 finds the         pass
                             difference in frame 6
``ports_stuck``    FAIL      entry 0's list gate open only in reset: bmc3 finds the difference in       pass
                             frame 7
``slots``          PASS      1-induction, z3, whole shard with free inputs and the macros cut out,      pass
                             frozen RTL and ECO 1's copy
``slots_bad``      FAIL      reset setting both S1 slots valid: fails at step 1, frozen and ECO 1       pass
=================  ========  =========================================================================  ========

The netlists have 128 clock gates (the chain table's copy and list gates of
both tables) with 256 flip-flop cells behind them, and the shard's 86 gates
with 123 cells (98 and 175 with ECO 1). ``make m107-proof`` took 1,328 s in
the CI run.

``make bench-chain``, frozen RTL and ECO 1's copy alike:

================  ================  =============  ========  ======================
Run               Condition errors  Two slots met  Releases  Bench
================  ================  =============  ========  ======================
workload          0                 2,215          465       pass
latency           0                 0              0         pass
chains            0                 182            718       pass
race              0                 548            1,198     pass
full              0                 372            2,278     pass
reset_table       0                 23             14        pass
reset_mid         0                 85             51        pass
config            0                 100            49        pass
backpressure      0                 187            377       pass
tailcall          0                 21             122       pass
occupancy         0                 12             16        pass
e1                0                 0              20        frozen: fails (E1); ECO 1: pass
================  ================  =============  ========  ======================

The copy that issues a release with the entry next to its own fails the
release condition first (cycle 438,000 ps, shard 0); the copy whose lane 1
may issue in lane 0's bank fails the two-slot condition first (1,273,000 ps,
shard 1).

``make mutant-proofs``: every proof and every copy that must differ as
expected, with ``shard_m107_chain`` (free slots: different),
``shard_m107_park`` (equivalent) and ``shard_m107_park_zero`` (different)
new; ``shard_m107`` again without an answer (frozen: no relation between
the registers in 1,641 s, and with ECO 1 in 1,684 s). ``shard_m107_kept`` (the chain table with the
slots that S2 gives): no answer in 1,630 s. Excerpt in
tools/logs/mutant_proofs.txt.

Tried and dropped
-----------------

* Gated clocks in the solver (each clock gate's latch modelled, the clock
  turning at every solver step): k-induction with yices gave no answer in
  30 minutes at depths 4 and 8 steps, nor did PDR. The gates were then
  turned into the enables of their flip-flops, which is exact here since
  every enable comes from flip-flops of the one clock.
* One induction with all lemmas, including no two valid entries with one
  index as 496 pairs: no answer in 15 minutes at 32 entries with yices; on
  a copy of the harness with 8 entries the same lemmas closed in 80 s. The
  lemma of one free constant index and the split into two parts followed.
* Part 1 with yices: no answer in 10 minutes; z3 closed it in 23 s.
* Part 2 by k-induction (yices, z3): no answer in 15 minutes at 16 and 32
  entries; signal correspondence after tying the two tables' power-up values
  closed it in a few minutes. Without the tie, at 16 entries, it merged 2 of
  4,314 registers, since the power-up alike was then an assumption of the
  first step only.

What stays open
---------------

* The second slot condition (a release names its own valid entry, which
  holds the record's flow index) is checked by simulation only. Its proof
  at the shard would need the park macros' contents, which the shard's proof
  cuts out, and the interface's rule that a write-back comes only for a flow
  with a packet on an engine.
* The equivalence of the whole shard from reset with free inputs gives no
  answer, and by reasoning may not hold: a second write-back of one flow,
  which the interface forbids, could break the second condition. No
  counterexample was sought.
* The sign-off's mutants figure is unchanged (shard 30 of 30 and 19 of 20
  in control, 107 surviving the draw); it does not know the proof.

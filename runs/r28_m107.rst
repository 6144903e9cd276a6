Run r28: shard mutant 107, the second slot condition at the shard
=================================================================

Run r27 proved mutant 107 (``rtl/shard/chain_table.v`` line 259, the reset
term of chain entry 14's list clock-gate enable inverted) at the chain
table's ports under two slot conditions, and the first condition at the
shard. Run r28 takes the second condition (a released record re-enters its
own chain entry, which is valid and holds the record's flow index) to the
shard, and tries mutant 107 beside the design at the shard's ports, both
under the write-back rule of the interface specification (section Packet
descriptors: exactly one write-back for each dispatched packet; the engine
pool is reset with the block). The RTL, the testbench's runs, the flows
and the layouts are release 1.2's; no sign-off run was made. The reasoning
is in doc/design_review.rst, section Mutant 107; the harness is
tests/proofs/m107/release_shard.sv and the runs are in
scripts/m107_proof.py.

What was run
------------

All runs are on the frozen RTL, in the working copy, at the scripts and
harness of the commit that adds this record (the numbers of source lines
below are of that harness, before the runs ``shard_rule`` and
``release_cover`` were added to it, which moved the later lines by three or
more).

* ``release_bad`` and ``release_cover`` (``make m107-proof`` runs both):
  bounded runs with yices, on a copy whose scrub ends after six rows so that
  traffic starts at step 8.
* ``release``: the 1-induction of the condition and its lemmas under the
  rule, split into one z3 run a source line of assertions, each assuming
  every assertion one cycle earlier (``make m107-induction``), with eleven
  runs side by side and a limit of 6,000 s on the whole; the runs still
  going at the limit were stopped.
* ``shard_rule``: the same with mutant 107's shard beside the design's, the
  goal of every port alike, and lemmas that the two shards' registers are
  alike. A first run, in which the register lemmas held only from the first
  reset on, was stopped: its induction failed at once on the goal and on
  the register lemmas, from a state before the first reset in which the two
  shards differed. The lemmas now hold in every cycle, entry 14's head and
  tail only before the first reset. That second run ran the 53 lines of
  its own, twelve side by side, and was stopped after 38 minutes.
* ``shard_rule_stuck``: the bounded port comparison on a copy whose entry 0
  list gate opens only in reset.

Tools: Yosys 0.69+post with its SystemVerilog frontend, SymbiYosys 0.68,
z3 4.13.3 and Yices 2.7.0.

Results
-------

=====================  ========  ==================================================================  ==========
Run                    Expected  What it found                                                       Result
=====================  ========  ==================================================================  ==========
``release_bad``        FAIL      without the rule, the condition fails at step 18: two write-backs   pass
                                 of one flow index for one dispatched packet, the second while the
                                 release is in flight, free the entry, and the release then enters
                                 it
``release_cover``      PASS      with the rule, a release reaches S2 at step 20                      pass
``release``            PASS      28 of 40 source lines proved, the condition among them; 12 without  no answer
                                 an answer
``shard_rule``         PASS      46 of the 53 lines of its own proved; 7 without an answer, the      no answer
                                 goal among them (below)
``shard_rule_stuck``   FAIL      no answer within 2,400 s (the bounded run was at step 13 of 40)     no answer
=====================  ========  ==================================================================  ==========

``release``, by source line (3,027 assertions; a line proved is proved from
all 40 lines one cycle earlier, so the lines proved hold for every state
that meets the lines not proved):

=========================================================================  ======  ==================
Lines                                                                      Checks  Result
=========================================================================  ======  ==================
the condition (322)                                                        1       proved
the first slot condition at S0 and S1 (327, 328)                           2       proved
the ghost bits are the port rule for a free flow index (331)               1       proved
release stages: fetch and release register, S0, S1, candidate, written     8       proved
flag, no read of a record in the cycle it is written (335 to 347)
write-queue counter and its bound (352, 353)                               2       proved
result FIFO: count, credits, valid, behind, pointers (356 to 360)          5       proved
an invalid entry has no ghost bit, list, pending release or release in     64      proved
flight; a pending entry is parked (391, 392)
one valid entry at most for any flow index (403)                           496     proved
every packet result in the FIFO and every write-back in the merge          8       proved
registers has its entry; the two merges differ (413 to 419)
a free record is not written (436)                                         64      proved
the entry counter against valid entries and packets in flight (350)        1       no answer, 99 min
the record counter against allocated records and packets in flight (351)   1       no answer, 99 min
one holder for each valid entry (390)                                      32      no answer, 98 min
a parked entry's head and tail allocated and its own (394, 395)            64      no answer, 97 min
an allocated record's owner valid and parked, its rank within the list,    256     no answer, 93 to
its held index, its next pointer (438 to 444)                                      94 min
ranks of one owner's records differ (453)                                  2,016   no answer, 86 min
the write queue's records allocated, unwritten and of the owner's index    3       no answer, 69 min
(469)
the write queue's records apart (476)                                      3       not run: its turn
                                                                                   came at the limit
=========================================================================  ======  ==================

The 12 lines were also run alone, each assuming only itself one cycle
earlier, three side by side: ten failed their induction within ten minutes
(350, 351, 390, 394, 395, 438, 441, 453, 469, 476), so they do not stand
alone and need the other lines; 439 and 444 were stopped unfinished. Lines
350, 351 and 390 were also run with yices in place of z3: no answer within
44 minutes.

``make m107-proof`` in a clean clone of ``278b932`` with an empty HOME
passed, every run as expected (the earlier runs of r27, ``release_cover``
and ``release_bad``, and the first condition on ECO 1's copy), in 22 min 50 s
while other proof runs used the machine. ``.ci/run`` in a clean clone of
``11f28fa`` with an empty HOME: 17 steps passed, 0 failed, in 3,162 s
(``make m107-proof`` 1,222 s, ``make bench-chain`` 828 s).

``shard_rule``, the lines of its own (the 40 lines in common are those of
``release`` and were not run again), each proved from all 93 lines one
cycle earlier, twelve runs side by side:

=========================================================================  ======  ==================
Lines                                                                      Checks  Result
=========================================================================  ======  ==================
registers alike in both shards: the park store, the result FIFO, the       46      proved
lookup queues, the write-back registers, the scrub, the counters, the S0
to S2 registers and contexts, the release register, the candidate, the
readies; entry 14's head and tail before the first reset
registers alike: the chain table (less entry 14's list), and each of the   5       no answer, 30
four bank schedulers                                                               to 37 min
entry 14's list alike, or the entry neither parked nor pending, after      1       no answer, 37 min
the first reset
the goal: every port alike from the first reset, ``rs_data`` while         1       no answer, 37 min
``rs_valid`` is high
=========================================================================  ======  ==================

What is open
------------

The condition follows in one cycle from the 40 lines, but 12 of them gave no
answer, so the lemma set is not shown inductive and the condition is not
proved at the shard. At the shard's ports, 7 of the comparison's 53 lines,
the goal among them, gave no answer. Mutant 107 stays open. The bounded runs are a proof of
nothing beyond their depth; ``release_bad`` shows that the condition, and
with it the shard-level equivalence with free inputs, rests on the write-back
rule.

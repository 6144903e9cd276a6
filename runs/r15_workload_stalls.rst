r15: workload stalls, seeds 1 to 8
===================================

``+test=workload`` printed ``lookups_per_cycle`` with three decimals, so a seed
with one stalled lane-cycle (19,999 descriptors in the 10,000-cycle window)
printed 2.000 and met the goal of 2.0. The run now prints the ratio with six
decimals, and the descriptor count and the window's cycle count as ``FIGURE
window_descriptors`` and ``FIGURE window_cycles``. Its pass rule is unchanged.
We ran seeds 1 to 8 on the RTL of commit ``e6d95ba`` (park write queue and
write buffers of three), with the bench's new stall report on
(``+stall_report``, tb/README.rst, Probes inside the shards).

======  ===================  ===========  ============  ========================
Seed    lookups_per_cycle    Descriptors  Stall cycles  Three decimals, before
======  ===================  ===========  ============  ========================
1       2.000000             20,000       0             2.000
2       2.000000             20,000       0             2.000
3       2.000000             20,000       0             2.000
4       2.000000             20,000       0             2.000
5       2.000000             20,000       0             2.000
6       1.999900             19,999       1             2.000
7       2.000000             20,000       0             2.000
8       2.000000             20,000       0             2.000
======  ===================  ===========  ============  ========================

Seed 6 is the only one below the goal, and only seed 6 stalls. Its one stall
cycle is on lane 1, so one descriptor is missing from the window::

    STALL cycle 9972 lane 1: shard 0, whose lk_in 1 holds 6
    STALL   in the 43 cycles since it was empty: lookups of shard 0 from lane 0 16 and lane 1 20, rs_ready low 0, chain entries valid up to 31, none free 6
    STALL   head held 27 cycles: no chain entry 11, no result slot in rs_out 4, bank 0 closed by its write buffer 2,
            bank 2 taken by lane 0 2, bank 3 closed by its write buffer 2, bank 0 taken by lane 0 1, bank 1 taken by lane 0 1,
            bank 3 taken by lane 0 1, both issue slots taken by a release and lane 0 1, no park-queue place 1,
            no result slot in rs_out, the last one taken by a release fetch 1

The last line is wrapped here.

Cause
-----

The stall comes from a burst of shard 0's flows on both lanes. In the 43
cycles before it, shard 0 received 36 lookups, 0.84 a cycle against the 0.5
that a shard gets on average, and 20 of them on lane 1. A chain entry stays
valid from the update stage until the write-back merges, about 27 cycles in
the workload (Bianca-DISP specification, section Testbench figures), so the burst took shard 0's chain table to 31 valid entries of 32,
and for 6 cycles no entry was left to reserve. Lane 1's head comes last at S0,
so it waited whenever lane 0 took the last entry, the last result slots or its
bank. It was held 27 of the 43 cycles: 11 for a chain entry, 5 for a result
slot in ``rs_out`` (one of them taken by a release fetch), 5 for a bank taken
by lane 0, 4 for a bank closed by its write buffer, 1 with both issue slots
taken by a release and lane 0, and 1 for a park-queue place. ``rs_ready`` stayed high throughout, so the
collector did not hold the shard back. The FIFO of six then filled, the
lookup bus of lane 1 waited a cycle on shard 0, and the ingress ready fell.

The sign-off runs use seed 1. The design files list ``+test=workload`` with no
``+seed``, and the bench takes seed 1 when none is given (``make bench``
passes ``SEED``, which is also 1 by default). Seed 1 measures 2.000000 with no
stall. The goal is judged on that seed alone, and seed 6 would miss it.

Notes
-----

* With the probes the workload gives the same descriptors, stall counts and
  dispatch totals as the bench without them, in every seed.
* Stalls outside the window are not counted and not reported. A first version
  of the report also printed lane 0 stalls after the window (from cycle 12,054
  at the earliest), with no shard holding the bus, while the run's closing
  counter reads go through lane 0.
* Seeds 9 to 24, run only for comparison, gave one stall cycle each in seeds
  14 and 21 (1.999900) and none elsewhere. Seed 14's was held mostly by a
  write buffer and result slots in shard 2, seed 21's by chain entries in
  shard 3.
* The workload's occupancy peaks over seeds 1 to 8 were 1 or 2 in the park
  write queue and 2 or 3 in the write buffers, within the bounds of three.
* The two new figures are recorded by the sign-off command, so the run record
  of figures needs them at the next recorded sign-off. Not run here: coverage,
  mutants and gate-level runs with the new ``occupancy`` run.

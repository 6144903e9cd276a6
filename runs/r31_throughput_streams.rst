Run r31: the throughput run on seeds 49 to 1,002
================================================

The specification's Testbench figures gave the windows of the ``throughput``
run for seeds 1 to 48, all at 2.000000 lookups a cycle, and the README's
target table read that as a limit of 2.0 in every window. Runs at the
block's ports with other random streams of the same workload showed a lane
stalling for a cycle now and then. This run measures that with the bench's
own ``throughput`` test on further seeds, so that the documents give a figure
that holds for the workload and not only for the bench's seeds.

Nothing of the design, the bench, the flows or the layouts changed. The RTL
is that of commit ``763fccd`` (as in run r30); the bench and documents are
those of commit ``ef07be6``.

What was run
------------

The bench as ``make bench`` builds it (two-state, with the probes), frozen and
with ECO 1, and its ``throughput`` test from seeds 49, 55, ... 997, so that
its six seeds a run cover seeds 49 to 1,002: 159 runs, 954 seeds, 2,862
windows of 10,000 cycles from cycle 2,000 after each reset. ``+errors=1000``
keeps a run going past a short window, so that each run counts all its
seeds. The runs that had a short window were run again with
``+stall_report``::

    make build/tb/obj/Vtb BENCH_JOBS=8
    mkdir -p build/r31
    seq 49 6 1002 | xargs -P 8 -I{} sh -c \
      'build/tb/obj/Vtb +test=throughput +seed={} +errors=1000 +period_ns=1.176 > build/r31/s{}.log 2>&1'
    grep -h '^INFO seed' build/r31/s*.log | awk '{print $8}' | sort | uniq -c

For ECO 1 the bench was built from the patched copy of tb/README.rst
(section Cases of ECO 1) into ``build/tb_eco1``, and the same
runs were given ``+eco1``.

Results
-------

==============================================  ==============  ==============
Seeds 49 to 1,002, three windows each           Frozen          ECO 1
==============================================  ==============  ==============
Windows of 20,000 descriptors                   2,835 of 2,862  2,835 of 2,862
Windows of 19,999 / 19,998 / 19,997             21 / 4 / 2      21 / 4 / 2
Runs with a short window (of 159)               26              26
Stalled lane-cycles, all windows                35              35
Descriptors taken, all windows                  57,239,965      57,239,965
Descriptors a cycle over 28,620,000 cycles      1.9999988       1.9999988
==============================================  ==============  ==============

The short windows are the same seeds and windows in both; ECO 1 changes only
the S1 select of a lookup that meets a write-back merge of its own flow, and
every figure is the same.

Each window that fell short lost one descriptor for each stalled lane-cycle:
the stalled cycles counted by the runs equal the descriptors missing from
their windows. No run reported an error other than its short windows.

Cause
-----

The stall report of the 26 frozen runs that fell short names 35 stalled
lane-cycles, 22 on ``ing0`` and 13 on ``ing1``. In every one the lane's
``lk_in`` FIFO of its shard held six, its full depth, after 8 to 26 lookups
had been steered to that shard within the 7 to 22 cycles since the FIFO was
last empty. Its head was held by the other lane's issue to the same bank, by
a bank's write buffer, by a release, or by a full ``rs_out`` whose shard had
its ``rs_ready`` low in the collector; the chain table held 17 to 26 valid
entries, never all 32. That is the random burst the specification's sizing
of ``lk_in`` and ``rs_out`` absorbs in nearly every case: a shard takes at
most two lookups a cycle, and a burst that keeps more than that coming while
its heads are held fills the FIFO.

The ingress is valid/ready, so a stalled descriptor waits a cycle and is not
lost. The requirement asks the block to sustain two descriptors a cycle; over
these 28,620,000 cycles the block took 1.9999988 a cycle.

What was not run
----------------

- Long single runs. The bench's ``throughput`` test counts three windows of
  10,000 cycles after each reset, fixed in the bench, so the figure above is
  over many runs of 32,000 cycles each and not over runs of millions of
  cycles. Whether the rate changes in a run far longer than that was not
  measured here.
- The four-state simulator and the netlists: these runs are two-state RTL
  runs only.

The bench's bound stays as it is: ``throughput`` fails on any window under
20,000 descriptors, and its own seeds 1 to 6, those of the sign-off and of
CI, pass it.

The sign-off's ``tool:`` row ``bianca_disp_eco1:frozen`` was tried again in
this run (signoff 1.6d, ``--only frozen`` on the layouts of run r30), with the
same refusal::

    OPEN  frozen       0 of 1 items passed, 22 s
            error run: frozen.start is the final layout itself

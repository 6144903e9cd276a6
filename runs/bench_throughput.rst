Workload throughput
===================

The first full RTL accepted 1.987 descriptors a cycle in ``+test=workload``
(128 stall cycles in the window, seed 1), against a goal of 2.0::

    FIGURE lookups_per_cycle 1.987
    FIGURE ingress_stall_cycles 128

The block is loaded at exactly its dispatch capacity, so every idle dispatch
slot adds to the backlog for good, until the lookup FIFOs fill and ingress
stalls. A count of idle lanes in the window gave lane 0 idle for 1 cycle and
lane 1 for 124. In 123 of those cycles the collector held one result while two
or three shards had ``rs_valid`` high. With two entries a shard and a
registered ready, a full queue holds its ready low, both lanes take its two
results, and its shard can refill only one in the next cycle. The number of
chain entries made no difference (24, 32 and 44 gave the same stalls).

With three entries a queue, the remaining stalls (7 to 16) were all on one
shard's lane 1 lookup FIFO: the four ``rs_out`` slots over a four-cycle loop
from reservation to pop gave no slack. We kept the change that cleared them
with the least logic.

=================  =============  ========  ==================================
Collector entries  rs_out slots   lk_in     Stall cycles, seeds 1 to 5
=================  =============  ========  ==================================
2                  4              4         128, 166, 151 (seeds 1 to 3)
3                  4              4         7, 13, 12, 16, 12
4                  4              4         17, 23, 7, 19, 4
3                  6              4         0, 5, 0, 0, 2
3                  4              8         0, 0, 0, 0, 0
3                  5              6         0, 0, 0, 0, 0
=================  =============  ========  ==================================

The last row is the design now. With the repository's bench, seeds 1 to 8 give
0 stall cycles except seed 6, which gives 1 (1.9999 descriptors a cycle,
printed as 2.000). The top went from 4,907 to 5,559 flip-flops and the shard
from 9,627 to 10,178. Latencies stayed 9 and 2 cycles.

The same rework rebuilt ``rs_out`` so that ``rs_ready`` reaches three cells
instead of about twelve (private synthesis: -172 ps before, +179 ps after on
that path). MID_CHAIN was then tried again at 24 and 28, which left 23 to 30
and 0 to 10 stall cycles, so it stays at 32. Not run here: placement of the
new RTL, four-state runs and equivalence.

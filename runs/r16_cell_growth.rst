Run r16: where the layout's cells come from
=============================================

The top grew from 17,783 synthesized cells to 45,536 routed in run r13, and
the shard from 39,169 to 52,589 in run r12. ``make cell-growth`` now breaks the
added cells down by kind, by region and by the stage that adds them, and
classes every hold buffer by what it protects (through repeaters to its real
source and sinks). It counts cells as ``make count-cells`` does. This record
compares the layouts of runs r12 and r13 with the frozen design's layouts,
built from the RTL of commit ``e6d95ba`` with the flow of this record's
commit, which the closure runs of r17 then signed off.

Before
------

In the shard of run r12, 7,613 of the 13,420 added cells were hold buffers,
and 5,261 of them sat on scan links. In the top of run r13 there were 10,253
hold buffers (2,800 on scan links) and 10,157 ``load_slew`` buffers.

The scan links were the clearest case of a flow choice rather than distance
or load. The chains were stitched by place after global placement, before the
clock tree existed, so most links joined two flops on different leaf clock
nets, mostly behind two different clock gates. In shift such a link sees the
skew between two leaves across a wire of a few microns, and needed a hold
buffer in about half of the cases. No link inside one leaf net needed one.

================================================  ==========  ========  ===============
Shard scan links (run r12)                        links       padded    hold buffers
================================================  ==========  ========  ===============
same leaf net                                     1,311       0         0
across leaf nets, same clock gate                 126         1         1
across leaf nets, two clock gates                 8,132       4,755     5,134
across leaf nets, one gated flop, one ungated     368         108       114
across leaf nets, both ungated                    233         28        28
================================================  ==========  ========  ===============

The median link is 2.2 um long. With the regrouping below, the frozen
shard has 7,956 links inside one leaf net (none padded) and 1,471 between two
clock gates (606 padded, 646 buffers).

Fix
---

flow/scan_restitch.tcl runs right after the clock tree is built. Each chain
keeps its flops, its scan input and its last flop beside its ``scan_out`` pin,
and inside it the flops are grouped by their leaf clock net. The shard's log
reads::

  scan: 8184 of 9531 scan inputs relinked, links across leaf clock nets 8292 before and 1567 after, 24 idle buffers removed

and the top's::

  scan: 4028 of 5557 scan inputs relinked, links across leaf clock nets 3849 before and 479 after, 41 idle buffers removed

A first version followed a chain only through cells named BUF, INV or HB,
stopped at a CKINVDCx20 that repair had put on one link, and left that chain
of 1,191 flops as stitched. It now follows CKINV cells too. ``make netsim``
traces and shifts every chain of both routed netlists as
before (8 chains of at most 1,192 flops in a shard, 36 of at most 1,390 at the
top, all shift).

After
-----

=====================================  ==============  ==============
Shard                                  run r12         frozen design
=====================================  ==============  ==============
synthesized cells                      39,169          36,408
routed cells                           52,589          44,814
hold buffers                           7,613           3,275
of them on scan links                  5,261           657
of them into macros                    1,152           1,753
of them from input ports               1,041           663
repeaters (rebuffer*)                  4,113           3,545
clock tree buffers                     1,076           992
=====================================  ==============  ==============

=====================================  ==============  ==============
Top                                    run r13         frozen design
=====================================  ==============  ==============
routed cells                           45,536          43,814
hold buffers                           10,253          6,749
of them on scan links                  2,800           151
of them from input ports               6,617           5,592
load_slew buffers                      10,157          11,810
repeaters (rebuffer*)                  4,422           4,673
ties on shard inputs                   839             839
=====================================  ==============  ==============

The shard's synthesized count fell by 2,761 cells with the dead storage of
D1, and its hold buffers by 4,338, most of them on scan links. The top lost
3,504 hold buffers, 2,649 of them on scan links. The top's hold buffers from
input ports vary from build to build with the tree (3,907 in a build of the
same netlist with the first version of the regrouping, 5,592 here), for the
reason given below.

What stays, and why
-------------------

* Hold buffers into the context macros (1,339 on ``wd_in``) and the park
  register files (335 on ``wdata_in``). The kit's fakeram and fakeregfile views
  ask for about 50 ps of hold at every pin, which the short paths from the
  write buffers and the park queue do not give. This is the macros' own
  constraint.
* Hold buffers from input ports: 663 in a shard, 5,592 at the top, 4.7 a path
  there, most of them in front of the ingress key registers. A port's minimum
  delay is 0 from the mean register arrival (the specification's budgets),
  and the registers that capture the ports sit behind clock gates whose own
  subtrees make them late: the ingress key registers were clocked 46 ps after
  the mean at FF in run r13. We tried taking each such gate's clock from one
  level further up the tree (runs exp1 and exp2, not kept). Moving only the
  port gates cut the top's buffers in front of ``u_ing_port1.out_key`` from
  2,147 to 828, but the early key registers then needed 412 new hold buffers in
  front of the CRC registers they feed, so the top saved 35 buffers and lost
  13 ps of setup slack. Moving every late gate loaded the trunk so much that
  each gate read later still, and the stage failed. The remaining cause is the
  tree builder's coarse balance of gated branches, which a tree of our own
  around the gates would need, and it is listed in the README.
* ``load_slew`` buffers at the top: most of the 11,810 come from the repair
  after global routing, whose log reads ``Found 11684 net(s) into or over
  blocks that need sharper edges`` and ``Inserted 11778 buffers in 11251
  nets``. They sit
  on the long spine buses into the shards (about 2,450 on nets of 300 um or
  more), on the shard outputs to the collector (about 2,200), on the CRC's
  full-adder nets and on high-fanout nets. The shard pins' views allow 320 ps
  of transition, so no limit asks for these sharper edges. Timing the
  repairs by the plain tables as sign-off does (run exp3, not kept) raised
  the top to 48,339 cells. They are listed in the README as a weakness.
* 839 tie cells at the top hold the shard inputs that the RTL drives low, one
  tie for each pin.

Not checked: how many of the ``load_slew`` buffers a run without that repair
would need to meet the slew limits, since the layout tool offers no switch for
it.

r08: clock trees of both levels
===============================

The shard's tree is built from its clock pin with LVT buffers and wire
estimates on M5, skew bounded at 30 ps. The four banks and two park macros
come off the tree builder's macro tree: their clock pins are disconnected
before the tree and hung on the register tree afterwards through a buffer
of their own. The top's tree starts at a buffer beside the ``core_clk`` pin,
climbs the S2-S3 channel to a second buffer in the middle of the spine and
is built from there with SLVT buffers.

The first flat measurement of both routed levels (scripts/flat_clock.tcl)
showed the top's own registers spread over 120 ps and the shards' registers
66 ps earlier than the top's:

::

    flat clock at SS: insertion from core_clk, ps
    top flop            5559    379.7    442.3    496.3
    u_shard0 flop      10178    364.8    381.0    398.8
    flat clock SS: 46335 sinks, insertion max 503.1 ps (limit 590), skew 199.8 ps (limit 100)

Grouped by unit, the west strip (ingress, CRC, steering) came in at 400 ps
and the east strip (dispatch, credit) at 488 ps. Right after the tree they
had been within 15 ps of each other. The memory step had fed each program
table from the trunk net nearest it, up to 210 um away, and had put the
macro's buffer at the macro, so the trunk net driving the whole east strip
took four long wires of load. The macro buffer now stands at the feed and
drives the wire to the macro itself.

The shards' lag came from the tree builder, which balances a block's clock
pin against the latest sink in its Liberty view and not against its mean.
The shard's abstract step now writes the mean register latency of each
corner beside the Liberty, and the top's tree step adds delay buffers in
front of each shard pin until the shard's mean meets the top's (two or
three buffers a shard).

Setup repair was also seen to move whole regions' clocks when allowed, so
every clock buffer and gate is held (dont-touch) during repair after the
tree.

=====================  ==========  ==========  ==========
Figure (SS, ps)        first       feed fix    shard pins
=====================  ==========  ==========  ==========
top registers          380-496     376-424     362-404
shard registers        365-401     364-401     393-441
insertion, max         503         424         441
skew, flat             200         104         120
skew, flat at FF       146         86          52
=====================  ==========  ==========  ==========

The flat skew at SS is still over 100 ps. The earliest sinks are now the
memories, 320 to 350 ps, which come in 40 to 60 ps before the registers
around them after routing although the estimates at the tree step put them
within 30 ps. The latest are the bank schedulers of ``u_shard3``.

r02: scan chain ends far from their outputs
===========================================

With the test controls timed as in shift, the top's worst paths ran from a
shard's ``scan_out`` pin to the top's ``scan_out`` port on the east edge::

      0.0    0.0 ^ u_shard0/core_clk (flow_shard)
    348.4  348.4 v u_shard0/scan_out[7] (flow_shard)
    ...
     45.7  594.0 v output9376/Y (BUFx6f_ASAP7_75t_L)
      0.4  594.4 v scan_out[11] (out)
   -640.0  501.0   output external delay
                   -93.4   slack (VIOLATED)

In func ``scan_en`` is 0, but the last flop of each chain still drives its
``scan_out`` port, so the path counts against the 640 ps output budget. The
stitch cut the serpentine into equal pieces and ended each chain wherever its
piece ended, up to the far side of the shard, which left 348 ps inside the
shard. The stitch now turns each chain so that it ends at the flop nearest
its ``scan_out`` pin, at the cost of one long hop inside the chain, which
shift mode easily carries.

========  ==========  ==========  ==========
Level     WNS before  WNS after   TNS after
========  ==========  ==========  ==========
shard     -56 ps      -36 ps      -6.2 ns
top       -93 ps      +5 ps       0
========  ==========  ==========  ==========

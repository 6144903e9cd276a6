r01: test controls timed at the functional period
=================================================

The first placement of both levels on the first full RTL ended with the top
185 ps short. Every one of the worst paths started at ``scan_en`` and ended at
a shard's ``scan_en`` pin, whose timing view asks for 351 ps of setup because
the shard spreads ``scan_en`` over a buffer tree to all 9,627 scan flops::

    640.0  640.0 v input external delay
      4.7  644.7 v scan_en (in)
    ...
     42.5  969.9 v rebuffer5873/Y (BUFx12f_ASAP7_75t_L)
                   u_shard3/scan_en (flow_shard)
   -351.2  789.8   library setup time
                   -184.9   slack (VIOLATED)

The flow SDC leaves ``scan_en`` and ``test_mode`` free so that shift paths get
hold repair, and it therefore timed them at 1,176 ps. In sign-off they are
held by case analysis in func and only switch in shift, at 10 ns. We gave the
flow SDC alone (the branch without ``test_value``) a multicycle of 8 for setup
and 7 for hold from both ports, which times them as eight functional cycles,
still inside one shift period. The sign-off modes are unchanged.

========  ===========  ==========  ==========
Level     Stage        WNS before  WNS after
========  ===========  ==========  ==========
shard     detailed     -54 ps      -56 ps
top       detailed     -185 ps     -93 ps
========  ===========  ==========  ==========

The top's next limit was the scan outputs (r02).

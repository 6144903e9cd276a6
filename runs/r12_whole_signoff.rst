r12: whole sign-off on the r11 layout
=====================================

``make signoff SIGNOFF_FLAGS=--record`` ran on commit ``dbc02da``: the shard's
whole run (35 min), then the top's. The shard's run stands as the shard's
sign-off of this layout, and its excerpt is r12_signoff_flow_shard.txt. Every
layout, timing, equivalence, DRC, LVS and IR check of the shard passed, and
only the checks that E1 keeps open stayed open:

::

    OPEN  coverage     1 of 2 items passed, 625 s
    OPEN  bench        13 of 14 items passed, 698 s
    OPEN  mutants      0 of 1 items passed, 852 s
    OPEN  gatesim      20 of 22 items passed, 928 s
    PASS  ir           2 of 2 items passed, 1082 s
    SIGNOFF OPEN flow_shard (not signed off): 23 passed; open: bench, coverage, mutants, gatesim

The shard's setup slack at SS fell from +36.8 ps in r10 to +28.2 ps, since
its memories are now clocked closer to their registers and so launch later.
Hold is +11.6 ps at FF.

The top's run failed its drop on VSS:

::

    FAIL  ir           1 of 2 items passed, 903 s
            fail drop/VSS: 2.3404 % (at most 2.25), 16.4 mV at clkbuf_leaf_2__06504_ (23.166, 114.48)

The partial ``--only ir`` run of r11 had read 2.18% because it ran while the
shard's own run was stale, so the shards' 42 mW each were left out (37 mW
against 205 mW in all). With the shards counted, the worst drop of both rails
lay in the spine's west end (x below 50 um), 15 to 16 mV against at most
11 mV anywhere else. There the spine has a single M6 pair in its middle, so
the current of the ingress and CRC logic runs through up to 24 um of M5
straps to reach it. The top's run was stopped during DRC, and run r13
repeats it on the fixed grid.

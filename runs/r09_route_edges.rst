r09: detailed routing at the shard edges
========================================

The shard routed clean from its first run once its pins kept clear of the
M5 strap pairs (60 spacing and short markers at the south edge before). The
top's first detailed route stopped at once:

::

    [ERROR DRT-0073] No access point for u_shard0/lk1_ready (flow_shard). 2664 pins have none

The shards were placed at x = 17.982 um, on the site grid (0.054 um) but not
on the M5 track grid (0.048 um from 0.012 um), so every shard pin lay
between the top's tracks. The west strip is now 18.144 um, a multiple of
0.432 um, the common step of both grids, and every shard stands on it
because shard width plus channel is a multiple of 10.8 um.

The next route left 10,697 markers, almost all M5 and M6 shorts and
end-of-line faults within a micron of the shards' spine edges. The
shard's abstract had M1 to M6 blocked from 23 nm outside its outline,
because pdngen ran the M5 straps past the die edge to enclose their vias to
the rails there, and the pins were left under that blockage. The shard's
rows now stop one row short of its south and north edges, its metal stays
inside the outline, and the abstract ends at the outline.

The last 52 markers were top pins on M6 in the west and east strips beside
the M6 strap pairs, and the pins now keep 0.2 um clear of them.

=====================  ========  ==========  ==========  ==========
Top detailed route     first     on tracks   rows inset  pins clear
=====================  ========  ==========  ==========  ==========
markers                stopped   10,697      52          0
=====================  ========  ==========  ==========  ==========

r06: the spine's supply
=======================

The first top grid kept M6 out of the spine with a blockage while pdngen
ran, as the plan asks. The grid passed its connectivity check, but pdngen
warned of M5 it could not tie up::

    [WARNING PDN-0178] Remaining channel (16.4400, 104.8790) - (248.9520, 152.7010) on M5 for nets: VDD, VSS

M5 and M7 both run north-south on this kit, so they never cross, and the
spine's M5 straps, cut short by the shard rows above and below, reached the
upper grid only through the M2 rails, some 250 um of 18 nm wire out to the
west and east strips. A grid without M6 anywhere at the top gave the same
warning over the whole die and left M1 rails open in the west strip.

We now let one VDD and VSS pair of M6 straps through the middle of the spine.
Every M5 strap there lands on it within 24 um, and the pair meets every M7
strap. It takes about 0.8 um of the spine's 48 um of M6 tracks. The warning
is gone, and M5-M6 vias went from 1,014 to 1,208.

========  ===============  ===============
Figure    Before           After
========  ===============  ===============
PDN-0178  2 channels       none
WNS top   +11 ps           +11 ps
cells     25,156           25,166
========  ===============  ===============

Static drop was not analysed; it needs the routed top and the workload.

r13: M6 straps at the spine's west end, whole top sign-off
==========================================================

Run r12 left the top's drop at 2.34% on VSS and 2.15% on VDD, against 2.25%,
worst in the west end of the spine. Binned by 25 um, every bin there read 15
to 16 mV and every other bin of the die 11.6 mV at most. The spine keeps its
M6 for the west-east wires and has a single VDD and VSS pair in its middle,
so the cells at the west end, among the ingress and CRC logic, reach M7 only
through up to 24 um of M5 straps.

The power grid now lets every M6 pair run through the spine west of
x = 64.8 um (the west strip and the first 46.7 um of the spine). The pins on
the west edge already keep clear of the M6 pair positions, so none moved.
Only the top was rebuilt, from its power grid; the shard is that of r12.

::

    Net              : VDD
    Worstcase IR drop: 1.09e-02 V
    Percentage drop  : 1.55 %
    Net              : VSS
    Worstcase IR drop: 1.11e-02 V
    Percentage drop  : 1.58 %

==============================  ================  ================
Figure                          r12               r13
==============================  ================  ================
Top drop, VDD / VSS             2.15 / 2.34%      1.55 / 1.58%
Top global-route overflow       4 tracks          1 track
Top setup, func SS (sign-off)   passed            +50.4 ps
Top hold, func FF (sign-off)    passed            +15.7 ps
Flat skew, SS / FF              87.7 / 33.7 ps    73.3 / 35.2 ps
Flat setup SS / hold FF         +46.5 / +8.0 ps   +28.5 / +11.7 ps
==============================  ================  ================

The whole top run (29 min, excerpt in r13_signoff_bianca_disp.txt) passed
every check but those that erratum E1 keeps open (bench, coverage, mutants,
gatesim) and levels, which reads the shard's own run of r12 as open for the
same reason. The flat skew moved with the new tree (the top's tree is built
again after every grid change). The flat setup figure of 28.5 ps is a path
from the last flop of a shard chain to the top's ``scan_out[11]`` on the east
edge, which the functional mode times with the same output budget as any
other port. ``make netsim`` and ``make check-floorplan count-cells`` passed on
the same netlists (r13_netsim.txt).

r11: top supply mesh and memory clock feeds
===========================================

Run r10 left two misses in the layout: the top's static drop (4.94% on VDD
and 4.00% on VSS against its 2.25% share) and the flat clock skew at SS
(120 ps against 100). Both are layout fixes. Run r11 rebuilt the shard from
its clock tree and the top from its power grid, on the same RTL.

Supply mesh
-----------

In r10 the drop was spread over the whole top mesh, 11 to 28 mV, and the
sign-off command's sheet resistance of 0.4 ohm a square on M8 and M9 made
the 1.6 um straps every 21.6 um the largest part of it. The top routes
signals only up to M7, so M8 and M9 now carry straps at M8's maximum width
of 2 um, with the 1.04 um spacing that this width needs, and a VDD and VSS
pair every 6.08 um on each layer. Each bump of the 43.2 um array is fed on
every strap of its own net under its 16 um pad, two or three of them
(scripts/bump_points.py writes the table).

::

    Net              : VDD
    Worstcase IR drop: 1.47e-02 V
    Percentage drop  : 2.10 %
    Net              : VSS
    Worstcase IR drop: 1.53e-02 V
    Percentage drop  : 2.18 %

These figures are from a run of the ir check alone, which left out the
shards' own power (37 mW in all against 205 mW, see r12). With the shards
counted, the whole run r12 read 2.15% on VDD and 2.34% on VSS. The worst
cells sit in the west end of the spine (x below 50 um, y 100 to 175 um),
among the ingress and CRC logic, where the spine has a single M6 pair.

Memory clocks
-------------

The flat clock report of r10 showed every memory clock pin 40 to 60 ps
ahead of its registers, while the tree step had put them within 30 ps. A
shard's bank 0 was the clearest case: its clock buffer drives 98 um of wire
to the macro, which the tree step estimated at 88 ps and which came out at
46 ps once routed on M5 and M6. The estimator had used the signal layers'
average for these wires (the clock wire setting did not reach them). The
memory feeds are now chosen with M5 wire estimates, and the platform's
values are restored before repair.

::

    flat clock at SS: insertion from core_clk, ps      r10             r11
    group              sinks      min     mean      max   min    mean     max
    top flop            5559    362.0    389.7    404.4   358.3  385.9  396.9
    top macro              4    321.0    340.1    357.4   332.6  355.0  372.8
    u_shard0 flop      10178    393.6    408.2    427.6   386.6  401.0  419.4
    u_shard0 macro         8    340.6    362.7    382.6   355.5  370.1  393.3

============================  =============  =============
Figure                        r10            r11
============================  =============  =============
Flat skew, SS / FF            120.0 / 51.6   87.7 / 33.7
Flat insertion, SS / FF       441.0 / 286.0  420.4 / 273.7
Flat setup, func SS           +48.9 ps       +46.5 ps
Flat hold, func FF            +12.1 ps       +8.0 ps
Top drop, VDD / VSS           4.94 / 4.00%   2.15 / 2.34% (r12)
============================  =============  =============

The shard's own final report gives +36.1 ps setup and +11.7 ps hold, the
top's +52.8 ps and +10.3 ps. The memories are still 15 to 30 ps early on average, because long clock
wires are still estimated a little slow, so the SS skew has 12 ps of
margin. Both routed netlists were proved equivalent to the RTL
(``make shard-equiv-final top-equiv-final``). The top's grid, routing and
DRC checks were rerun on this layout; the whole sign-off run is r12.

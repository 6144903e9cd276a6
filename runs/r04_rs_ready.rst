r04 and r05: rs_ready and the fast flavour
==========================================

A clean rebuild on the updated RTL (r04) left the shard 68 ps short and the
top 41 ps short after detailed placement. In the shard every failing path
started at the ``rs_ready`` port, which the RTL takes straight into the
pop and write-enable logic of ``rs_out`` instead of into a register. With
765 ps of the period outside the shard, 14 levels of logic to the 164 data
flops of each result entry do not fit::

    765.0  765.0 v input external delay
      7.7  772.7 v rs_ready (in)
     16.1  788.8 ^ rebuffer6085/Y (INVx4_ASAP7_75t_L)
    ...
     33.2 1133.0 ^ rebuffer7648/Y (INVx1_ASAP7_75t_L)
     46.0 1179.0 ^ _44655_/Y (OA332x1_ASAP7_75t_L)
                   u_rs_out.g_entry[0].data[71]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                   -67.4   slack (VIOLATED)

The path is an RTL matter: the specification then said that every shard port
is registered inside the shard, and ``rs_ready`` was not. The RTL was
reworked afterwards (runs/bench_throughput.rst) so that ``rs_ready`` reaches
three cells. In the flow we let repair use SLVT cells, while synthesis
still maps to RVT and LVT only, so the fast flavour goes only where a path
needs it. We also placed the shard's ``scan_out`` pins on the east end of its
south edge, nearest the top's ``scan_out`` ports, which took the top's worst
path (``u_shard0/scan_out[0]`` to ``scan_out[4]``, 41 ps short) back inside
its budget.

=======  ========  =========  ==========  =========  ======  ======
Run      Level     WNS        TNS         Hold       SLVT    Cells
=======  ========  =========  ==========  =========  ======  ======
r04      shard     -68 ps     -19.3 ns    +20 ps     0%      43,129
r05      shard     +5 ps      0           +20 ps     5.9%    42,987
r04      top       -41 ps     -0.11 ns    +19 ps     0%      25,191
r05      top       +11 ps     0           +19 ps     3.0%    25,166
=======  ========  =========  ==========  =========  ======  ======

Slack is at SS with ideal clocks, wires estimated from placement, 5% derates
and 10% on the macros, whose views are typical only, so figures through the
macros are estimates. The top is timed on the placed shard's SS Liberty.

Worst paths after r05
---------------------

=====  ==========================  ==================================  =======  =================================================
Level  Start                       End                                 Slack    Logic
=====  ==========================  ==================================  =======  =================================================
shard  ``rs_ready`` (port)         ``u_rs_out.g_entry[2].data[96]``    +6 ps    port budget of 765 ps, then 12 levels into the
                                                                                FIFO write select (RTL has no input register)
shard  ``u_chain.cand_valid``      ``u_chain.cand_record[1]``          +55 ps   a chain of 14 OA331 gates, the chain table's
                                                                                search for a free entry written as a priority row
top    ``u_shard2`` (block)        ``scan_out[24]``                    +11 ps   311 ps inside the shard, then 230 um of wire to
                                                                                the east edge under the 640 ps output budget
top    ``u_stats.drop_event[1]``   ``u_stats.counter[3].value[31]``    +64 ps   a 32-bit counter whose carry runs through 16
                                                                                OR3 gates after a long wire from the event flop
=====  ==========================  ==================================  =======  =================================================

Checks on these layouts
-----------------------

``make check-floorplan`` passed at both levels: shard utilization 55.4%, no
cell inside a macro's 2 um keep-out, banks MY, R0, MY, R0 against the north
edge, every pin on its edge, outline 523.2 x 258.7 um (2.02), channels of
11.988 um, 8 chains of at most 1,204 flops in the shard and 4 of at most 1,227
at the top, with only the two reset synchronizer flops off the chains. It
failed, as it should, on a copy of the shard DEF with bank 0 turned R0.
``make count-cells`` passed with the SLVT shares above, and failed at 80.9%
on a copy of the shard DEF with its RVT cells renamed SLVT.

``make ci-flow`` placed the shard, passed its gate and proved the netlist
after global placement equal to the RTL, with ``scan_en`` held at 0. The gate
stopped, as it should, on a constraint that names a port that does not exist
and on an SDC without output delays.

The sign-off command's early run passed lock, placement (taps), exceptions,
constrained and sdc at both levels on the placed DEFs (SIGNOFF PARTIAL, the
best verdict of an early run).

Not run: clock tree, routing, extraction and every check that needs them
(slack with propagated clocks, hold at FF, DRC, LVS, IR drop), the top's
equivalence, and flat timing across the levels. The overflow in the table
of runs is global placement's density overflow, not a routing figure.

r18: hand-off views for chip integration
========================================

``make handoff HANDOFF_SETS=frozen`` ran on the frozen routed levels in the
build folder (netlists with MD5 ``7b974f69`` for the shard and ``912caff1``
for the top, SPEFs ``42f80309`` and ``f18a9c0c``), with 4 threads in two jobs
of two. It copied the GDS, netlist, SPEF and shard abstract of both levels
into ``build/handoff/frozen/``, wrote an SDC for each level, mode and corner
(12 in all), and read every SDC back. All 12 read-backs pass. The last run,
``make handoff`` with both sets, took 15 minutes. The ECO'd levels did not
exist then, so the ``eco1`` set was not built, and the target failed on it
with exit 2:

::

    handoff eco1: FAIL, the routed levels of this set are incomplete, missing:
      build/eco1/abstract/flow_shard.lef
      ...
      build/eco1_top/final.v
    handoff eco1: build them first, or leave the set out (for example HANDOFF_SETS=frozen)

Hand-off SDCs
-------------

The project's constraints source the sign-off command's helper and count
every port budget from a reference register that the helper picks near the
mean clock arrival, so they cannot be read without that command. The hand-off
SDCs are written in a layout-tool session with the routed netlist and SPEF
at one corner. The session reads the project's mode SDC, notes every
constraint that it sets with the query that named its objects and the
comment above it, and writes them out again with each port delay as a
number. The mean arrival is taken over the clock pins of the rising-edge
registers, midway between early and late, without macros and clock gates
(9,531 pins in the shard, 5,559 in the top).

=============  ==========  ==========  ==========
Level          SS (ps)     TT (ps)     FF (ps)
=============  ==========  ==========  ==========
flow_shard     244.456     177.198     140.221
bianca_disp    373.220     291.866     248.597
=============  ==========  ==========  ==========

``func`` and ``shift`` give the same means. An input delay is the mean plus
the budget. An output delay is the budget less the mean, because it counts
back from the outside register's clock edge, which comes at the mean. The
mean computed again in ``sta`` differs from the written one by at most
0.05 ps.

Read-back
---------

Each SDC is read in a fresh ``sta`` session (OpenSTA 3.1.0) with the level's
netlist and SPEF, and the top with the shard's Liberty view of that corner
for its four instances. A second session of the same set-up reads the
project's own SDC. The check compares the worst setup and hold, the worst
setup and hold between registers, and the setup and hold slack at every
port.

=====================  ===============  ==============  ===============  ==============  ==============  ========
Case                   Setup (ps),      Hold (ps),      Between regs,    Reference reg.  Largest port    Verdict
                       hand-off / own   hand-off / own  setup / hold     early / late    residual (ps)
=====================  ===============  ==============  ===============  ==============  ==============  ========
flow_shard func SS     51.0 / 37.9      38.8 / 31.9     51.0 / 38.8      -21.3 / +21.4   0.000           PASS
flow_shard func TT     152.7 / 137.5    24.3 / 23.1     386.0 / 24.3     -15.2 / +15.2   0.000           PASS
flow_shard func FF     200.6 / 188.9    12.3 / 12.3     552.9 / 12.3     -11.7 / +11.7   0.000           PASS
flow_shard shift SS    5648.3 / 5626.9  38.8 / 31.9     8875.0 / 38.8    -21.3 / +21.4   0.000           PASS
flow_shard shift TT    5741.7 / 5726.5  24.3 / 23.1     9210.0 / 24.3    -15.2 / +15.2   0.000           PASS
flow_shard shift FF    5789.6 / 5777.9  12.3 / 12.3     9376.9 / 12.3    -11.7 / +11.7   0.001           PASS
bianca_disp func SS    29.4 / 29.4      42.6 / 42.6     29.4 / 42.6      -26.6 / +26.3   0.001           PASS
bianca_disp func TT    183.1 / 203.0    27.6 / 27.6     316.4 / 27.6     -20.1 / +19.9   0.001           PASS
bianca_disp func FF    256.6 / 272.2    16.5 / 16.5     427.6 / 16.5     -16.4 / +16.2   0.001           PASS
bianca_disp shift SS   4940.4 / 4914.1  42.6 / 42.6     8853.4 / 42.6    -26.6 / +26.3   0.001           PASS
bianca_disp shift TT   5273.9 / 5254.0  27.6 / 27.6     9140.4 / 27.6    -20.1 / +19.9   0.001           PASS
bianca_disp shift FF   5458.1 / 5441.9  16.5 / 16.5     9251.6 / 16.5    -16.4 / +16.2   0.001           PASS
=====================  ===============  ==============  ===============  ==============  ==============  ========

The slacks between registers agree exactly in every case. The worst setup
and hold agree within 1 ps only where the worst path lies between registers
(the top at SS in ``func``). Elsewhere a port path is worst, and the two
differ by up to 26 ps, because the timer takes the project's reference
register at its late arrival for setup and its early arrival for hold, not at
the mean. The project's constraints are therefore stricter at the inputs and
looser at the outputs by that register's offset from the mean, shown in the
table. The check predicts each port's slack under the project's SDC from its
slack under the hand-off SDC and that offset, and the largest residual over
the 1,330 shard and 3,856 top port slacks is 0.001 ps.

Note that the looser outputs mean that the project's constraints time the
outputs up to 26 ps at SS beyond their budgets. The hand-off SDC times them at the budget,
and its worst slacks above are still positive.

A bad SDC fails. With the shard's input budget raised by 5 ps in a copy of
``flow_shard_func_SS.sdc`` (``-max 1014.456`` in place of ``1009.456``),
``make handoff-check-sdc`` gives::

    handoff check flow_shard func SS: 1330 port slacks, largest residual 5.000 ps at sw1_data[118] max
    handoff check flow_shard func SS: port slack off by 5.000 ps at sw1_data[118] max beyond the reference offset
    handoff check flow_shard func SS: FAIL 1 difference above

and exits with an error. Its worst setup and hold were the same as with the
right SDC, since the worst path lies between registers, so a comparison of the
worst figures alone would have passed it. A copy that sources the sign-off
helper fails before the level is read
(``FAIL build/h_handoff/bad_source_func_SS.sdc holds 'source'``).

Clock gates in ``sta``
----------------------

The first read-back of ``shift`` failed in the hand-off session: 8,787 of the
shard's 9,531 registers had no rising clock arrival. The kit's ICGx1 gives its
rising edge on an arc without a condition, beside falling arcs with the
conditions ``ENA + !ENA*SE`` and ``!ENA*!SE``. With ``scan_en`` at 1 the first
condition is true, and OpenSTA (here ``sta`` 3.1.0 and ``openroad`` 26Q2)
then drops the unconditioned arc as a default one, so every gated register
sees the falling edge alone. The layout tool keeps the arc. The read-back now
sets ``set_logic_dc`` on every clock gate's SE pin before it reads an SDC,
which restores the rising arc in both sessions, and the integration notes
tell the chip to do the same.

Flat clock of these views
-------------------------

``make flat-clock`` (scripts/flat_clock.tcl, with its logs in this run's
scratch folder) on the same routed levels:

::

    flat clock SS: 43719 sinks, insertion max 427.4 ps (limit 590), skew 91.4 ps (limit 100), 0 unclocked
    flat clock FF: 43719 sinks, insertion max 277.8 ps (limit 590), skew 50.0 ps (limit 100), 0 unclocked

======  ====================  ====================
Corner  Run r13 (ps)          These views (ps)
======  ====================  ====================
SS      431.9 max, 73.3 skew  427.4 max, 91.4 skew
FF      280.3 max, 35.2 skew  277.8 max, 50.0 skew
======  ====================  ====================

The shards' mean register arrival at SS now rises from 389.6 ps in
``u_shard0`` to 408.9 ps in ``u_shard3``, where run r13 had them within
4 ps of each other. The skew passes with 8.6 ps of margin.

``scripts/landing_points.py`` on the top's grid and the shard's final DEF of
these views prints the same 420 VDD and 420 VSS landing points as the
shard's sign-off configuration holds.

Not checked
-----------

* The ``eco1`` set, whose levels were not built.
* Parasitics at other RC corners: ASAP7 has one set of extraction rules, so
  every corner's SPEF is the flow's one extraction.
* A LEF and Liberty abstract of the top, which no target writes.
* The hand-off SDCs in the sign-off command, which was not run on them.

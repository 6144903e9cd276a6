Run r25: release 1.1, make signoff from a clean clone
=====================================================

Run r25 is the release run of release 1.1. A fresh clone of the repository at
commit ``08c5cfe``, in a folder of its own and with an empty build folder, ran
``make FLOW_CPUS=0-7 SIGNOFF_FLAGS=--record signoff`` on eight pinned threads:
both frozen levels from synthesis to GDS and abstracts, ECO 1 on the routed
shard and the top over it, the sign-off command on all four configurations
with ``--record``, and the project's own checks. It ended with status 0
after 2 hours 45 minutes. Excerpt: runs/r25_signoff.txt.

Every layout came out byte for byte as in the working copy (run r24): final
DEFs ``2e53718e`` (frozen shard, as in release 1.0), ``f11147af`` (ECO'd
shard, as in release 1.0), ``66fe523c`` (top, frozen and after ECO 1) and
the ECO edit list ``d6066325``.

With ``--record`` the sign-off writes each configuration's main figures to
``runs/signoff.csv`` instead of comparing them, so its ``record`` check is
not applicable in this run, and the ECO configurations run without the
release bars, which ``--record`` does not combine with. Both were run
afterwards in the same clone, on its recorded ``runs/signoff.csv``, as
listed at the end.

Verdicts
--------

===============================  =========================================  =========================================
Configuration                    release 1.0 (run r23)                      release 1.1 (run r25)
===============================  =========================================  =========================================
``flow_shard``                   OPEN, 25 passed, E1's rows                 OPEN, 24 passed, E1's rows; record N/A
``bianca_disp``                  OPEN, 25 passed, E1's rows and levels      OPEN, 24 passed, E1's rows and levels;
                                                                            record N/A; goals 7 of 7
``flow_shard_eco1``              PASS with ``--release``, 30 passed         PASS, 29 passed; record N/A
``bianca_disp_eco1``             FAIL with ``--release``, 29 passed; open   OPEN, 28 passed; open only on the
                                 only on the ``tool:`` rows                 ``tool:`` rows (frozen, and the five goals
                                                                            it measures); the three new goals pass;
                                                                            record N/A
===============================  =========================================  =========================================

Every check that passed in release 1.0 passed again, but ``record``, which
this run writes. The sign-off's frozen check was tried again in this run, as
``signoff/pending`` asks of a ``tool:`` row, and still refuses the ECO top's
start ('frozen.start is the final layout itself').

Top, release 1.0 against 1.1
----------------------------

Release 1.0 figures are run r23's, release 1.1 figures run r25's. The top's
own share of power is its ``power_mw`` less the four shards' own runs
(4 x 41.8184 mW frozen, 4 x 42.1242 mW after ECO 1).

==========================================  ===================  ===================
Top                                         release 1.0 (r23)    release 1.1 (r25)
==========================================  ===================  ===================
routed cells (limit 32,000)                 43,146               30,605
of them ``load_slew`` buffers               11,668               543
of them hold buffers                        6,640                4,158
of them repeaters                           4,369                5,327
of them port buffers                        1,482                1,666
of them clock tree buffers                  287                  299
of them ties                                839                  839
cell area (goal 4,690 um2)                  5,591.4 um2          4,478.6 um2
power, frozen / ECO 1                       204.42 / 205.64 mW   201.84 / 203.07 mW
top's own share (goal 36.0 mW)              37.14 mW             34.57 mW
wire length                                 604,224 um           595,711 um
setup at SS, sign-off                       +70.7 ps             +58.8 ps
setup at SS, ECO 1 top                      +69.2 ps             +58.8 ps
hold at FF, sign-off (both)                 +11.3 ps             +18.4 ps
flat setup at SS / hold at FF, frozen       +46.5 / +5.8 ps      +50.6 / +10.5 ps
flat setup at SS / hold at FF, ECO 1        +8.3 / +7.4 ps       +8.3 / +12.3 ps
insertion at SS, frozen / ECO 1             430.8 / 437.1 ps     425.2 / 431.5 ps
skew at SS, frozen / ECO 1 (limit 100)      78.2 / 84.4 ps       70.3 / 76.6 ps
skew at FF, frozen / ECO 1                  47.6 / 46.9 ps       46.6 / 45.8 ps
static IR drop, top (limit 2.25%)           1.43%                1.37%
==========================================  ===================  ===================

The cells by kind come from ``make cell-growth`` (run record r24); the flat
SS setup of the ECO'd hierarchy is the shard's own ECO path, which release
1.1 does not touch. The shard's figures are release 1.0's.

The project's own checks in the same run: ``make flat`` and ``make
eco-flat`` pass in both modes at SS and FF; ``make netsim`` and ``make
eco-netsim`` pass (36 chains of at most 1,390 flops traced and shifted, 8 a
shard of at most 1,192; no control output unknown after reset); the
floorplan check passes with 0 failed; ``make count-cells`` gives 44,814 cells
a shard and 30,605 at the top, SLVT 2.6% and 3.5%.

Hand-off
--------

``make handoff`` in the working copy on the same layouts (run r24) built
both sets, 29 views each, and all 12 SDC read-backs of each passed.

After the run
-------------

In the same clone, on the ``runs/signoff.csv`` that the run had recorded
(excerpt runs/r25_after.txt):

===============================================  ==============================================
Run                                              Verdict
===============================================  ==============================================
``flow_shard_eco1`` with ``--release``           SIGNOFF PASS, 30 checks pass, record passes
``bianca_disp`` plain                            SIGNOFF OPEN, 25 checks pass, record passes;
                                                 open on E1's rows and levels, as in release 1.0
``bianca_disp_eco1`` with ``--release``          SIGNOFF FAIL, 29 checks pass, record passes;
                                                 failed only on frozen and the five goals it
                                                 measures, the ``tool:`` rows, as in release 1.0
===============================================  ==============================================

So each configuration passes the checks it passed in release 1.0. The frozen
shard's ``record`` was not run again: run r25 changed none of its rows in
``runs/signoff.csv``, which release 1.0's run r23 compared and passed, and
its layout is byte for byte r23's.

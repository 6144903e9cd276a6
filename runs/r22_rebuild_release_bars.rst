Run r22: every result rebuilt from an empty build folder, and the ECO's runs under the release bars
===================================================================================================

The build folder of the working copy was empty at the start of this run (the
machine had been replaced), so every result was made again from the
committed files of ``c49f3d1``, with eight pinned threads (``FLOW_CPUS``).

Rebuild
-------

* ``make top-gds`` rebuilt both frozen levels from synthesis to GDS in about
  ten minutes. The final DEFs are byte for byte those of r19 and r20
  (checksums ``2e53718e`` for the shard and ``f5c2ac3b`` for the top).
* ``make eco eco-top eco-top-design`` first stopped in the transplant: the
  Python package ``python-sat``, which ``scripts/eco_cones.py`` imports, was
  not installed on this machine (``ModuleNotFoundError: No module named
  'pysat'``). With it installed (``pip install python-sat``, version
  1.9.dev24), the transplant wrote the same edit list as r21 (checksum
  ``d6066325``: 1,297 cells added, 2,331 start nets reused, nothing removed,
  3,304 SAT calls, 853 s), and the ECO layout gives r21's figures: 1,512 cells
  added, 0 removed, 80 resized, 48 moved, 9,012 nets rerouted.
* ``make eco-flat``: insertion 437.1 ps SS and 285.6 ps FF, skew 84.4 ps SS
  and 46.9 ps FF, func setup +8.3 ps SS and hold +7.4 ps FF, shift setup
  +4,866.8 ps SS and hold +7.4 ps FF; every check passes, as in r21.
* ``make eco-netsim``: 8 and 36 chains shift, 5 and 8 control outputs known
  after reset; passes.
* ``make handoff``: both sets built; 12 of 12 SDC read-backs pass in each
  (``build/handoff/frozen/check.txt`` and ``build/handoff/eco1/check.txt``).
  Each corner's shard Liberty is written in a session of its own; the FF view's
  clock-to-output on ``rs_valid`` starts at 222.7 ps against 408.2 ps in the
  SS view, so the fast view does not carry slow delays.

Sign-off
--------

``signoff run --release signoff/flow_shard_eco1.toml`` (the first run of an
ECO configuration under the release bars) ends ``SIGNOFF PASS``: 30 checks
pass, and antenna, rebuilt, levels and faults have nothing to judge. Its
record check now compares against r21's row in ``runs/signoff.csv`` and
passes 22 of 22 figures. Excerpt: runs/r22_signoff_flow_shard_eco1_release.txt.

``signoff run --record signoff/bianca_disp_eco1.toml``, the ECO top's whole
run on r21's layout, ends ``SIGNOFF OPEN``: 28 checks pass, and the only
items open are the ``tool:`` rows of ``signoff/pending`` (frozen, and the
five goals that only the frozen check measures). ``levels`` passes now that
the shard's run beside it passed. The run wrote the top's 21 figures to
``runs/signoff.csv``. Excerpt: runs/r22_signoff_bianca_disp_eco1.txt.

==============================================  =================  =================
Sign-off, r22                                   ECO'd shard        ECO'd top
==============================================  =================  =================
Mode                                            ``--release``      ``--record``
Verdict                                         SIGNOFF PASS       SIGNOFF OPEN
Checks passed                                   30                 28
Open                                            none               frozen, goals (tool)
Setup / hold slack, all corners                 +25.7 / +11.4 ps   +69.2 / +11.3 ps
Static IR drop, worst rail                      0.57%              1.43%
Coverage lines / branches                       98.8% / 98.8%      99.4% / 99.0%
Mutants all / control                           96.7% / 95%        93.3% / 100%
Gate-level runs                                 24 of 24           24 of 24
Placed cells                                    46,326             43,146
==============================================  =================  =================

The frozen check on the top was tried again with signoff 1.6d, alone
(``--only frozen``) and in the whole run: it still stops with
``frozen.start is the final layout itself``, since ECO 1 leaves the top's DEF
byte for byte as the frozen top's. ``make eco-top-same`` finds the DEF, the
netlist and the parasitics unchanged. The ECO top has not been run with
``--release``, which cannot pass while these rows stand.

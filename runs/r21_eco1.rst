Run r21: ECO 1 made repeatable, and laid in again
==================================================

Run r20 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit ``0eaaeec`` at another path, stopped by hand after the layouts and
the ECO's layout steps. It rebuilt the frozen shard and the frozen top byte
for byte as the working copy has them (final DEF checksums ``2e53718e`` and
``f5c2ac3b``), from synthesis on. It did not repeat the ECO: from the same
netlists (checksums equal) its transplant added 1,353 cells where r19's
had added 1,333. The transplant chose among equal start nets in the order of
Python's sets of names, which the interpreter's random hash seed changes
from run to run. The run was stopped there, since its ECO sign-off would
have judged a layout that no later run makes.

Run r21 fixed that and laid ECO 1 in again on the r17 shard:

* ``scripts/eco_cones.py`` runs itself again under ``PYTHONHASHSEED=0``. Two
  runs of the transplant on the same inputs, in the working copy and in the
  clean clone, then wrote the same edit list (checksum ``d6066325``): 1,297
  cells added, 2,331 start nets reused, nothing removed.
* In the first layout of that edit list, the router-stage repair moved 37
  start cells that it did not resize, among them four clock buffers and four
  clock gates by up to 2.16 um: the cells that carried ``dont_touch`` before
  the ECO (the clock tree) were not among those that the ECO locks.
  ``flow/eco_common.tcl`` now locks them too. The kept layout moves 30
  resized cells by at most 1.51 um and 18 drivers that it left free for
  sizing, but did not resize, by at most 0.81 um; no clock cell moves.

Figures of the kept layout (``make eco``, ``make eco-flat``,
``make eco-netsim``, ``make eco-s1-paths``):

==============================================  ==================
ECO'd shard                                     r21
==============================================  ==================
Cells added / removed / resized / moved         1,512 / 0 / 80 / 48
Nets rerouted                                   9,012
Routed cells, SLVT share                        46,326, 2.9%
Setup slack at SS, flow's timing                +8.3 ps (chain entry
                                                index to S1 context)
Hold slack at FF, flow's timing                 +12.3 ps
Equivalence with the patched RTL (eqcheck)      EQUIVALENT
==============================================  ==================

==============================================  =========  =========
Path, flow timing at SS                         ECO 1      Frozen
==============================================  =========  =========
Bank read data to S1 registers                  +472.2 ps  +576.5 ps
Write-buffer registers to S1 registers          +29.0 ps   +123.3 ps
Write-back registers to write-buffer data       +40.8 ps   +77.0 ps
Chain copy registers to write-buffer data       +295.7 ps  +346.7 ps
Write-back registers to S1 registers (new)      +15.4 ps   no path
==============================================  =========  =========

Over the ECO'd hierarchy (``make eco-flat``): insertion 437.1 ps SS and
285.6 ps FF, skew 84.4 ps SS and 46.9 ps FF, func setup +8.3 ps at SS and
hold +7.4 ps at FF, shift setup +4,866.8 ps and hold +7.4 ps; every check
passes. ``make eco-netsim`` passes at both levels (8 and 36 chains shift, no
control output unknown after reset). The median distance from an S1 register
to the new cell that drives it is 11.4 um (90% within 35.3 um, largest
91.2 um), against 7.4 um for the frozen select.

Sign-off
--------

The whole run of ``signoff/flow_shard_eco1.toml`` with ``--record`` on this
layout ends ``SIGNOFF PASS``: 29 checks pass, and antenna, rebuilt, levels,
faults and record have nothing to judge (the run wrote its 20 figures to
runs/signoff.csv). Excerpt: runs/r21_signoff_flow_shard_eco1.txt.

==============================================  ========================
ECO'd shard, sign-off                           r21
==============================================  ========================
Verdict                                         SIGNOFF PASS
Setup / hold slack, all corners                 +25.7 / +11.4 ps
Cells added / removed / resized / moved         1,512 / 0 / 80 / 48
Nets rerouted (the sign-off's count)            9,010
Goals                                           pass
Bench (with +eco1), e1 included                 15 of 15
Coverage lines / branches                       98.8% / 98.8%
Mutants all / control                           96.7% / 95% (survivors
                                                31 and 107, as before)
Gate-level runs                                 24 of 24
Static IR drop VDD / VSS                        0.53% / 0.57%
DRC, LVS, routing, equivalence                  pass
==============================================  ========================

The run was not repeated with ``--release``, which the sign-off command does
not combine with ``--record``.

The ECO's top was not run whole on this layout. A partial run of
``signoff/bianca_disp_eco1.toml`` (lock, design, equiv, gatesim, electrical,
slack and corners) passed all seven, with setup +69.2 ps and hold +11.3 ps
(runs/r21_signoff_bianca_disp_eco1_partial.txt). Its whole run stays that of
r19, on the first ECO layout. ``make handoff HANDOFF_SETS=eco1`` on r21's
layouts passed 12 of 12 read-backs.

Run r23: release 1.0, make signoff from a clean clone
=====================================================

Run r23 is the release run. A fresh clone of the repository in a folder of
its own, with an empty build folder, ran in two parts on eight pinned
threads:

1. ``make top-gds eco eco-top eco-top-design`` at commit ``ad79836``, which
   built both frozen levels from synthesis to GDS and abstracts, and ECO 1
   on the routed shard and the top over it (23 minutes);
2. a fast-forward to commit ``fd99a51``, which changed only run records and
   ``runs/signoff.csv`` (no input of any layout step), and then
   ``make signoff``, which found every layout current, rebuilt nothing, and
   ran the sign-off command on the four configurations (the ECO's with
   ``--release``) and the project's flat, netsim, ECO flat, ECO netsim,
   floorplan and cell checks.

The split let the layouts build while the ECO top's recorded run (r22) was
still going in the working copy, so that only one whole sign-off ran at a
time; that run's row of ``runs/signoff.csv`` was in ``fd99a51``.

Layouts
-------

Every layout is byte for byte the working copy's (r22) and r21's:

==================================  ============
File                                Checksum
==================================  ============
Frozen shard, final DEF             ``2e53718e``
Frozen top, final DEF               ``f5c2ac3b``
ECO 1 edit list (transplant)        ``d6066325``
ECO'd shard, final DEF              ``f11147af``
ECO'd top, final DEF                ``f5c2ac3b``
==================================  ============

Sign-off
--------

The four runs, in the order that ``make signoff`` gives them (excerpt:
runs/r23_signoff.txt, in which the first block of flat figures is
``make flat`` on the frozen hierarchy and the second ``make eco-flat``):

=======================  ==========  ===================  ======================
Configuration            Mode        Verdict              Open or failed
=======================  ==========  ===================  ======================
``flow_shard``           plain       SIGNOFF OPEN, 25     E1's rows: bench,
                                     pass                 coverage, mutants,
                                                          gatesim
``bianca_disp``          plain       SIGNOFF OPEN, 25     E1's rows and levels
                                     pass
``flow_shard_eco1``      --release   SIGNOFF PASS, 30     none
                                     pass
``bianca_disp_eco1``     --release   SIGNOFF FAIL, 29     frozen, goals
                                     pass
=======================  ==========  ===================  ======================

The ECO'd top fails under the release bars on its two ``tool:`` rows alone:
the release bars take no open item, and its frozen check refuses a start
whose content equals the final layout, which is what ECO 1 leaves at the
top; the five goals are figures of that check (``this run measured no
figure cells_added``). Every other check of the ECO'd top passes, record
and levels included. ``make signoff`` therefore ended with exit status 2,
after every step had run.

==============================================  ==============  ==============
Figure, r23                                     ECO 1           Frozen
==============================================  ==============  ==============
Setup slack, shard / top, all corners           +25.7 / +69.2   +41.3 / +70.7
                                                ps              ps
Hold slack, shard / top                         +11.4 / +11.3   +11.4 / +11.3
                                                ps              ps
Static IR drop, shard / top, worst rail         0.57% / 1.43%   0.56% / 1.43%
Routed cells, shard / top                       46,326 /        44,814 /
                                                43,146          43,146
Coverage lines / branches, shard / top          98.8 / 98.8%,   E1's rows
(with e1)                                       99.4 / 99.0%
Mutants all / control, shard / top              96.7 / 95%,     E1's rows
                                                93.3 / 100%
Flat func SS setup / FF hold                    +8.3 / +7.4 ps  +46.5 / +5.8
                                                                ps
Flat insertion, SS                              437.1 ps        430.8 ps
Flat skew, SS / FF                              84.4 / 46.9 ps  78.2 / 47.6 ps
==============================================  ==============  ==============

Flat timing, flat clock, scan chains, scan shift and netlist reset pass on
both hierarchies; the floorplan check passes (0 failed); the cell counts are
44,814 and 43,146 routed cells, with 2.6% and 6.6% SLVT, for the frozen
levels. The sign-off part took 2 hours 14 minutes, the whole run 2 hours
38 minutes. Every figure equals that of r22 (the ECO's) or r19 and r17 (the
frozen levels'), as the identical layouts give reason to expect; the runs'
record checks, which compare with ``runs/signoff.csv``, pass at all four
configurations.

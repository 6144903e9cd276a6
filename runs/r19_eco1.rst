Run r19: the frozen top rebuilt with pinned threads, and ECO 1 laid in
=======================================================================

Run r19 did two things on the layouts of commit ``71b41bd`` (RTL of the
freeze ``e6d95ba``):

* It rebuilt the frozen top with pinned threads and ran its whole sign-off
  again, since the r17 top had been built without pinning and a clean rebuild
  did not repeat it (run record r17).
* It laid ECO 1 (``eco/e1.patch``) into the routed r17 shard with
  ``make eco``, built the ECO's top with ``make eco-top``, and ran the whole
  sign-off of ``signoff/flow_shard_eco1.toml`` and
  ``signoff/bianca_disp_eco1.toml``, flat timing and ``make netsim`` over the
  ECO'd hierarchy. The ECO's scripts are those of commit ``dc09dac``.

The ECO layout of this run was made again in run r21 (runs/r21_eco1.rst):
the transplant chose among equal nets in the order of Python's sets, which a
random hash seed changes from run to run, so a clean checkout did not repeat
it, and the router-stage repair moved clock cells that were not locked. The
ECO figures below are those of r19's layout; the release figures are r21's.
The frozen top's figures below stand.

Excerpts of the reports are in runs/r19_signoff_bianca_disp.txt,
runs/r19_signoff_flow_shard_eco1.txt, runs/r19_signoff_bianca_disp_eco1.txt
and runs/r19_flat_netsim.txt. The coloured picture of the ECO'd shard, with
the ECO's cells in black, is runs/flow_shard_eco1_units.png
(``make eco-picture``).

The frozen top repeats
----------------------

Global placement of the top, run again on the r17 database before it
(``3_pdn.odb``, same checksum) with the flow's threads pinned, gave the same
database in the working copy and in a clean clone at another path (both
``4_place.odb`` checksums ``f88bb715``), and the whole top from there on gave
the clean clone's final DEF byte for byte (``f5c2ac3b``). The r17 top, built
without pinning, had another placement (``82147235``) from the first
timing-driven repair inside global placement on. The figures of the frozen
top below replace those of r17; the shard was already repeated exactly in
r17.

================================  ======================  ===================
Frozen top                        r19 (pinned rebuild)    r17c (unpinned)
================================  ======================  ===================
Verdict                           OPEN (E1 only)          OPEN (E1 only)
Setup slack, all corners          +70.7 ps                +48.3 ps
Hold slack, all corners           +11.3 ps                +16.1 ps
Static IR drop VDD / VSS          1.40% / 1.43%           1.54% / 1.59%
Routed cells, SLVT share          43,146, 6.6%            43,814, 7.6%
Flat func setup SS / hold FF      +46.5 / +5.8 ps         +29.2 / +12.3 ps
Flat insertion SS / FF            430.8 / 285.6 ps        427.4 / 277.8 ps
Flat skew SS / FF                 78.2 / 47.6 ps          91.4 / 50.0 ps
================================  ======================  ===================

The frozen top's whole run is open only on bench, coverage, mutants and
gatesim (each from the e1 run) and levels, as signoff/pending lists them.
``make netsim`` passes at both levels (8 shard chains of at most 1,192 flops
and 36 top chains of at most 1,390 shifted, no control output unknown after
reset).

ECO 1
-----

The transplant (``scripts/eco_cones.py``) first found no pin changed: with
uniform random patterns the ten-bit index compare and its valid bit were never
met. The layout steps then ran with no change, and the equivalence check of
that netlist against the patched RTL failed (NOT-EQUIVALENT, 9,627 points
differing), as it must. With patterns a third uniform, a third sparse and a
third dense, the 256 S1 context registers were found changed and nothing
else. Without ``(* keep *)`` on the frozen select's result the transplant
added 2,653 cells and removed 1,607 (it copied the bank multiplexers again);
with the keep on it, 1,520; with the keep on the four lane compares too,
1,333 added and none removed, 2,332 start nets reused. That is the patch that
landed.

A try that locked the drivers that the ECO leaves free for sizing during the
router-stage repair moved no cell that was not resized, but the repair could
then neither move nor resize them and setup missed by 41.1 ps at SS; it was
not kept. In the kept run the router-stage repair moved 9 such drivers by at
most 0.54 um; they are listed under ``except`` with the 26 resized cells that
moved (at most 1.57 um).

=============================================  ========================
ECO'd shard (``flow_shard_eco1``)              r19
=============================================  ========================
Verdict of the whole run                       FAIL on ``record`` alone:
                                               a first run has no row in
                                               runs/signoff.csv; every
                                               other check passed
Cells added / removed / resized / moved        1,537 / 0 / 77 / 35
Nets rerouted                                  8,754
Goals                                          pass (6 of 6)
Setup / hold slack, all corners                +35.1 / +11.4 ps
Bench (with +eco1), e1 included                15 of 15
Coverage lines / branches                      98.8% / 98.8%
Mutants all / control                          96.7% / 95%
Gate-level runs                                24 of 24
Equivalence with the patched RTL               proved (sign-off equiv, and
                                               eqcheck in ``make eco``)
Static IR drop VDD / VSS                       0.53% / 0.57%
DRC, LVS, routing                              pass, pass, pass
Routed cells, SLVT share                       46,351, 2.9%
=============================================  ========================

Flow timing of the S1 paths on the ECO'd shard at SS (``make eco-s1-paths``),
against the frozen shard's (``make s1-paths``, the same figures as r17):

==============================================  =========  =========
Path                                            ECO 1      Frozen
==============================================  =========  =========
Bank read data to S1 registers                  +460.4 ps  +576.5 ps
Write-buffer registers to S1 registers          +24.3 ps   +123.3 ps
Write-back registers to write-buffer data       +27.9 ps   +77.0 ps
Chain copy registers to write-buffer data       +289.6 ps  +346.7 ps
Write-back registers to S1 registers (new)      +12.8 ps   no path
==============================================  =========  =========

Over the ECO'd hierarchy (``make eco-flat``): insertion 441.7 ps SS and
285.6 ps FF, skew 89.0 ps SS and 46.9 ps FF, func setup +12.8 ps at SS and
hold +6.9 ps at FF, shift setup +4,867.6 ps and hold +6.9 ps; every check
passes. ``make eco-netsim`` passes at both levels, as for the frozen netlists.

The ECO's top (``bianca_disp_eco1``) is the frozen top's routed layout with
the ECO'd shard's views and GDS (``make eco-top``); ``make eco-top-same``
finds its DEF, netlist and SPEF equal to the frozen top's. Its whole run
ended ``SIGNOFF FAIL`` with 27 checks passed: ``frozen`` open on its
``tool:`` row (the check refuses a start equal to the final DEF), ``goals``
failed on the five ECO counts that only ``frozen`` measures (the other four
goals passed; the rows for these five were added to signoff/pending while
the run was under way), ``levels`` failed because the shard's r19 run says
FAIL (on ``record`` alone), and ``record`` failed as for the shard.

=============================================  ========================
ECO'd top (``bianca_disp_eco1``)               r19
=============================================  ========================
Setup / hold slack, all corners                +69.3 / +11.3 ps
Bench (with +eco1), e1 included                15 of 15
Coverage lines / branches                      99.4% / 99.0%
Mutants all / control                          93.3% / 100%
Gate-level runs                                24 of 24
Static IR drop VDD / VSS                       1.40% / 1.43%
DRC, LVS, routing, equivalence                 pass
Cells over all levels                          165,328
=============================================  ========================

Hand-off views of ECO 1
-----------------------

``make handoff HANDOFF_SETS=eco1`` on these layouts wrote 29 views under
``build/handoff/eco1`` and read every SDC back in a fresh timing session
against the project's constraints: 12 of 12 read-backs pass, with a largest
residual of 0.001 ps at a port (the frozen set's read-backs are in run record
r18).

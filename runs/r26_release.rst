Run r26: release 1.2, the surviving mutants
===========================================

Release 1.1 left four mutants of the sign-off's draw alive: 31 and 107 at
the shard, 8 and 19 at the top. Release 1.2 answers each one with a test at
the ports or with a proof, and changes no layout. The analysis of each
mutant and its answer are in doc/design_review.rst, section Surviving
mutants.

Mutant 31 and the write-back room case
--------------------------------------

Mutant 31 inverts bit 0 of bank 1's next count in the write-back room sum.
We traced it per cycle on a mutated copy with the bench's probes. The ports
take one write-back of the bank and, at the next edge, a pair on both lanes,
while a lookup of the bank in S0 keeps the buffer's single entry. The true
rule then closes the write-backs, but the mutant reads a count of 0 and
takes a second pair:

=====  =======  =====  ===========  ======  =====  ==========
Cycle  ready    count  push 0 / 1   wanted  drain  count_next
=====  =======  =====  ===========  ======  =====  ==========
316    1        0      1 / 0        1       0      1
317    1        1      1 / 1        1       0      3
318    0        3      1 / 1        -       1      4
=====  =======  =====  ===========  ======  =====  ==========

The 2-bit count wraps to 0, and both pairs' merges never reach the bank. The
occupancy run now ends with this case in every bank (six timings in bank 1
of shard 0), and a packet of each flow then has to carry its merge. Without
the probes, as the sign-off builds the bench, the mutant fails on the
Packet dispatch check::

    ERROR cycle 1938 (1926 after reset): packet 0000aa of flow 934 (hit): context 00000001de40000f5700000040158cab, expected 9395c001de40001bb38000008a958cab [write-back room, shard 0 bank 1, write-back 3 of 5]

The case could not be a run of its own, because the sign-off allows at most
12 bench runs and a 13th failed its design check. The occupancy run went
from 0.1 to 0.3 s. ``make bench-mutants`` shows the kill on the frozen RTL
and on ECO 1's copy, and ``make bench-depth`` still fires on both of its
copies.

The mutants that no traffic can show
------------------------------------

Mutants 19, 8 and 107 change nothing that the interface defines at the
ports, so ``make mutant-proofs`` compares each mutated copy with the design
from reset, with registers free and every unknown of the design free. The
mutant is lowered to generic gates, with its own unknowns set to zero. Each
proof has a copy beside it with a change that must show.

==========================  ==============================================  ============  ===========
Proof                       Unit and what is compared                       Expected      Found
==========================  ==============================================  ============  ===========
``top_m19``                 dispatch lane 1, ``dsp_data`` while valid       equivalent    equivalent
``top_m19_raw``             the same, ``dsp_data`` in every cycle           different     different
``top_m8_lane``             lane 1 and engine choice, table words zero      equivalent    equivalent
                            outside the cycle after their read
``top_m8_lane_wrong``       the same, kept only after a read of the other   different     different
                            bank
``top_m8_table``            lane 1's table with its macro model, entry      equivalent    equivalent
                            after a read, alike power-up
``top_m8_table_unread``     the same, bank 1 never read                     different     different
``shard_m107``              the shard with its macros as boxes, frozen and  equivalent    no answer
                            with ECO 1
==========================  ==============================================  ============  ===========

Two settings were tried and dropped. Under ``golden_x: dont_care`` the
lane-and-table unit passed even for a copy whose bank 1 is never read,
because an unknown macro output then made every later output free. In a
miter of both table units built with Yosys for ABC's sequential check, the
never-read copy also passed while Yosys optimized the designs before their
unknowns were set, because it read an unknown as free and made the copy
read in every cycle. So the mutant's unknowns are now set to zero right
after its memories are collected, and with that the never-read copy differs
in the equivalence check as it must. The whole lane-and-table unit of
mutant 8 found no answer in 750 s, so it was split in two: the lane side
needs no memory, and the table side passes once both designs power up alike
(``unset_registers: coupled``), as a mutant and the design would on one
chip.

Mutant 107 stays open. The whole shard found no relation between the
registers within 900 s in ``make mutant-proofs``, nor within 1,500 s in
runs of its own with independent and with alike power-ups. The reading in
the review table says why no port can show it, but that is not a proof.

The release run
---------------

Run r26 is the release run of release 1.2. A fresh clone of the repository
at commit ``206090b``, in a folder of its own, ran ``make FLOW_CPUS=0-9
FLOW_THREADS=10 SIGNOFF_FLAGS=--record signoff``. Its build folder was
seeded with run r25's layout folders (``flow``, ``eco1``, ``eco1_top``),
whose inputs' content release 1.2 does not change, and make found every
layout stage up to date by those contents (only the ECO's patched RTL copy
was made again). The sign-off command then ran on all four configurations
with ``--record``, and the project's own checks after them. It ended with
status 0 after 2 hours 12 minutes. Excerpt: runs/r26_signoff.txt.

The final DEFs are release 1.1's: ``2e53718e`` (frozen shard),
``f11147af`` (ECO'd shard) and ``66fe523c`` (top, frozen and after ECO 1).
The recorded ``runs/signoff.csv`` came out byte for byte as release 1.1's,
because the sign-off records neither coverage nor mutants and every other
figure is unchanged. Flat timing, clock, scan and netlist checks give
release 1.1's figures.

====================  ==============================  ==============================
Configuration         release 1.1 (run r25)           release 1.2 (run r26)
====================  ==============================  ==============================
``flow_shard``        OPEN, 24 passed, E1's rows      OPEN, 24 passed, E1's rows
``bianca_disp``       OPEN, 24 passed, E1's rows and  OPEN, 24 passed, E1's rows and
                      levels                          levels
``flow_shard_eco1``   PASS, 29 passed                 PASS, 29 passed
``bianca_disp_eco1``  OPEN, 28 passed, ``tool:``      OPEN, 28 passed, ``tool:``
                      rows                            rows (frozen retried, same
                                                      refusal)
====================  ==============================  ==============================

Coverage and mutants
--------------------

The frozen configurations keep e1, which fails by intent, so their coverage
and mutants come from ``signoff/*_no_e1.toml``, run in the same clone with
``--only coverage,mutants`` after the proofs. Release 1.1's figures without
e1 are those of run r17, which release 1.1 did not run again.

==============================  ======================  ======================
Configuration                   release 1.1             release 1.2 (r26)
==============================  ======================  ======================
``flow_shard_no_e1`` coverage   98.8% / 98.7% (r17)     98.8% / 98.7%
``flow_shard_no_e1`` mutants    96.7% / 95% (r17)       100% (30 of 30) / 95%
                                                        (19 of 20)
``flow_shard_eco1`` coverage    98.8% / 98.8% (r25)     98.8% / 98.8%
``flow_shard_eco1`` mutants     96.7% / 95% (r25)       100% (30 of 30) / 95%
                                                        (19 of 20)
``bianca_disp_no_e1`` coverage  99.4% / 99.0% (r17)     99.4% / 99.0%
``bianca_disp_no_e1`` mutants   93.3% / 100% (r17)      93.3% (28 of 30) / 100%
                                                        (20 of 20)
``bianca_disp_eco1`` coverage   99.4% / 99.0% (r25)     99.4% / 99.0%
``bianca_disp_eco1`` mutants    93.3% / 100% (r25)      93.3% (28 of 30) / 100%
                                                        (20 of 20)
==============================  ======================  ======================

Coverage is of lines and branches, mutants of the whole draw and of control
logic. At the shard, 31 is now caught by ``test=occupancy`` in both
configurations and 107 survives. At the top, 8 and 19 survive the draw as
before, since the sign-off does not know the proofs.

After the recorded run
----------------------

The release bars of the ECO configurations ran next in the same clone, on
its recorded ``runs/signoff.csv`` (excerpt runs/r26_after.txt):

* ``flow_shard_eco1 --release``: SIGNOFF PASS, 30 checks pass, record
  passes (22 of 22 figures), as in release 1.1.
* ``bianca_disp_eco1 --release``: SIGNOFF FAIL, 29 checks pass, failed only
  on frozen and goals, the ``tool:`` rows, whose refusal the release bars
  take as a failure; record passes (24 of 24 figures), as in release 1.1.

``make ci`` passed on a clean clone of ``795a3e2`` with an empty HOME in
29 minutes on five pinned cores (15 steps, 0 failed).

Open and unchecked
------------------

* Mutant 107 is neither caught nor proved (above), so ``make
  mutant-proofs`` ends with a non-zero status and the release misses its
  goal of every survivor answered.
* The sign-off's mutant figures at the top stay 28 of 30, because it does
  not know the proofs of 8 and 19.
* ``bianca_disp_eco1:frozen`` and its five goals stay on ``tool:`` rows, as
  in release 1.1.
* The frozen shard's and frozen top's ``record`` checks were not run after
  the recorded run; their recorded figures are byte for byte release 1.1's.

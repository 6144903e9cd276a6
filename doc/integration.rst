Integration notes
=================

Bianca-DISP is delivered as one hard block, ``bianca_disp``, which contains four
copies of the hardened partition ``flow_shard``. This note lists what the chip
and the two neighbouring blocks, the packet parser and the engine pool, must do
for the block to work as the interface specification (doc/interface.rst)
describes it.

Hand-off views
--------------

``make handoff`` builds, for each level, the GDS, the LEF abstract, a Liberty
view for each corner (SS, TT and FF), the routed netlist, the SPEF of each
corner and the SDC of each mode (``func`` and ``shift``). The shard's budgets
are in its SDC and in its sign-off configuration. The ECO'd views are built the
same way under the ECO's own build folder. None of these files are committed;
they are rebuilt from the repository.

Clock and reset
---------------

``core_clk`` is the only clock. It enters on the south edge, in the channel
between the two south shards. The insertion delay from that pin to any flop or
macro is at most 590 ps at SS and the skew at most 100 ps, so the parser and
the engine pool can time against the mean arrival. The port budgets count from
that mean arrival at each corner.

``rst_n`` may be asserted asynchronously and must stay low for at least 8 clock
cycles. The engine pool must be reset together with the block, because a credit
or write-back sent before the reset cannot be told from a new one. The readies
rise within 280 cycles of the release.

Packet parser
-------------

The parser drives ``ing0`` and ``ing1`` with a valid/ready handshake. It must
keep every flow on one lane if it needs packets of a flow dispatched in the
order in which they were accepted. Configuration descriptors are taken on
``ing0`` only. Its outputs must meet the 470 ps input budget and its ready input
sees the block's ``ing{L}_ready`` 470 ps before the edge.

Engine pool
-----------

* Each engine holds at most 4 words from the block. It returns a credit with a
  one-cycle pulse on its bit of ``dsp_crd`` when it finishes a word, without
  waiting for a tail-call or write-back of that word to be accepted.
* The pool queues tail-calls that the block cannot take yet. There are at most
  4 x MID_CHAIN of them, one for each flow mid-chain.
* Every dispatched packet gets exactly one write-back, after all of its
  tail-calls. A configuration response gets none.
* Only the program index and program state of a write-back's context are used.
* Configuration responses arrive on dispatch lane 0 with kind 2 and spend one
  credit of the engine that the command named, which the pool returns as usual.

Power
-----

M8 and M9 carry nothing but power over the whole die. Each layer has VDD and
VSS straps of 2 um, 1.04 um apart, a pair every 6.08 um. The chip must feed
the block from supply bumps on a square array of 43.2 um pitch, with VDD and
VSS bumps on alternate rows and each row offset by half a pitch from the
next, so that each rail has a bump every 43.2 um along a row and every 86.4 um
across rows. The top's static drop was judged this way, with each bump taken
as a 16 um pad that meets the two or three straps of its own net under it, as
the top's sign-off configuration lists it. A coarser array must be judged
again.

The drop budget is 2.25% for the top and 0.75% for each shard, 3% in all.
Each shard is judged on its own fed only where the top's M7 straps land on
its M6 straps.

Test
----

The block has 36 scan chains: scan_in[3:0] and scan_out[3:0] are the top's own,
and scan_in[35:4] and scan_out[35:4] run through the shards, 8 each. Shift runs
at 100 MHz with ``scan_en`` and ``test_mode`` high. ``test_mode`` bypasses the
reset synchronizer so that the tester controls reset directly.

Run r24: power and area recovery at the top
===========================================

Release 1.0 routed the top at 43,146 cells (run r23) against the 32,000 that
the locked limits give as its ceiling. This record follows the causes one at
a time, each judged at global route on the top alone (about a minute a try,
eight pinned threads), with the shard's views and database as in release 1.0.
The shard's layout is untouched: its final DEF is still ``2e53718e`` and its
stage settings are unchanged. The layout that came out of it is that of
commit ``08c5cfe``, whose top's final DEF is ``66fe523c``. Tries that are
not kept were run from build folders of their own and left no file in the
repository.

Cells added at the top
----------------------

``make cell-growth`` on release 1.0 (run r23) and on this layout:

=======================================  ==============  ==============
Top                                      release 1.0     release 1.1
=======================================  ==============  ==============
routed cells                             43,146          30,605
``load_slew`` buffers                    11,668          543
hold buffers                             6,640           4,158
of them from input ports                 5,220           3,021
hold buffers per port path               4.55            2.73
repeaters (``rebuffer*``)                4,369           5,327
clock tree buffers                       287             299
port buffers                             1,482           1,666
ties on shard inputs                     839             839
=======================================  ==============  ==============

1. Edge-sharpening buffers
--------------------------

The repair after global routing reported ``Found 11441 net(s) into or over
blocks that need sharper edges`` and inserted 11,489 buffers. The layout
tool's help (``help set_signoff_parts``) names the switch: its
``-noise_cures`` part cures nets that switching neighbours could throw, and
with 0 also those that need no sign-off aim, "resets, inputs of blocks,
wires over hardened blocks". The sign-off times on extracted wires without
crosstalk (``signoff help timing``), and the shard pins' views allow 320 ps
of transition, so these cures serve no limit. The top's floorplan now
sources a settings hook (tools/hooks/top_settings.tcl) with
``set_signoff_parts -noise_cures 0``, which the database keeps; the repair
still buffers every net that breaks a slew, capacitance or fanout limit.
At global route it then inserted 19 buffers in 19 nets, and the top fell to
35,624 cells.

The paths that the buffers sat on, from ``make pin-paths`` (setup at SS and
hold at FF on global-route estimates):

=====================================  ==============  ==============
Global route of the top                release 1.0     release 1.1
=====================================  ==============  ==============
setup into shard inputs                +106.2 ps       +169.2 ps
setup from shard outputs               +38.6 ps        +44.7 ps
worst setup, all paths                 +38.6 ps        +41.0 ps
hold into shard inputs                 +114.2 ps       +110.0 ps
hold from shard outputs                +47.1 ps        +45.8 ps
worst hold at FF                       +15.0 ps        +14.9 ps
shard input slew, median               38.7 ps         82.2 ps
shard input slew, largest              74.2 ps         173.8 ps
pins over a slew or load limit         0               2
=====================================  ==============  ==============

The edges into the shards are slower but stay under half of their 320 ps
limit, and no path lost slack: setup into the shards gained 63 ps, since a
long wire with one strong driver is faster than the same wire cut by
buffers. The two pins over a limit at global route are delay cells that the
hold repair placed at the head of long wires (332 and 329 ps against 320 ps
at SS estimates). On the routed top the sign-off's electrical check passes
(below).

Keeping the cures on some nets was not needed: no setup path into or out of
the shards was worse without them, and their hold, 1 to 4 ps less, kept over
45 ps.

2. Hold buffers from input ports
--------------------------------

Without the edge-sharpening buffers, the hold buffers grew from 6,640 to
8,595, 6,582 of them from input ports (5.55 a path): those buffers' delay
had served hold. A hold path from ``ing0_data[100]`` to
``u_ing_port0.out_key[98]`` at FF shows why so many are needed. The port's
data starts at the early clock arrival of the reference register (265.4 ps,
the register nearest the mean, derated by 0.95), and is checked at the late
arrival of the capture register (316.8 ps, derated by 1.05), behind the
descriptor gate's branch of five buffers, one of them at the end of a long
wire with a 119 ps edge. Of the 51.4 ps between them, about 29 ps is the
derates on two trees that are counted without their common part, and about
22 ps is the branch's own lateness; with 8 ps of uncertainty, 7.2 ps of hold
time and the flow's 10 ps margin, the path needed about 77 ps, against 17 ps
of its port buffer. The hold repair built that from BUFx2 cells of 11.5 ps.

Three changes came out of that path, judged in turn:

========================================================  ======  ====================  ================
Try, at global route of the top                           cells   hold buffers (ports)  setup / hold, ps
========================================================  ======  ====================  ================
release 1.0                                               43,146  6,640 (5,220)         +38.6 / +15.1
no edge-sharpening cures                                  35,624  8,595 (6,582)         +28.1 / +15.2
and the kit's delay cells free for hold from the tree on  32,339  5,688 (3,801)         +31.9 / +15.6
and a skew bound of 15 ps in place of 30                  31,435  4,939 (3,455)         +53.3 / +16.3
and no hold repair at the tree stage (kept)               30,453  4,006 (2,949)         +41.3 / +14.9
========================================================  ======  ====================  ================

* The kit's delay cells HB1xp67 to HB4xp67 (about 25 to 35 ps at FF) are
  barred by the don't-use pattern ``*xp*`` that keeps the weak drives out.
  The top's stages from the clock tree on now take a list that bars the
  other weak cells by name and frees the HB cells (flow/bianca_disp.mk,
  ``LAYOUT_DONT_USE_CELLS``); synthesis, placement and the shard keep the
  old list. A first try of this set the list on the clock-tree target in a
  way that make also passed to the stages before it, so that placement
  took HB1xp67 as port buffers; the rule now holds the list to its own
  targets (``private``).
* The tree builder had left the gated groups that capture the ports up to
  22 ps after the reference, inside its skew bound of 30 ps. With 15 ps the
  capture groups come nearer the mean, and the hold buffers to flop inputs
  fell from 935 to 383. A try with ``-useful_skew 30`` added to the tree
  builder's options gave a global-route DEF byte for byte that of the try
  without it; its log does not show whether the option took effect. It is
  not kept.
* At the end of the tree stage the port paths read 17 to 25 ps of hold
  slack at FF on the stage's placement estimates, and about 40 ps at global
  route after its own repair: the hold that the tree stage padded was paid
  again where global routing re-estimated the tree. The tree stage now
  repairs no hold at the top (``CTS_HOLD_SLACK_MARGIN``), and global route
  repairs it once, at the flow's 10 ps margin.

This is the third attempt at the ports' hold buffers, after the two of run
r16 (moving the port gates' clock one level up, and moving every late
gate). It leaves 3,021 of them (2.73 a path): the 29 ps of derates between
the reference's early and the capture's late arrival stay whatever the tree
does, unless the capture registers are clocked that much before the mean,
which run r16's first try showed to cost as many buffers behind them on the
CRC paths. Registers at port paths must also stay within 30 ps or 5% of the
period of the mean at sign-off (``clocks``).

3. Repeaters and the rest
-------------------------

The repeaters rose from 4,369 to 5,327, most of them (4,558) from global
placement's timing repair as before; no cause was found that a change here
would address, and they were not changed. The 839 ties on shard
inputs stay, one a pin, since the RTL drives those pins low and the tool
gives each its own tie on long wires. The 543 ``load_slew`` buffers left
were added by the repair before the tree, for long nets of the shard pins
and one net of 5,603 ends, to meet slew limits.

Result at the top
-----------------

The top was built to GDS from the committed files (``make top-gds``, about
two minutes) and signed off in part (``signoff run signoff/bianca_disp.toml
--only slack,clocks,electrical,placement,power,ir``, SIGNOFF PARTIAL, 6 of 6
checks passed). In that part run the shards have no power of their own,
since the whole run's ``levels`` check brings in their runs' power, so its
``power_mw`` is the top's own share:

=====================================  ==============  ==============
Top (frozen shards)                    release 1.0     release 1.1
=====================================  ==============  ==============
routed cells                           43,146          30,605
cell area                              5,591.4 um2     4,478.6 um2
top's own power                        37.14 mW        34.57 mW
of it ``load_slew`` buffers            4.01 mW         0.48 mW
of it hold buffers                     1.82 mW         0.51 mW
of it clock tree                       2.22 mW         2.50 mW
setup at SS                            +70.7 ps        +58.8 ps
hold at FF                             +11.3 ps        +18.4 ps
static IR drop                         1.43%           1.26%
=====================================  ==============  ==============

The release-1.0 column is run r23; the power shares by kind come from each
run's power/instances.tsv. The cells that drove the removed buffers' wires
now switch them themselves, so the logic's own switching power rose from
1.85 to 3.04 mW.

Flat timing across both levels (``make flat``, frozen shard): func setup
+50.6 ps at SS, hold +10.5 ps at FF, insertion 425.2 ps at SS, skew 70.3 ps
at SS and 46.6 ps at FF (release 1.0: +46.5, +5.8, 78.2 ps). Across the
ECO'd hierarchy (``make eco-flat``): setup +8.3 ps at SS (the shard's own
ECO path, as before), hold +12.3 ps at FF, insertion 431.5 ps, skew 76.6 ps
at SS and 45.8 ps at FF (release 1.0: +8.3, +7.4, 84.4 ps). ``make netsim``
and ``make eco-netsim`` pass: 36 chains of at most 1,390 flops traced and
shifted, and no control output unknown after reset from an unknown state.

The whole sign-off runs of both top configurations and ``make signoff`` from
a clean checkout are run r25.

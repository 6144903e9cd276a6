Integration notes
=================

Bianca-DISP is delivered as one hard block, ``bianca_disp``, which contains four
copies of the hardened partition ``flow_shard``. This note lists the views that
chip integration gets, and what the chip and the two neighbouring blocks, the
packet parser and the engine pool, must do for the block to work as the
interface specification describes it.

Hand-off views
--------------

``make handoff`` writes the views of the frozen design to
``build/handoff/frozen/`` and those of ECO 1 to ``build/handoff/eco1/``, with
one folder for each level (``flow_shard/`` and ``bianca_disp/``). Views that
the flow writes are copied unchanged, and ``views.txt`` in each set lists every
view with its MD5 sum and the file it was copied from. None of these files are
committed. They are rebuilt from the repository.

=================  =======================================  =====================================
View               File in the level's folder               Made by
=================  =======================================  =====================================
Layout             ``LEVEL.gds``                            GDS step (the top's holds the shards)
Routed netlist     ``LEVEL.v``                              final stage, without fill and taps
Parasitics         ``LEVEL_SS.spef``, ``_TT``, ``_FF``      final stage
Constraints        ``LEVEL_MODE_CORNER.sdc``                ``scripts/handoff_sdc.tcl``
Shard abstract     ``flow_shard.lef``                       abstract step, SS session
Shard timing       ``flow_shard_CORNER.lib``                abstract step, one session a corner
Shard latency      ``flow_shard_CORNER.latency``            abstract step, mean register latency
=================  =======================================  =====================================

MODE is ``func`` or ``shift`` and CORNER is ``SS``, ``TT`` or ``FF``. ASAP7
has one set of extraction rules, so the flow extracts each level once. The SS
(maximum RC), TT and FF (minimum RC) parasitics are therefore the same file,
and the project's own timing uses it at every corner too. The top has no LEF
or Liberty abstract yet, so the chip times the block from its netlist and
parasitics, with the shard's Liberty views for the four instances.

``make handoff HANDOFF_SETS=frozen`` writes the frozen set alone. The
``eco1`` part needs ``make eco eco-top`` first; without the ECO'd levels it
fails and names the files that it misses. Each set also holds ``check.txt``, the read-back of every SDC (see
Timing budgets).

Timing budgets
--------------

Each hand-off SDC holds the clock, the case analysis of ``scan_en`` and
``test_mode``, the multicycle paths with their reasons, the derates, the
driving cell and load, and every port delay as a number against the rising
edge of ``core_clk``. It reads no other file. A budget counts from the mean
clock arrival at the level's own registers at that corner (rising-edge
registers, midway between early and late, without macros and clock gates), so
an input delay is the mean plus the budget and an output delay is the budget
less the mean. For example, the shard's mean at SS is 249.640 ps, so its
inputs get 249.640 + 765 = 1014.640 ps and its outputs 765 - 249.640 =
515.360 ps. The means include the delay of the BUFx2 that the constraints put
on every input, ``core_clk`` among them, which the shard's latency files
below leave out.

===============  =======  =======  =======
Mean arrival     SS (ps)  TT (ps)  FF (ps)
===============  =======  =======  =======
``flow_shard``   249.640  180.512  142.982
``bianca_disp``  375.221  291.173  246.833
===============  =======  =======  =======

The shard has one port group at each mode. Every shard port is registered
inside the shard except ``rs_ready``, which passes a few cells to the result
FIFO's head clock-gate enable and control registers. In ``func`` 765 ps (65% of
the period) lie outside the shard. That leaves 411 ps inside for a port
register's setup or clock-to-output and its wire, and for the cells behind
``rs_ready``.

=====  ==================  ==========  ==========  ========  ==========  ========
Mode   Ports               Delay       SS max      SS min    FF max      FF min
=====  ==================  ==========  ==========  ========  ==========  ========
func   every input         input       1014.640    249.640   907.982     142.982
func   every output        output      515.360     -249.640  622.018     -142.982
shift  every input         input       4249.640    249.640   4142.982    142.982
shift  every output        output      3750.360    -249.640  3857.018    -142.982
=====  ==================  ==========  ==========  ========  ==========  ========

The top's budgets are 470 ps at the ingress link and 640 ps at every other
port in ``func``, and 4,000 ps (40% of the 10 ns period) at every port in
``shift``.

=====  ==========================================  ======  ========  ========  ========  ========
Mode   Ports                                       Delay   SS max    SS min    FF max    FF min
=====  ==========================================  ======  ========  ========  ========  ========
func   ``ing*_valid``, ``ing*_data``               input   845.221   375.221   716.833   246.833
func   ``ing*_ready``                              output  94.779    -375.221  223.167   -246.833
func   ``dsp_crd``, ``tc*_valid``, ``tc*_data``,   input   1015.221  375.221   886.833   246.833
       ``wb*_valid``, ``wb*_data``, ``rst_n``,
       ``scan_en``, ``test_mode``, ``scan_in``
func   ``dsp*_valid``, ``dsp*_data``,              output  264.779   -375.221  393.167   -246.833
       ``tc*_ready``, ``wb*_ready``, ``scan_out``
shift  every input but ``core_clk``                input   4375.221  375.221   4246.833  246.833
shift  every output                                output  3624.779  -375.221  3753.167  -246.833
=====  ==========================================  ======  ========  ========  ========  ========

The project's own constraints count the same budgets from one reference
register near the mean, which the timer takes at its late arrival for setup
and its early arrival for hold. Against the hand-off SDC they are therefore
stricter at the inputs and looser at the outputs, in ``func`` by about 21 ps
at the shard and 26 ps at the top at SS, and 12 and 16 ps at FF.
``make handoff`` times every SDC again in OpenROAD's ``sta`` against the
project's own SDC, and each port's slack must differ by exactly that offset,
within 1 ps. Run r18 records the results.

Note that OpenSTA drops the rising arc of the kit's clock gate (ICGx1) when
case analysis holds its SE pin at 1, as in ``shift``, because the arc has no
condition and a conditional falling arc then reads as true. Every gated
register would then see the falling clock edge alone. Set ``set_logic_dc`` on
the clock gates' SE pins before reading a ``shift`` SDC in ``sta`` or
``openroad``, as the read-back does.

Clock and reset
---------------

``core_clk`` is the only clock. It enters on the south edge, in the middle of
the 12 um channel between ``u_shard2`` and ``u_shard3``. Each shard's clock pin
is in the middle of its spine edge, and the mean latency from that pin to the
shard's registers is 205.2 ps at SS, 154.4 ps at TT and 126.3 ps at FF
(``flow_shard_CORNER.latency``). The project's flat clock script
(``make flat-clock``) measured the insertion delay from the block's pin to
every flop and memory of both levels in run r30:

======  ==================  ============  ==============
Corner  Insertion, largest  Global skew   Limits
======  ==================  ============  ==============
SS      431.6 ps            81.2 ps       590 ps, 100 ps
FF      281.6 ps            44.3 ps       590 ps, 100 ps
======  ==================  ============  ==============

With the ECO'd shard the figures are 445.0 and 94.6 ps at SS and 289.4 and
52.2 ps at FF. The latest sinks are chain-entry registers of the shards,
which ECO 1's added wires make up to 18 ps later by coupling, and the
earliest are a program-table memory at 350.4 ps and registers of the ingress
side from 359.6 ps.

The parser and the engine pool time against the mean arrival, as the budgets
above do.

``rst_n`` may be asserted asynchronously and must stay low for at least 8 clock
cycles. The engine pool must be reset together with the block, because a credit
or write-back sent before the reset cannot be told from a new one. Every ready
is low after the first clock edge at which ``rst_n`` is low, and
``dsp{L}_valid`` after the second. The readies rise within 280 cycles of the
release.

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
* When both dispatch lanes wait for one engine, its returned credits go to the
  two lanes in turn (interface specification, section Engine choice and
  credits), so neither lane waits for longer than that engine's backlog.

Power
-----

The block's supply pins are ``VDD`` and ``VSS``, which the chip reaches on the
M9 straps. M8 and M9 carry nothing but power over the whole die. Each layer has
VDD and VSS straps of 2 um, 1.04 um apart, a pair every 6.08 um. The chip must
feed the block from supply bumps on a square array of 43.2 um pitch, with VDD
and VSS bumps on alternate rows and each row offset by half a pitch from the
next, so that each rail has a bump every 43.2 um along a row and every 86.4 um
across rows. The top's static drop was judged this way, with each bump taken
as a 16 um pad that meets the two or three straps of its own net under it, as
the top's sign-off configuration lists it. A coarser array must be judged
again.

A shard's ``VDD`` and ``VSS`` pins are its M6 straps, and the top's M7 straps
land on them at the same shard-relative places in all four instances. There
are 420 landing points a net, 21 columns every 10.8 um by 20 rows every 5.4 um.
VDD lands at x = 6.444 + 10.8i um and y = 1.167 + 5.4j um, and VSS at
x = 5.400 + 10.8i um and y = 0.783 + 5.4j um, for i from 0 to 20 and j from 0
to 19, in the shard's own coordinates. ``scripts/landing_points.py`` prints
this table for the shard's sign-off configuration from the top's grid and the
shard's final DEF.

The drop budget is 2.25% for the top and 0.75% for each shard, 3% in all.
Each shard is judged on its own fed only at these landing points.

Test
----

The block has 36 scan chains: scan_in[3:0] and scan_out[3:0] are the top's own,
and scan_in[35:4] and scan_out[35:4] run through the shards, 8 each. Shift runs
at 100 MHz with ``scan_en`` and ``test_mode`` high. In functional use the chip
must hold both low, and the ``func`` constraints hold them at 0 by case
analysis. The scan inputs keep an eight-cycle multicycle path in ``func``,
because only scan flops read them and ``scan_en`` deselects those.
``test_mode`` bypasses the reset synchronizer so that the tester controls reset
directly.

ECO 1
-----

ECO 1 mends erratum E1 inside the shard (specification, section ECO 1). It
changes no port, width, latency, ready rule or budget. Two outcomes at the
ports change, both in the interface specification's table of requests that
meet. A write-back of a flow id and a new lookup of it in the read stage, with
nothing parked, now give a dispatch updated from the merged context. A context
read now also sees a write-back taken at ``sw{L}`` one edge after the read was
taken at ``lk{L}``.

The ECO'd shard's views replace the frozen ones. ``build/handoff/eco1/`` holds
the ECO'd shard and the top built on it, whose own netlist, wires and
parasitics are the frozen top's and whose GDS is merged again with the ECO'd
shard. Its SDCs are written on those layouts in the same way. In run r30
each set had 29 views and all 12 of its SDC read-backs passed, with a largest
residual of 0.002 ps at a port. The ECO'd shard's worst setup slack at SS is
+22.3 ps in the sign-off (+26.4 ps frozen) and its hold at FF +15.2 ps
(+15.1 ps frozen). In the flow's timing the ECO's own path from the
write-back registers to the S1 registers keeps +17.9 ps and the write-buffer
paths +14.0 ps. The shard's routed cell count grows from 48,949 to 50,625 and
its power at the sign-off's corner from 42.07 to 42.38 mW; its pins,
outline, supply pins and M7 landing points are unchanged.

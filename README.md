# Bianca-DISP

Bianca-DISP is the DPU's stateful eBPF flow dispatcher. It takes flow
descriptors from the packet parser on two ingress lanes, hashes each 320-bit
flow key with CRC-32, steers it to one of four flow shards that keep 1,024 flow
contexts each, parks packets of flows whose previous packet is still on an
engine, and dispatches the rest to sixteen eBPF engines by credit. Tail-calls
are dispatched again from the program table and write-backs merge into the
flow's context. It is built for ASAP7 at 850 MHz as a top, `bianca_disp`, and
four instances of one hardened partition, `flow_shard`, with 28 SRAM macros.

![Routed top level](runs/bianca_disp_small.png)

**State: not signed off, RTL frozen.** Both levels run from RTL to GDS and
through a whole sign-off run. Every layout, timing, equivalence, DRC, LVS and
IR check passes at both levels, and so do the project's own flat timing,
clock, scan and netlist checks. What stays open is erratum E1, a known miss
until ECO 1, and the checks that need every bench run to pass (coverage,
mutants, gate-level runs), which E1 keeps open. Open items, each with its
figure, are in `signoff/pending`.

RTL freeze: the RTL is frozen at commit `0dc6ac5`, the last commit that
changed `rtl/` or `sim/`. The layout and sign-off runs after it called for no
RTL change. From here on an RTL change needs a reason from a report, a review
or a failing test.

The shard figures come from its whole sign-off run r12 (commit `dbc02da`), the
top's from run r13 (commit `96a3b25`, on the same shard); runs/runs.csv and
runs/r12_* and runs/r13_* hold the records. `make signoff` on a clean clone
of commit `0958d97` (run r14, 72 minutes) rebuilt both levels and repeated
every one of these figures exactly. Bench, coverage and mutant figures
are from `make bench` and from CI on a clean clone of commit `20b366b`, which
runs `signoff/*_no_e1.toml`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Placed setup slack at SS, shard / top | within 5% (-59 ps) | +5.4 ps / +10.8 ps | r05 detailed placement |
| Setup slack, shard / top, sign-off at every corner | 0 at 1.176 ns, SS with 5% OCV | +28.2 ps / +50.4 ps | r12 / r13 whole sign-off |
| Hold slack, shard / top | 0, 8 ps uncertainty | +11.6 ps / +15.7 ps | r12 / r13 whole sign-off |
| Flat timing across both levels, func SS / FF | 0 | setup +28.5 / +247.9 ps, hold +36.6 / +11.7 ps | r13 `make flat` |
| Insertion delay, pin to any flop or SRAM | at most 590 ps | 431.9 ps SS, 280.3 ps FF | r13 `make flat` |
| Clock skew, both levels flat | at most 100 ps | 73.3 ps SS, 35.2 ps FF | r13 `make flat` |
| Static IR drop | shard 0.75%, top 2.25% | shard 0.53%, top 1.55% VDD / 1.58% VSS | r12 / r13 sign-off ir |
| DRC and LVS, both levels | no marker beyond a stock block's | pass, pass | r12 / r13 |
| Equivalence of the routed netlists with the RTL | proved | both levels equivalent | r13 `make shard-equiv-final top-equiv-final`, sign-off equiv |
| Lookups a cycle (`+test=workload`) | at least 2.0 | 2.000 (0 stall cycles; seed 6 of 8 gives 1) | bench workload |
| Descriptor to dispatch | at most 12 cycles | 9 | bench latency |
| Tail-call to re-dispatch | at most 5 cycles | 2 | bench latency |
| Cells, synthesized: shard / top / total | about 23,000 / 16,000 / 108,000 | 39,169 / 17,783 / 174,459 (see specification, Size) | r12 |
| Cells, routed with buffers and clock tree: shard / top | | 52,589 / 45,536 | r13 `make count-cells` |
| Scan chains | 36, none over 1,500 flops | 8 a shard, 4 at the top, at most 1,390; every chain shifts | r13 `make netsim` |
| No control output unknown after reset (netlists) | none | none, at both levels | r13 `make netsim` |
| SLVT share, shard / top | at most 32% | 1.8% / 7.7% | r13 `make count-cells` |
| Coverage without e1 (lines / branches) | at least 90% | top 99.1% / 98.7%, shard 98.2% / 98.2% | signoff/*_no_e1.toml |
| Mutants caught without e1, top (all / control) | 85% / 70% | 93.3% / 100% (survivors 8 and 19 change only undefined data) | signoff/bianca_disp_no_e1.toml |
| Mutants caught without e1, shard (all / control) | 85% / 70% | 100% / 85% (the 3 control survivors cannot change the ports) | signoff/flow_shard_no_e1.toml |
| Erratum E1 (`+test=e1`) | | **fails, as known**; ECO 1 planned | bench e1 |

MID_CHAIN, the number of chain entries a shard, is 32: 24 and 28 left the
workload short of 2.0 lookups a cycle (doc/specification.rst, section Size).
Coverage, mutants and gate-level runs need every bench run to pass, so their
figures for the frozen design come from `signoff/*_no_e1.toml`, on a copy of the
design file without the e1 run (`scripts/design_without_e1.py`); the main
configurations keep e1 and list those checks as open.

## Build and test

The project needs the `signoff` command (the sign-off checks), the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, Yosys,
Python 3, KLayout (for the pictures and the GDS merge), and the Murphi model
checker rumur with a C compiler for `make model` (Debian package `rumur`). The synthesis, layout, simulation and equivalence tools and the
way each step calls them are described in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, testbench at both levels, shard flow to placement with equivalence, early sign-off of both levels, floorplan and cell checks |
| `make bench` | every testbench run in Verilator (`TEST=workload` for one) |
| `make all` | both levels from synthesis to detailed placement |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command and the project's own scripts (flat timing and clock, scan chains and shift, netlist reset, floorplan, cells and SLVT) |
| `make netsim` | the scan chain report, the scan shift and the reset from an unknown state on both routed netlists |
| `make flat` | flat clock insertion and skew, and flat timing of both levels, at SS and FF |
| `make model` | the Murphi models of the chain protocol (outside CI) |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.

## Documents

* [doc/specification.rst](doc/specification.rst): the plan, with the units,
  pipelines, memories, reset, floorplan, clocking, power and budgets.
* [doc/interface.rst](doc/interface.rst): ports, formats, commands, counters
  and the outcome of every race, written to verify from.
* [doc/design_review.rst](doc/design_review.rst): review findings and the
  tests that cover them.
* [doc/protocol_models.rst](doc/protocol_models.rst): the Murphi models.
* [doc/integration.rst](doc/integration.rst): what the chip, the parser and
  the engine pool must do.
* [tb/README.rst](tb/README.rst): the test plan.
* [runs/](runs/): the run table (`runs/runs.csv`), run records and pictures.

## Open items

Every miss stands in `signoff/pending` with its figure. All of them come
from erratum E1: the e1 bench run at both levels, and coverage, mutants and
gate-level runs, which need every run to pass.

Weaknesses found and not changed in the frozen RTL:

* The fourth register of each shard's park write queue and the fourth entry
  of each bank write buffer can never be filled (tb/README.rst, Not checked),
  so their cells serve nothing. Their mutants survive for that reason.
* A written flag raised early on park records 0, 1 and 63 cannot be shown by
  any traffic, since only a record third in the write queue is written that
  late.
* The top holds 5,559 flops against the specification's bound of 6,000.
* The SS clock skew has 27 ps of margin: the memories still come in 15 to
  30 ps before their registers, since long clock wires are estimated a little
  slow at the tree step.

`make ci` passed on a clean clone of commit `20b366b` with an empty HOME in 16
minutes (12 steps, 0 failed).

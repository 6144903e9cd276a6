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

**State: not signed off, RTL frozen at commit `e6d95ba`.** Both levels run
from RTL to GDS at the locked outline and through a whole sign-off run (r17).
Every layout, timing, equivalence, DRC, LVS and IR check passes at both
levels, and `goals` (throughput, latencies and the outline) passes at both.
So do the project's own flat timing, clock, scan and netlist checks. What
stays open is erratum E1, a known miss until ECO 1, and the checks that need
every bench run to pass (coverage, mutants, gate-level runs), which E1 keeps
open. Open items, each with its figure, are in `signoff/pending`. ECO 1 is
designed, reviewed and patched (`eco/e1.patch`, specification section ECO 1)
but not yet laid into the routed shard, and the hand-off target is not yet
complete.

RTL freeze: the RTL was first frozen at `0dc6ac5`. A reading of the built
design found that the fourth register of the park write queue and the fourth
entry of each bank write buffer could never hold data (finding D1 in
doc/design_review.rst), so both were sized at their largest reachable
occupancy, three, in commit `e6d95ba`, the new freeze. No later commit
changes `rtl/` or `sim/`.

The layout and sign-off figures come from run r17 (`make signoff` on the
layouts of commit `71b41bd`; runs/r17_closure.rst, runs/runs.csv and
runs/signoff.csv). The top's function group was run again from a clean clone
(r17b), because its first run compiled a testbench that was being edited.
Coverage and mutant figures come from `signoff/*_no_e1.toml`, as CI runs
them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Outline, shard / top | 24,001 / 136,505 um2 | 24,000.6 / 136,504.8 um2 (225.612 x 106.38, 523.368 x 260.82 um) | r17 goals |
| Setup slack, shard / top, sign-off at every corner | 0 at 1.176 ns, SS with 5% OCV | +41.3 ps / +48.3 ps | r17 whole sign-off |
| Hold slack, shard / top | 0, 8 ps uncertainty | +11.4 ps / +16.1 ps | r17 whole sign-off |
| Flat timing across both levels, func SS / FF | 0 | setup +29.2 / +249.7 ps, hold +38.8 / +12.3 ps | r17 `make flat` |
| Insertion delay, pin to any flop or SRAM | at most 590 ps | 427.4 ps SS, 277.8 ps FF | r17 `make flat` |
| Clock skew, both levels flat | at most 100 ps | 91.4 ps SS, 50.0 ps FF | r17 `make flat` |
| Static IR drop | shard 0.75%, top 2.25% | shard 0.56%, top 1.54% VDD / 1.59% VSS | r17 sign-off ir |
| DRC and LVS, both levels | no marker beyond a stock block's | pass, pass | r17 |
| Equivalence of the routed netlists with the RTL | proved | both levels equivalent | r17 `make shard-equiv-final top-equiv-final`, sign-off equiv |
| Lookups a cycle (`+test=workload`, seed 1) | at least 2.0 | 2.000000 (20,000 descriptors in 10,000 cycles, 0 stalls); seed 6 of 8 gives 1.999900 | r17 bench, r15 |
| Descriptor to dispatch | at most 12 cycles | 9 | r17 bench latency |
| Tail-call to re-dispatch | at most 5 cycles | 2 | r17 bench latency |
| Cells, synthesized: shard / top / total | about 23,000 / 16,000 / 108,000 | 36,408 / 17,783 / 163,415 (see specification, Size) | r17 |
| Cells, routed with buffers and clock tree: shard / top | shard at most 46,000 | 44,814 / 43,814 | r17 `make count-cells`, r16 |
| Scan chains | 36, none over 1,500 flops | 8 a shard, 4 at the top, at most 1,390; every chain shifts | r17 `make netsim` |
| No control output unknown after reset (netlists) | none | none, at both levels | r17 `make netsim` |
| SLVT share, shard / top | at most 32% | 2.6% / 7.6% | r17 `make count-cells` |
| Coverage without e1 (lines / branches) | at least 90% | top 99.4% / 99.0%, shard 98.8% / 98.7% | signoff/*_no_e1.toml |
| Mutants caught without e1, top (all / control) | 85% / 70% | 93.3% / 100% (survivors 8 and 19 change only undefined data) | signoff/bianca_disp_no_e1.toml |
| Mutants caught without e1, shard (all / control) | 85% / 70% | 96.7% / 95% (survivors 31 and 107 listed below) | signoff/flow_shard_no_e1.toml |
| Erratum E1 (`+test=e1`) | | **fails, as known**; passes on the ECO 1 patch at RTL | bench e1 |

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
| `make handoff` | the hand-off views of the frozen design (and of ECO 1 once built) under build/handoff/ |
| `make bench-depth` | the occupancy run on RTL copies with one queue register or buffer entry fewer, which must fail |
| `make cell-growth`, `make s1-paths`, `make unit-pictures` | where the layout's cells come from, the S1 and merge paths of the routed shard, and the coloured unit pictures |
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

Every miss of the frozen design stands in `signoff/pending` with its figure.
All of them come from erratum E1: the e1 bench run at both levels, coverage,
mutants and gate-level runs, which need every run to pass, and the top's
`levels`, which needs the shard's run to pass.

Not yet done (ECO 1 and hand-off):

* ECO 1 is not yet laid into the routed shard. The patch passes every bench
  run at RTL, the pipeline model's ECO runs find no error, and the review's
  findings F1 to F4 changed the specification. The ECO's stage scripts
  (`eco/eco.mk`, `eco/eco_top.mk`, `flow/eco_*.tcl`, `scripts/eco_cones.py`,
  described in eco/README.rst) were proved end to end on a test patch against
  an earlier routed shard (equivalence proved, routing clean), but are not yet
  included by the Makefile nor run on `eco/e1.patch`, and
  `signoff/*_eco1.toml` (their `[frozen]` except list and goals still to be
  filled) are not yet run. The cone script needs the Python package
  `python-sat`. The directed bench cases of F2 and
  F4 pass on the patched RTL with `+eco1` (`make bench BENCH_RTL_ROOT=...
  BENCH_ECO=1`); the ECO's design files do not pass `+eco1` yet.
* `make handoff` builds the frozen set of views, with SDCs that state every
  budget as a number and read back within 0.001 ps at every port (run record
  r18). The ECO set waits for the ECO's layout.

Weaknesses found and not changed in the frozen design:

* Shard mutant survivors 31 (bit 0 of bank 1's next count inverted in the
  write-back room rule) and 107 (the reset term of one chain entry's list
  clock-gate enable inverted) need better tests; the bench's occupancy
  assertions, which would see an overfilled buffer, run only in `make bench`
  and not in the sign-off runs.
* The flat SS clock skew is 91.4 ps against 100 ps (73.3 ps in run r13), and
  its rise was not looked into.
* The top's hold buffers from input ports (5,592, about 4.7 a port path) and
  its 11,810 `load_slew` buffers stay (run record r16): the port registers sit
  behind clock gates whose subtrees make them late against the mean arrival
  that the budgets count from, and the router-stage repair sharpens edges
  into the shards that no limit asks for. Two tries at either were not kept.
* The top's global placement did not repeat on a clean rebuild (run record
  r17): the shard's layout repeats exactly, the top's differs from its first
  timing-driven repair on (+38.2 ps setup and 43,146 cells against +29.2 ps
  and 43,814 in the flow's report). The top's figures rest on the r17 build.
* The workload goal of 2.0 holds on seed 1, which sign-off runs, and on seven
  of eight seeds; seed 6 gives 1.999900 (run record r15).
* A written flag raised early on park records 0, 1 and 63 cannot be shown by
  any traffic, since only a record third in the write queue is written that
  late.
* The top holds 5,559 flops against the specification's bound of 6,000.

`make ci` passed on a clean clone of commit `3cd823d` with an empty HOME in
about 17 minutes (12 steps, 0 failed).

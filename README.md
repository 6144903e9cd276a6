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

**State: not signed off.** Both levels run from RTL to GDS and through a whole
sign-off run. The shard passes every layout, timing, DRC, LVS and IR check; the
top meets timing at every corner and mode but misses its IR-drop share, the flat
clock skew misses at SS, and erratum E1 is a known miss until ECO 1. The RTL is
not frozen yet and no ECO has been made. Open items, each with its figure, are
in `signoff/pending`.

The figures come from run r10 (runs/runs.csv, runs/r10_*) on commit `7b89009`,
whose RTL is that of `0dc6ac5`; bench, coverage and mutant figures are from `make bench` and CI on
the commit of this README.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Placed setup slack at SS, shard / top | within 5% (-59 ps) | +5.4 ps / +10.8 ps | r05 detailed placement |
| Setup slack, shard / top, signoff at every corner | 0 at 1.176 ns, SS with 5% OCV | +37 ps / +69 ps | r10 whole sign-off |
| Hold slack, shard / top | 0, 8 ps uncertainty | +9 ps / +11 ps | r10 whole sign-off |
| Flat timing across both levels, func SS / FF | 0 | setup +48.9 / +268.9 ps, hold +36.8 / +12.1 ps | r10 `make flat` |
| Insertion delay, pin to any flop or SRAM | at most 590 ps | 441 ps SS, 286 ps FF | r10 `make flat` |
| Clock skew, both levels flat | at most 100 ps | **120 ps SS (miss)**, 52 ps FF | r10 `make flat` |
| Static IR drop | shard 0.75%, top 2.25% | shard 0.53%, **top 4.94% VDD (miss)** | r10 sign-off ir |
| DRC and LVS, both levels | no marker beyond a stock block's | pass, pass | r10 |
| Lookups a cycle (`+test=workload`) | at least 2.0 | 2.000 (0 stall cycles; seed 6 of 8 gives 1) | bench workload |
| Descriptor to dispatch | at most 12 cycles | 9 | bench latency |
| Tail-call to re-dispatch | at most 5 cycles | 2 | bench latency |
| Cells, synthesized: shard / top / total | about 23,000 / 16,000 / 108,000 | 39,169 / 17,783 / 174,459 (see specification, Size) | r10 |
| Cells, placed with buffers and clock tree: shard / top | | 52,408 / 46,483 | r10 |
| Scan chains | 36, none over 1,500 flops | 8 a shard, 4 at the top, at most 1,273 | r10 |
| SLVT share, shard / top | at most 32% | 0.9% / 7.3% | r10 |
| Coverage without e1 (lines / branches) | at least 90% | 99.1% / 98.7% | signoff/bianca_disp_no_e1.toml |
| Mutants caught without e1, top (all / control) | 85% / 70% | 93.3% / 100% (survivors 8 and 19 change only undefined data) | signoff/bianca_disp_no_e1.toml |
| Mutants caught without e1, shard (all / control) | 85% / 70% | 93.3% / 85% (3 control survivors still want tests) | signoff/flow_shard_no_e1.toml |
| Erratum E1 (`+test=e1`) | | **fails, as known**; ECO 1 planned | bench e1 |

MID_CHAIN, the number of chain entries a shard, is 32: 24 and 28 left the
workload short of 2.0 lookups a cycle (doc/specification.rst, section Size).
Coverage, mutants and gate-level runs need every bench run to pass, so their
figures for the frozen design come from `signoff/*_no_e1.toml`, on a copy of the
design file without the e1 run (`scripts/design_without_e1.py`); the main
configurations keep e1 and list those checks as open.

## Build and test

The project needs the `signoff` command (the sign-off checks), the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, Yosys
and Python 3. The synthesis, layout, simulation and equivalence tools and the
way each step calls them are described in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, testbench at both levels, shard flow to placement with equivalence, early sign-off of both levels, floorplan and cell checks |
| `make bench` | every testbench run in Verilator (`TEST=workload` for one) |
| `make all` | both levels from synthesis to detailed placement |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command and the project's own scripts |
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

`make ci` passed on a clean clone with an empty HOME in about 17 minutes (12
steps). 
Every miss stands in `signoff/pending` with its figure.

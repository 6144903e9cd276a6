# Bianca-DISP

Bianca-DISP is the DPU's stateful eBPF flow dispatcher. It takes flow
descriptors from the packet parser on two ingress lanes, hashes each 320-bit
flow key with CRC-32, steers it to one of four flow shards that keep 1,024 flow
contexts each, parks packets of flows whose previous packet is still on an
engine, and dispatches the rest to sixteen eBPF engines by credit. Tail-calls
are dispatched again from the program table and write-backs merge into the
flow's context. It is built for ASAP7 at 850 MHz as a top, `bianca_disp`, and
four instances of one hardened partition, `flow_shard`, with 28 SRAM macros.

![Placed top level](runs/bianca_disp_small.png)

**State: milestone 1 (placed trial netlists). Not signed off.** The figures
below come from commit `FIGURES_COMMIT`; the runs that made them are named in
each row.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C, OCV 5% | TBD | TBD |
| Placed setup slack, shard / top (SS) | within 5% of the period (-59 ps) | TBD | TBD |
| Lookups a cycle (`+test=workload`) | at least 2.0 | TBD | bench workload |
| Descriptor to dispatch | at most 12 cycles | 9 | bench latency |
| Tail-call to re-dispatch | at most 5 cycles | 2 | bench latency |
| Cells, shard / top / total | about 23,000 / 16,000 / 108,000 | TBD | TBD |
| Flip-flops a scan chain | at most 1,500 | TBD | TBD |
| SLVT share | at most 32% | TBD | TBD |
| Insertion delay / skew | at most 590 ps / 100 ps | not run yet | |
| Static IR drop | 0.75% shard, 2.25% top | not run yet | |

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

Every miss stands in `signoff/pending` with its figure.

# ABOMEY-IQP

ABOMEY-IQP is the transmit IQ-imbalance and skew precompensator of one quarter of a coherent DSP. It takes eight
subcarrier streams, adds to each a widely linear filter of its mirror subcarrier's conjugate, and passes the result to
the synthesis filter bank seven clocks later. A loopback path captures what the optical front end returns into six
256x128 SRAMs, splits it into bands with an 8-point DFT and adapts the filter taps by indirect learning. The block
also carries the receive DSP's 512-bit pass-through bus and has an AHB-Lite control port on its own clock.

It is hardened as one flat ASAP7 block, `abomey_iqp`, at 1.0 GHz, with `TAPS` = 1.

<img src="doc/images/abomey_iqp_placed.png" alt="Placed layout" width="250">

The picture is the placed database of run 008 (SRAM band along the south edge, three channels between the mirrored
pairs, logic above). It was drawn by `scripts/layout_picture.py` from that run's DEF.

## Status

The design is **not signed off**. RTL, testbench, model, constraints and the flow through detailed placement are in
place, and the placed design meets the setup target at the slow corner. The clock tree is built (run 009) and global
routing completes with 5,511 overflows, all at the north-west corner where the `pt_in` pins enter (run 010). A
detailed route started on that global route showed 9,021 violations halfway through its first pass and did not
finish (run 011). GDS, hand-off views and the whole `signoff` run are open.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput | 8 samples per clock | 8.000 | bench `test=workload` | met |
| Latency, every stream | at most 7 clocks, constant | 7 | bench `test=workload` | met |
| Iteration, trigger to swap at OFFSET 63 | at most 1,700 clocks | 1,339 | bench `test=converge` | met |
| Taps settled against the model | within 40,000 clocks | 17,323 | bench `test=converge` | met |
| Bench runs on RTL | 12 pass | 12 pass | signoff `bench` | met |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | signoff `mutants` | met |
| Coverage | 90% of lines and branches | 99.3% of lines, 99.1% of branches | signoff `coverage` | met |
| Gate-level bench | 12 runs on the synthesized and final netlists | pass on synthesized and placed netlists | signoff `gatesim` on run 008 | open until routed |
| Equivalence | final netlist equal to the synthesized one and to the RTL | proved for the placed netlist | signoff `equiv`, `rtl` on run 008 | open until routed |
| Clock-domain crossings, netlist structure | every crossing listed with its scheme | pass on the placed netlist | signoff `crossings`, `structure` on run 008 | open until routed |
| Placed cells | about 51,000 | 81,711 | flow run 008 | missed, see below |
| Placed setup slack at SS, func | no worse than -50 ps before the tree | -2.3 ps (TNS -4.6 ps) | flow run 008 | met |
| Setup after global route, SS, func | 0 ps | -49.3 ps (TNS -4.46 ns) | flow run 010 | open |
| Hold after global route, SS and FF | 0 ps | +19.8 ps and -0.1 ps | flow run 010 | open |
| Port registers within 30 ps of the mean arrival | 30 ps | `lb_in` +22 to +68 ps at SS | flow run 009 | open |
| Global-route overflow | 0 | 5,511 | flow run 010 | open |
| Setup and hold after routing, every mode and corner | 0 ps | not run | | open |
| Pre-filter flop fanout after routing | at most 24 loads | 11 (placed) | flow run 008 | open until routed |
| SLVT share | at most 32% of cells | 0.1% (placed) | flow run 008 | open until routed |
| Static IR drop | within 3% per rail | not run | | open |
| DRC, LVS, antennas | clean | not run | | open |

The RTL figures come from commit `dbb2600` (bench, mutant and coverage runs; the RTL has not changed since). Flow
runs 008 to 011 ran on the same RTL with the flow of commits `dbb2600` to `4c15ef4`.

`TAPS` is 1 because it gives the placed count nearest the planned 51,000. Even so the count is 60% above the plan:
the adaptation engine's 40-bit correlators take about 51,000 cells on their own (runs/001-first-synthesis.rst and
runs/008-taps1-placement.rst). The clock tree clocks the south-side `lb_in` registers late, and the `pt_in`
registers need hold buffers beside their pins, which crowd the north-west corner (runs/009 and runs/010). Those are
the next work.

## Tools

The project needs the machine's `signoff` command (the sign-off tool, read with `signoff help`), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with
NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Nothing from the kit is copied into the
repository.

## Test command

```
make ci
```

It checks the committed vectors against the model, runs `signoff` on the RTL (lock, design, bench, coverage,
mutants), runs the flow through global placement with its checks (unconstrained endpoints, unmatched constraints,
macro legality, supply connections, floorplan and scan targets) and the early sign-off on the placed database. It
ends with a line `N passed, N failed`. `.ci/run` installs what is missing and calls it.

## Building

| Command | Result |
|---|---|
| `make model` | Reference model studies, and the bench vectors in tests/cases |
| `make bench` | `signoff` on the RTL: bench, coverage and mutants |
| `make synth`, `floorplan`, `pdn`, `scan`, `global_place`, `place` | Flow stages in build/flow, each with its database |
| `make cts`, `global_route`, `route`, `finish`, `views` | Later stages and hand-off views (the tree and global route have run; detailed route, GDS and views not yet) |
| `make signoff` | Rebuild from a clean checkout to GDS and views, then run `signoff` whole and the project's own checks |
| `make scan-flush DB=...`, `make reset-xcheck`, `make check-final DB=...` | The project's own checks (doc/checks.rst) |
| `make check-floorplan` | Floorplan and scan targets on the placed database |

A stage is rebuilt when the content of its inputs changes. `build/` is a work folder and is never committed.

## Contents

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | Self-checking testbench and the SRAM simulation model |
| model/ | Bit-exact Python reference model and closed-loop studies |
| tests/cases/ | Bench vectors written by the model |
| constraints/ | SDC for the func and shift modes |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | CI steps, floorplan check, layout picture |
| signoff/ | Sign-off configuration and the specification's limits |
| doc/ | Specification, interface, integration notes, design review, model results |
| runs/ | Run table and records |

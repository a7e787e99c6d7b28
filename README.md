# ABOMEY-IQP

ABOMEY-IQP is the transmit IQ-imbalance and skew precompensator of one quarter of a coherent DSP. It takes eight
subcarrier streams, adds to each a widely linear filter of its mirror subcarrier's conjugate, and passes the result to
the synthesis filter bank seven clocks later. A loopback path captures what the optical front end returns into six
256x128 SRAMs, splits it into bands with an 8-point DFT and adapts the filter taps by indirect learning. The block
also carries the receive DSP's 512-bit pass-through bus and has an AHB-Lite control port on its own clock.

It is hardened as one flat ASAP7 block, `abomey_iqp`, at 1.0 GHz, with `TAPS` = 1.

<img src="doc/images/abomey_iqp_routed.png" alt="Routed layout" width="250">

The picture is the routed and filled database of run 014 (SRAM band along the south edge, three channels between
the mirrored pairs, logic and routing above). It was drawn by `scripts/layout_picture.py` from that run's DEF.

## Status

The design is **not signed off**. The verdict of run 014 is SIGNOFF OPEN: 26 checks pass, and `slack` and `drc` are
open in signoff/pending. The flow reaches a routed, filled GDS with no router violations, and a whole `signoff` run
has judged it in both modes at SS, TT and FF. After the ECO reroute one setup path misses by 19.9 ps at SS and one
scan-input hold path by 6.1 ps at FF. The DRC deck finds 46 M7 width markers on the SRAM supply via stacks, whose fix
in the power-grid script takes effect from the next full flow run. Everything else that `signoff` judges passes,
including gate-level simulation of all twelve bench runs on the routed netlist, equivalence, LVS, IR drop, clocks
and port budgets.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput | 8 samples per clock | 8.000 | bench `test=workload` | met |
| Latency, every stream | at most 7 clocks, constant | 7 | bench `test=workload` | met |
| Iteration, trigger to swap at OFFSET 63 | at most 1,700 clocks | 1,339 | bench `test=converge` | met |
| Taps settled against the model | within 40,000 clocks | 17,323 | bench `test=converge` | met |
| Bench runs on RTL | 12 pass | 12 pass | signoff `bench` | met |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | signoff `mutants` | met |
| Coverage | 90% of lines and branches | 99.3% of lines, 99.1% of branches | signoff `coverage` | met |
| Gate-level bench, converge run included | 12 runs on the synthesized and final netlists | all pass | signoff `gatesim`, run 014 | met |
| Equivalence | final netlist equal to the synthesized one and to the RTL | proved | signoff `equiv`, `rtl`, run 014 | met |
| Clock-domain crossings, netlist structure | every crossing listed with its scheme | pass | signoff `crossings`, `structure`, run 014 | met |
| Placed cells | about 51,000 | 81,658 before the tree, 100,179 routed | flow runs 012, 014 | missed, see below |
| Setup, every mode and corner | 0 ps | -19.9 ps at SS in func, one endpoint (`band_ok_reg`) | signoff `slack`, run 014 | open |
| Hold, every mode and corner | 0 ps | -6.1 ps at FF in shift, one endpoint (`scan_in[14]`); func met | signoff `slack`, run 014 | open |
| Port registers within 5% of the period of the mean arrival | 50 ps | 22.6 ps at SS, 18.6 ps at TT, 18.1 ps at FF | signoff `clocks`, run 014 | met |
| Clock-pin slew at TT | at most 60 ps | 53.8 ps | signoff `clocks`, run 014 | met |
| Router violations, opens, shorts | none | none | signoff `routing`, run 014 | met |
| DRC | clean | 46 M7.W.2 markers | signoff `drc`, run 014 | open |
| LVS (metal and vias traced to cell pins) | every pin on its net | pass | signoff `lvs`, run 014 | met |
| Static IR drop | within 3% per rail | 1.31% (9.2 mV), at 71.4 mW on the workload | signoff `ir`, run 014 | met |
| Pre-filter flop fanout after routing | at most 24 loads | 11 | `make check-final`, run 014 | met |
| SLVT share | at most 32% of cells | 0.8% of 100,179 | `make check-final`, run 014 | met |
| No control output unknown after reset (four-state) | every output known | pass | `make reset-xcheck` | met |
| Outline and utilization | 1.6:1, 54% at floorplan | 1.6001, 53.95%; 62.9% routed (cells, taps and SRAMs, no fill) | `make check-final`, run 014 | met |
| Scan flush through 16 chains | every chain shifts its pattern | 16 chains pass (15 chains of 788 flops on clk, 1 of 157 on hclk) | `make scan-flush`, run 014 | met |

The RTL figures come from commit `dbb2600` (bench, mutant and coverage runs), and `signoff` ran them again in run
014. The layout figures come from the flow of commit `df73a8c`. The power-grid change for M7.W.2 came after that
run and has been through CI only (flow through global placement).

`TAPS` is 1 because it gives the placed count nearest the planned 51,000. Even so the count is 60% above the plan:
the adaptation engine's 40-bit correlators take about 51,000 cells on their own (runs/001-first-synthesis.rst and
runs/008-taps1-placement.rst). Hold repair for the port inputs adds several thousand buffers, because the port
budgets count from the mean clock arrival and the tree's 530 ps of insertion brings 53 ps of derate between the
reference register and the capturing one (runs/012-port-hold-and-pin-spread.rst).

## RTL freeze

The RTL is frozen at the content of commit `d524da6`, with `TAPS` = 1. From here on the RTL changes only for a
failing test or a sign-off finding, each with its reason.

| Figure | Value | Run |
|---|---|---|
| Synthesized cells | 77,130 | 007 |
| Placed cells, before the tree | 81,658 | 012 |
| Routed cells, without fill and taps | 100,179 | 014 |
| Die | 152.712 x 244.350 um (37,315 um2) | 012 |
| Core | 148.392 x 240.030 um | 012 |
| Core utilization at floorplan | 54.0% | 012 |
| SRAM channels | 15.98 um | 012 |

The outline follows from the synthesized area at 54% utilization and a height of 1.6 times the width, and is
fixed from now on.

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
| `make cts`, `global_route`, `route`, `eco`, `finish` | The tree, routing, the timing ECO, fill and the GDS (build/flow/final.gds) |
| `make views` | Hand-off views in build/views: LEF, Liberty at SS and at FF (each in a session of its own), SPEF, routed netlist and the SDC of each mode |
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

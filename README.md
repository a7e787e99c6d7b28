# ABOMEY-IQP

ABOMEY-IQP is the transmit IQ-imbalance and skew precompensator of one quarter of a coherent DSP. It takes eight
subcarrier streams, adds to each a widely linear filter of its mirror subcarrier's conjugate, and passes the result to
the synthesis filter bank seven clocks later. A loopback path captures what the optical front end returns into six
256x128 SRAMs, splits it into bands with an 8-point DFT and adapts the filter taps by indirect learning. The block
also carries the receive DSP's 512-bit pass-through bus and has an AHB-Lite control port on its own clock.

It is hardened as one flat ASAP7 block, `abomey_iqp`, at 1.0 GHz, with `TAPS` = 1.

<img src="doc/images/abomey_iqp_layout.png" alt="Placed cells by unit" width="260">

The picture shows the placed cells of the final database of run 017, coloured by top-level unit, with the six SRAMs
(R reference, L loopback) along the south edge, the pin groups on each edge and the planned bands as dashed lines.
It was drawn by `scripts/layout_cells.py` and `scripts/layout_picture.py` (`make picture`).

## Status

The design is **signed off** and released as **1.0**, commit `b0a2161`: `signoff run --release` on the final
database of run 017 gave SIGNOFF PASS, with 29 checks passed and five not applicable. Run 017 built commit `5b8fac2`
from a clean checkout with an empty build folder (`make finish`, ECO included), wrote and read back the hand-off
views at commit `50bad75` (whose changes touch only the view scripts), and ran the project's own checks. The whole
`signoff run --record` passed every check on the design. It reported `slack` and `clocks` as failed only because
their pending rows from run 016 were still listed with nothing failing under them, and those rows are removed. The
release run followed on the same database and compared its figures with that run's record.
runs/017-clean-build-and-closure.rst records the run, and runs/018-converge-on-routed-netlist.rst the capture and
converge runs on the routed netlist. Commits after `b0a2161` change documents only.

Open, with their figures and causes:

- Placed cells are 81,145 against the first plan of 51,000 (`placed_cells` in signoff/pending). The plan is now
  about 82,000, because the 40-bit correlators of the adaptation engine take about 51,000 cells on their own.
- The ECO cannot route incrementally in detail. With only the touched nets ripped up, the detailed router reached
  889,273 markers at 30% of its first pass (fourth attempt, run 017). The ECO keeps the global routes but destroys
  every signal wire and routes the whole design in detail (2,578 s in run 017).
- The clock tree has 383 ps of insertion at SS, against about 320 ps expected without the delay buffers that
  balance the channelizer's gates of about 280 flops (doc/spec.rst, Clock tree).
- The clock gates are inferred by synthesis as ICG cells and do not go through the RTL's `iqp_clock_gate` wrapper,
  which the requirements ask for and which has no instance (doc/design_review.rst, R-10).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput | 8 samples per clock | 8.000 | signoff `bench`, run 017 | met |
| Latency, every stream | at most 7 clocks, constant | 7 | signoff `bench`, run 017 | met |
| Iteration, trigger to swap at OFFSET 63 | at most 1,700 clocks | 1,339 | signoff `bench`, run 017 | met |
| Taps settled against the model, RTL | within 40,000 clocks | 17,323 | signoff `bench`, run 017 | met |
| Taps settled against the model, routed netlist | within 40,000 clocks | 15,991 to 21,319 over four starts | signoff `gatesim`, run 018 | met |
| Bench runs on RTL, synthesized and final netlists | all pass | all pass | signoff `bench`, `gatesim`, run 017 | met |
| Mutants, coverage | as the limits | pass (mutants 100%, lines 99.3%, branches 99.1%) | signoff `mutants`, `coverage`, run 017 | met |
| Equivalence, crossings, structure | proved, listed | pass | signoff `equiv`, `rtl`, `crossings`, `structure`, run 017 | met |
| Setup, every mode and corner | 0 ps | +27.3 ps at SS in func | signoff `slack`, run 017 | met |
| Hold, every mode and corner | 0 ps | +6.5 ps at FF in func and in shift | signoff `slack`, run 017 | met |
| Port registers within 5% of the period of the mean arrival | 50 ps | 26.9 ps | signoff `clocks`, run 017 | met |
| Clock-pin slew at TT | at most 60 ps | 27.1 ps | signoff `clocks`, run 017 | met |
| Clock insertion and skew (`clk`, SS) | none stated | 382.8 ps and 88.9 ps (492 and 199 ps in run 014) | signoff `clocks`, run 017 | -- |
| Router violations, opens, shorts | none | none | signoff `routing`, run 017 | met |
| DRC | clean | clean | signoff `drc`, run 017 | met |
| LVS | every pin on its net | pass | signoff `lvs`, run 017 | met |
| Static IR drop | within 3% per rail | 1.33% (9.3 mV) at 69.9 mW on the workload (estimate, SRAM power from its model) | signoff `ir`, `power`, run 017 | met |
| Die area | at most 37,315.2 um2 | 37,315 um2 | signoff `goals`, run 017 | met |
| Placed cells | about 51,000 (first plan) | 81,145 before the tree, 93,801 routed | flow run 017 | missed |
| Routed cells | at most 102,000 | 93,801 (100,179 in run 014) | signoff `size`, run 017 | met |
| Pre-filter flop fanout after routing | at most 24 loads | 11 | `make check-final`, run 017 | met |
| SLVT share | at most 32% of cells | 0.3% | `make check-final`, run 017 | met |
| Outline and utilization | 1.6:1, 54% at floorplan | 1.6001, 53.95%; 61.6% routed | `make check-final`, signoff `goals`, run 017 | met |
| Scan flush through 16 chains, every flop at its place | every chain and flop | 16 chains pass | `make scan-flush`, run 017 | met |
| No control output unknown after reset, RTL and synthesized netlist | every output known | pass | `make reset-xcheck`, run 017 | met |
| Hand-off views read back | LEF, Liberty at SS and FF, port timing | pass | `make views-readback`, run 017 | met |

The figures come from run 017: commit `5b8fac2` for the RTL and flow, built from a clean checkout, and commit `50bad75`
for the view scripts. The steps of `make signoff` were run one by one on that clean build (`make finish`,
`make views`, the whole `signoff` run, the own checks and the release run); the target itself was not run end to end.

## RTL freeze

The RTL was frozen at the content of commit `d524da6` and changed twice since, each for a sign-off finding: the
channelizer runs on `clk` with a register enable, so that no clock gate sits behind another (the tree reports of
runs 009 and 014), and the band level check compares each gain part with a registered limit (the setup report of
run 014). The RTL now stands at the content of commit `43a1f81`, with `TAPS` = 1. The bench, the band check proof
and `signoff`'s equivalence and mutant checks ran again after the change (runs 016 and 017).

| Figure | Value | Run |
|---|---|---|
| Synthesized cells (signoff `size`) | 77,179 | 017 |
| Placed cells, before the tree | 81,145 | 017 |
| Die | 152.712 x 244.350 um (37,315 um2) | 012 |
| Core | 148.392 x 240.030 um | 012 |
| Core utilization at floorplan | 54.0% | 012 |
| SRAM channels | 15.98 um | 012 |

The outline follows from the synthesized area at 54% utilization and a height of 1.6 times the width, and is
fixed. The planned size is corrected to about 82,000 placed cells at `TAPS` = 1, of which the adaptation engine
takes about 51,000. The first plan of 51,000 placed cells stays listed as a miss (`placed_cells` in
signoff/pending).

## Tools

The project needs the machine's `signoff` command (the sign-off tool, read with `signoff help`), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with
NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Nothing from the kit is copied into the
repository.

## Test command

```
make ci
```

It checks the committed vectors against the model, proves the band level check, runs `signoff` on the RTL (lock, design, bench, coverage,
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
| `make views` | Hand-off views in build/views: LEF, Liberty at SS and at FF (each in a session of its own), SPEF, routed netlist with and without physical cells, and the SDC of each mode |
| `make views-readback` | Reads each view back in a session of its own and tabulates the port timing (build/views/readback.txt) |
| `make signoff` | Rebuild from a clean checkout to GDS and views, run `signoff` whole with `--record` and the project's own checks (view readback included), then `signoff run --release` if all of them passed |
| `make scan-flush DB=...`, `make reset-xcheck`, `make check-final DB=...` | The project's own checks (doc/checks.rst) |
| `tests/proofs/band_check.sh` | SAT proof of the band level check (also in CI) |
| `make picture` | The layout picture, doc/images/abomey_iqp_layout.png, drawn from build/flow/final.odb |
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
| scripts/ | CI steps, own checks, floorplan check, layout picture |
| tests/proofs/ | Band level check proof |
| signoff/ | Sign-off configuration and the specification's limits |
| doc/ | Specification, interface, integration notes, design review, model results |
| runs/ | Run table and records |

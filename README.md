# ABOMEY-IQP

ABOMEY-IQP is the transmit IQ-imbalance and skew precompensator of one quarter of a coherent DSP. It takes eight
subcarrier streams, adds to each a widely linear filter of its mirror subcarrier's conjugate, and passes the result to
the synthesis filter bank seven clocks later. A loopback path captures what the optical front end returns into six
256x128 SRAMs, splits it into bands with an 8-point DFT and adapts the filter taps by indirect learning. The block
also carries the receive DSP's 512-bit pass-through bus and has an AHB-Lite control port on its own clock.

It is hardened as one flat ASAP7 block, `abomey_iqp`, at 1.0 GHz, with `TAPS` = 1.

<img src="doc/images/abomey_iqp_layout.png" alt="Placed cells by unit" width="260">

The picture shows the placed cells of the final database of run 016, coloured by top-level unit, with the six SRAMs
(R reference, L loopback) along the south edge, the pin groups on each edge and the planned bands as dashed lines.
It was drawn by `scripts/layout_cells.py` and `scripts/layout_picture.py` (`make picture`).

## Status

The design is **not signed off**. The whole `signoff` run of run 016 (commit `bed37d8` for its scripts, final
database of the route stage with fill, no ECO) gives SIGNOFF FAIL: 25 checks pass, `slack` is open, `clocks` fails
on clock-pin slew, and `drc` failed only because its pending row from run 014 was still listed while nothing failed
under it; that row is now removed. The DRC deck is clean after the four-cut SRAM via stacks.

Open, with their figures and causes (signoff/pending):

- Hold misses by 2.5 ps at FF in func on one scan link, and by up to 55.1 ps at SS in shift on 9 to 10 scan-input
  paths. The ECO's whole reroute, which would take the first, was not run. For the second, the flow reads each
  SDC before its parasitics are estimated, so its shift-mode repair timed the scan inputs against another reference
  register than sign-off does. Setup is met with 28.5 ps.
- Clock-pin slew is 69.0 ps at TT on 10 pins of one gated leaf in an SRAM channel, against 60 ps. The flow repairs
  clock slew only to the Liberty limit.
- The incremental ECO route fails in the detailed router on a routed database (three attempts, runs 014 and 015), so
  the ECO stage still routes the whole design.
- The clock tree has 383 ps of insertion (mean at SS, sign-off figure), against about 320 ps expected without the
  delay buffers that balance the channelizer's gates of about 280 flops (doc/spec.rst, Clock tree).
- Placed cells are 81,145 against the first plan of 51,000 (the plan is now about 82,000).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput | 8 samples per clock | 8.000 | signoff `bench`, run 016 | met |
| Latency, every stream | at most 7 clocks, constant | 7 | signoff `bench`, run 016 | met |
| Iteration, trigger to swap at OFFSET 63 | at most 1,700 clocks | 1,339 | signoff `bench`, run 016 | met |
| Taps settled against the model | within 40,000 clocks | 17,323 | signoff `bench`, run 016 | met |
| Bench runs on RTL, synthesized and final netlists | all pass | all pass | signoff `bench`, `gatesim`, run 016 | met |
| Mutants, coverage | as the limits | pass | signoff `mutants`, `coverage`, run 016 | met |
| Equivalence, crossings, structure | proved, listed | pass | signoff `equiv`, `rtl`, `crossings`, `structure`, run 016 | met |
| Setup, every mode and corner | 0 ps | +28.5 ps at SS in func | signoff `slack`, run 016 | met |
| Hold, every mode and corner | 0 ps | -2.5 ps at FF in func (1 endpoint); -55.1 ps at SS in shift (9 endpoints) | signoff `slack`, run 016 | open |
| Port registers within 5% of the period of the mean arrival | 50 ps | 25.9 ps | signoff `clocks`, run 016 | met |
| Clock-pin slew at TT | at most 60 ps | 69.0 ps on 10 of 11,972 pins | signoff `clocks`, run 016 | open |
| Clock insertion and skew (`clk`) | none stated | 382.7 ps and 87.4 ps (492 and 199 ps in run 014) | signoff `clocks`, run 016 | -- |
| Router violations, opens, shorts | none | none | signoff `routing`, run 016 | met |
| DRC | clean | clean | signoff `drc`, run 016 | met |
| LVS | every pin on its net | pass | signoff `lvs`, run 016 | met |
| Static IR drop | within 3% per rail | 1.32% (9.3 mV) at 69.9 mW on the workload (estimate, SRAM power from its model) | signoff `ir`, `power`, run 016 | met |
| Die area | at most 37,315.2 um2 | 37,315 um2 | signoff `goals`, run 016 | met |
| Placed cells | about 51,000 (first plan) | 81,145 before the tree, 92,574 routed | flow run 016 | missed |
| Routed cells | at most 102,000 | 92,574 (100,179 in run 014) | flow run 016 | met |
| Pre-filter flop fanout after routing | at most 24 loads | 11 | `make check-final`, run 016 | met |
| SLVT share | at most 32% of cells | 0.3% of 92,574 | `make check-final`, run 016 | met |
| Outline and utilization | 1.6:1, 54% at floorplan | 1.6001, 53.95%; 61.3% routed | `make check-final`, run 016 | met |
| Scan flush through 16 chains, every flop at its place | every chain and flop | 16 chains pass | `make scan-flush`, run 016 | met |
| No control output unknown after reset, RTL and synthesized netlist | every output known | pass | `make reset-xcheck`, run 016 | met |

The figures come from run 016: the RTL of commit `43a1f81` and the flow scripts of commit `bed37d8`, run stage by
stage with `make`, the final database being the route stage's with fill because the ECO was stopped. A clean
`make signoff` has not been run. runs/016-bands-and-tree-closure.rst records how each stage was made.

## RTL freeze

The RTL was frozen at the content of commit `d524da6` and changed twice since, each for a sign-off finding: the
channelizer runs on `clk` with a register enable, so that no clock gate sits behind another (the tree reports of
runs 009 and 014), and the band level check compares each gain part with a registered limit (the setup report of
run 014). The RTL now stands at the content of commit `43a1f81`, with `TAPS` = 1. The bench, the band check proof
and `signoff`'s equivalence and mutant checks ran again after the change (run 016).

| Figure | Value | Run |
|---|---|---|
| Synthesized cells | 77,189 | 016 |
| Placed cells, before the tree | 81,145 | 016 |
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
| `make views` | Hand-off views in build/views: LEF, Liberty at SS and at FF (each in a session of its own), SPEF, routed netlist and the SDC of each mode |
| `make views-readback` | Reads each view back in a session of its own and tabulates the port timing (build/views/readback.txt) |
| `make signoff` | Rebuild from a clean checkout to GDS and views, then run `signoff` whole and the project's own checks |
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

# ABOMEY-IQP

ABOMEY-IQP is the transmit IQ-imbalance and skew precompensator of one quarter of a coherent DSP. It takes eight
subcarrier streams, adds to each a widely linear filter of its mirror subcarrier's conjugate, and passes the result to
the synthesis filter bank seven clocks later. A loopback path captures what the optical front end returns into six
256x128 SRAMs, splits it into bands with an 8-point DFT and adapts the filter taps by indirect learning. The block
also carries the receive DSP's 512-bit pass-through bus and has an AHB-Lite control port on its own clock.

It is hardened as one flat ASAP7 block, `abomey_iqp`, at 1.0 GHz, with `TAPS` = 1.

<img src="doc/images/abomey_iqp_layout.png" alt="Placed cells by unit" width="260">

The picture shows the placed cells of the final database of run 030, coloured by top-level unit, with the six SRAMs
(R reference, L loopback) along the south edge, the pin groups on each edge and the planned bands as dashed lines.
It was drawn by `scripts/layout_cells.py` and `scripts/layout_picture.py` (`make picture`).

## Status

Release **1.4** is closed at commit `aa2a39a` by run 030: `make signoff` run end to end on a clean checkout of
that commit, beside the specification's lock. Its whole `signoff run --record` gave SIGNOFF PASS, with 28 checks
passed (`lock` among them) and six not applicable (frozen, antenna, rebuilt, levels, faults, record), the project's
own checks passed (scan flush, four-state check, floorplan check, view readback, census), and the `signoff run
--release` that follows gave SIGNOFF PASS with 29 checks passed, `record` among them. The whole target took
126 minutes. runs/030-release-1.4-signoff.rst records the run.

Release 1.4 changes the bench vectors only, and keeps the RTL, the testbench, the constraints, the flow and every
target of 1.3. The `dr3` open-loop case now carries hand-built sums on its silent bands 0, 2 and 4 that take the
tap update to both ends of its scaling at `STEP` 1: a quotient from 32768 to 65535 that is capped, capped parts
applied on the far side of zero in both directions, an uncapped left shift above 16384, a zero quotient at a scale
shift of 0, and a scale shift of -37 (doc/model.rst, Open-loop adaptation). Faults in the cap's threshold, in its
value, in the zero-quotient result and in the limit of the right-shift count now fail the offset and tone runs,
and line coverage of the RTL rose from 99.264% to 99.509%. The layout repeated run 029 to the cell and to 0.1 ps,
and every sign-off figure equals run 029's.

Release **1.3**, commit `8495d08`, is signed off by run 029 (`make signoff` on a clean checkout; runs/029). It
changed the bench vectors only: the `dr4` case takes band 2's update beyond the shadow range at `STEP` 0, so that
a right shift in place of the update's left shift fails the adapt and offset runs.

Release **1.2**, commit `9541c4b`, is signed off by run 028 (`make signoff` on a clean checkout; runs/028). Two
further DRC draws on its GDS (`--seed 2` and `--seed 3`) were clean as well.
Release 1.2 mends two faults of 1.1 and keeps every target of 1.1. The run settings (`OFFSET`, `STEP` and the
triggering `ITERATIONS`) are copied without reset at the `hclk` edge that sends the trigger, so that a fabric reset
just after a `TRIGGER` no longer hands the core cleared settings (17 flops; the testbench's `fabric_reset` run has
four rounds that failed before the change). The ECO passes `route.odb` on unchanged when nothing needs repair,
instead of writing the database of its extracted session: on a clean routed database the old branch's output
failed sign-off's `routing` check and the new branch's output passed it (runs/026). Laying the design out needed two further flow fixes: the ECO legalizes
the cells that its repair resizes (run 025 stopped on an overlap), and the finish stage renames an internal net
that still carries a port's name (run 026 failed `structure` on `scan_out[1]`). Against 1.1 (run 024), run 028
has +31.6 ps of setup at SS instead of +31.4, +8.5 ps of hold at FF instead of +6.7, 86,006 routed cells instead of
85,771, 2,394 hold buffers instead of 2,299, a `clk` tree of 316.0 ps insertion and 53.4 ps skew at SS instead of
302.3 and 55.2 ps, and 54.7 mW on the workload instead of 54.5 mW. The insertion is 4 ps inside the 1.1 goal of
320 ps; why it rose was not traced (runs/028). The ECO's repair met the margin, so the threshold-voltage ECO
swapped no cell.

Release **1.1**, commit `389da5b`, is signed off by run 024 (`make signoff` on a clean checkout; runs/024). Its
threshold-voltage ECO swapped four cells from LVT to SLVT on the extraction of the routed database and applied the
swaps in a session of its own (`flow/eco_vt.tcl`, `flow/eco_vt_apply.tcl`; doc/spec.rst, Hold repair).

Release **1.0**, commit `b0a2161`, is signed off: `signoff run --release` on the final database of run 017 gave
SIGNOFF PASS, and a later `make signoff` from a clean checkout of that commit reproduced it. Each release builds
from its own commit.

Open:

- Placed cells are 81,262 against the first plan of 51,000 (`placed_cells` in signoff/pending). The plan is now
  about 82,000, because the 40-bit correlators of the adaptation engine take about 51,000 cells on their own.
- The ECO cannot route incrementally in detail. It keeps the global routes but destroys every signal wire and
  routes the whole design in detail (1,195 s in run 030, 1,131 s in run 029; 1,559 s in run 024, on another machine). That route
  moved the worst setup slack after the ECO's repair by +0.8, -5.8 and -13.8 ps in runs 020 to 022; the threshold-voltage ECO after it restores the margin. A
  trial on run 022 that kept the untouched wires reached 1.36 million markers at 60% of the router's first pass
  and was stopped (runs/022).
- The worst setup paths were not changed in the RTL. They still run from `u_adapt.u_update.round_re[0]` and
  `round_im[0]` through their fanout to the shadow taps, now at +31.6 ps.
- The pass-through registers still run ungated on `pt_in_valid`, although the interface allows it.
- The global-route estimate was not corrected: no per-layer value narrows the error on the clock leaf nets, which
  sets the hold gap on short links (runs/019). The margins are derived from the measured error instead.
- The scan chains keep one rising link at every window boundary of the reorder (CR-3 in the design review).

## Releases

| Release | Commit | Run | Setup at SS | Hold at FF | Routed cells | Hold buffers | Clock buffers and gates | `clk` insertion and skew at SS | Power |
|---|---|---|---|---|---|---|---|---|---|
| 1.0 | `b0a2161` | 017 | +27.3 ps | +6.5 ps | 93,801 | 8,959 | 2,869 and 221 | 382.8 and 88.9 ps | 69.9 mW |
| 1.1 build | `d5ae43c` | 020 | +21.1 ps | +7.2 ps | 85,984 | 2,468 | 1,073 and 616 | 312.8 and 54.1 ps | 68.2 mW |
| 1.1 build | `a95f3ba` | 021 | +19.3 ps | +8.0 ps | 85,773 | 2,302 | 1,067 and 594 | 302.1 and 60.8 ps | 54.5 mW |
| 1.1 build | `4b737d1` | 022 | +17.6 ps | +6.7 ps | 85,771 | 2,299 | 1,067 and 594 | 302.3 and 55.2 ps | 54.5 mW |
| 1.1 build (failed sign-off) | `1c047b8` | 023 | - | - | 85,771 | 2,299 | 1,067 and 594 | - | - |
| **1.1** | `389da5b` | 024 | +31.4 ps | +6.7 ps | 85,771 | 2,299 | 1,067 and 594 | 302.3 and 55.2 ps | 54.5 mW |
| 1.2 build (stopped at finish) | `8d60f6c` | 025 | - | - | 86,006 | - | - | - | - |
| 1.2 build (no sign-off) | `ef45379` | 026 | +31.6 ps | +8.5 ps | 86,006 | 2,394 | 1,089 and 628 | skew 53.4 ps | 54.7 mW |
| **1.2** | `9541c4b` | 028 | +31.6 ps | +8.5 ps | 86,006 | 2,394 | 1,089 and 628 | 316.0 and 53.4 ps | 54.7 mW |
| **1.3** | `8495d08` | 029 | +31.6 ps | +8.5 ps | 86,006 | 2,394 | 1,089 and 628 | 316.0 and 53.4 ps | 54.7 mW |
| **1.4** | `aa2a39a` | 030 | +31.6 ps | +8.5 ps | 86,006 | 2,394 | 1,089 and 628 | 316.0 and 53.4 ps | 54.7 mW |

Each build comes from its own commit with `make signoff` on a clean checkout, the installed tools and the ASAP7
platform. At `d5ae43c` the target stops at the scan flush, whose gate models came with commit `0daa765`. Release
1.1 keeps the outline and every target of 1.0, and recovers area and power at the clock tree, the hold repair and
the SRAM clocks: every clock gate drives its registers directly and is copied into placed groups where they
spread, the gates are balanced by the tree builder as sinks with their own delay, a buffer at each clock pin drives
the trunk, hold is repaired with delay cells at margins derived from the measured estimate error, the scan-link
pads are gone, each SRAM is clocked only in the cycles that access it, and a threshold-voltage ECO after the last
route restores the setup margin (doc/spec.rst, Clock tree and Hold repair; runs/019 to runs/024). Run 023 failed
sign-off on 15 open nets and has no sign-off figures (runs/023). Run 026 carried run 025's build on from its
route stage with the ECO fix and is not a sign-off (runs/026).

| Target | Specification or goal | Measured | Run | State |
|---|---|---|---|---|
| Hold buffers, scan-link buffers included (1.1 goal) | at most 4,500 | 2,394 (2,299 in 1.1, 8,959 in 1.0) | `make census`, run 030 | met |
| Routed cells, no fill or taps (1.1 goal) | at most 89,000 | 86,006 (85,771 in 1.1, 93,801 in 1.0) | `make census`, signoff `size`, run 030 | met |
| `clk` insertion at SS (1.1 goal) | at most 320 ps | 316.0 ps (302.3 in 1.1, 382.8 in 1.0) | signoff `clocks`, run 030 | met |
| `clk` skew at SS (1.1 goal) | at most 60 ps | 53.4 ps (55.2 in 1.1, 88.9 in 1.0) | signoff `clocks`, run 030 | met |
| Power on the workload (1.1 goal) | at most 66.4 mW | 54.7 mW (54.5 in 1.1, 69.9 in 1.0) | signoff `power`, run 030 | met |
| Setup WNS at SS (1.1 goal) | +20 ps or better | +31.6 ps (+31.4 in 1.1, +27.3 in 1.0) | signoff `slack`, run 030 | met |
| Throughput | 8 samples per clock | 8.000 | signoff `bench`, run 030 | met |
| Latency, every stream | at most 7 clocks, constant | 7 | signoff `bench`, run 030 | met |
| Iteration, trigger to swap at OFFSET 63 | at most 1,700 clocks | 1,339 | signoff `bench`, run 030 | met |
| Taps settled against the model, RTL | within 40,000 clocks | 17,323 | signoff `bench`, run 030 | met |
| Bench runs on RTL, synthesized and final netlists | all pass | all pass | signoff `bench`, `gatesim`, run 030 | met |
| Mutants, coverage | as the limits | pass | signoff `mutants`, `coverage`, run 030 | met |
| Equivalence, crossings, structure | proved, listed | pass | signoff `equiv`, `rtl`, `crossings`, `structure`, run 030 | met |
| Setup, every mode and corner | 0 ps | +31.6 ps at SS in func | signoff `slack`, run 030 | met |
| Hold, every mode and corner | 0 ps | +8.5 ps at FF in func and in shift | signoff `slack`, run 030 | met |
| Port registers within 5% of the period of the mean arrival | 50 ps | 23.6 ps | signoff `clocks`, run 030 | met |
| Clock-pin slew at TT | at most 60 ps | 36.1 ps | signoff `clocks`, run 030 | met |
| Router violations, opens, shorts | none | none | signoff `routing`, run 030 | met |
| DRC | clean | clean in the sign-off draw of run 030, and in two further draws (`--seed 2`, `--seed 3`) on the GDS of run 028 | signoff `drc`, runs 030 and 028 | met |
| LVS | every pin on its net | pass | signoff `lvs`, run 030 | met |
| Static IR drop | within 3% per rail | 1.54% at 54.7 mW on the workload (estimate, SRAM power from its model) | signoff `ir`, `power`, run 030 | met |
| Die area | at most 37,315.2 um2 | 37,315 um2 | signoff `goals`, run 030 | met |
| Placed cells | about 51,000 (first plan) | 81,262 before the tree, 86,006 routed | flow run 030 | missed |
| Routed cells | at most 102,000 | 86,006 | signoff `size`, run 030 | met |
| Pre-filter flop fanout after routing | at most 24 loads | 11 | `make check-final`, run 030 | met |
| SLVT share | at most 32% of cells | 0.1% | `make check-final`, run 030 | met |
| Outline and utilization | 1.6:1, 54% at floorplan | 1.6001, 53.97%; 59.9% routed | `make check-final`, signoff `goals`, run 030 | met |
| Scan flush through 16 chains, every flop at its place | every chain and flop | 16 chains pass | `make scan-flush`, run 030 | met |
| No control output unknown after reset, RTL and synthesized netlist | every output known | pass | `make reset-xcheck`, run 030 | met |
| Hand-off views read back | LEF, Liberty at SS and FF, port timing | pass | `make views-readback`, run 030 | met |
| Taps settled against the model, routed netlist | within 40,000 clocks | 15,991 to 21,319 over four starts | signoff `gatesim`, run 030 | met |

The figures come from run 030, `make signoff` on a clean checkout of commit `aa2a39a`: the sign-off figures from
its whole `signoff run --record`, and the others from the project's own checks on the same final database. Each
equals the figure of runs 028 and 029 (commits `9541c4b` and `8495d08`), whose layout run 030 repeated. The
`clk` insertion and skew are the mean and the spread of the register arrivals at SS, as the `clocks` check reports
them. The bench figures do not depend on the layout and equal those of 1.0.

## RTL freeze

The RTL was frozen at the content of commit `d524da6` and changed four times since. Twice for a sign-off finding:
the channelizer runs on `clk` with a register enable, so that no clock gate sits behind another (the tree reports
of runs 009 and 014), and the band level check compares each gain part with a registered limit (the setup report
of run 014). Once for power: each SRAM wrapper clocks its macro through a clock gate enabled with the macro's
`ce_in` (the power report of run 020; commit `2f674a0`). Once for a crossing fault: the run settings are copied
without reset at the trigger (17 flops, commit `8d60f6c`). The RTL now stands at the content of commit `8d60f6c`,
with `TAPS` = 1. The bench, coverage, mutants and equivalence ran again after each change (runs 016, 017, 021 and
028), and after the bench vectors changed at `8495d08` (run 029) and at `aa2a39a` (run 030).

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
| `make signoff` | Rebuild from a clean checkout to GDS and views, run `signoff` whole with `--record` and the project's own checks (view readback and census included), then `signoff run --release` if all of them passed |
| `make scan-flush DB=...`, `make reset-xcheck`, `make check-final DB=...` | The project's own checks (doc/checks.rst) |
| `make census DB=...` | Cells, hold buffers and clock buffers by role against the release goals, and the hold buffers by endpoint class and cause |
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

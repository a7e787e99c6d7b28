Release 1.1: measurements and tree trials
=========================================

This run measures where the area and power of release 1.0 go, tries the clock tree and hold repair changes that
those figures point to, and records the trial build of the changed flow. Every figure of run 017 below comes from
its final database (``final.odb`` with ``final.spef``) and its sign-off run, and was read again for this record.

Run 017 census
--------------

``make census`` (``scripts/clock_hold_census.tcl`` and ``scripts/hold_causes.tcl``) counted the final database of
run 017. The census gives the 93,801 cells that sign-off reports, because both leave out the SRAMs, taps and
fillers. Roles are found by tracing both clock nets from their ports.

=============================  ====  ====  =====
Clock buffer role               clk  hclk  Total
=============================  ====  ====  =====
Register-tree trunk              56     2     58
Register-tree leaf              382     4    386
Tree up to the clock gates       61     3     64
Under clock gates              1283    19   1302
Latency-balancing delay          34     2     36
Dummy load                      997    10   1007
Hang-back (SRAMs, loopback)      16     0     16
All clock buffers              2829    40   2869
Clock gates (ICGx1)             216     5    221
=============================  ====  ====  =====

The gated subtrees hold 45% of the clock buffers and the dummy loads 35%. Of the 36 delay buffers, 5 delay the
register tree behind the gated subtrees and 31 balance the gates against each other.

Three quarters of the hold buffers come from the repair right after the tree, on placement estimates:

============================================  =========  =======
Step                                          Endpoints  Buffers
============================================  =========  =======
Tree stage, functional repair (10 ps margin)      2,325    6,750
Tree stage, shift-mode repair                         7       31
Route stage, shift-mode repair                       47       47
Route stage, repair on global routes (12 ps)        484      482
Route stage, scan-link pads (under 16 ps)                  1,409
ECO, repair on extraction (10 ps)                   186      240
All                                                        8,959
============================================  =========  =======

Each hold buffer takes the class of the worst FF hold path through it. The need is the delay the path lacks at
FF without its hold buffers, and its parts are the nominal launch-to-capture skew, the OCV share after CRPR, the
library hold time with the 8 ps uncertainty, less the bare data path (medians in ps at FF):

==============================  =======  ====  ====  ========  =========  =====  ===============
Class                           Buffers  Skew   OCV  Hold + 8  Bare path   Need  Dominant cause
==============================  =======  ====  ====  ========  =========  =====  ===============
Input, AHB-Lite                     160   5.1   9.1      12.8        2.6   24.3  short data path
Input, loopback                     662   1.7  21.6      13.5        3.1   33.2  OCV
Input, pass-through               2,998  -0.2  21.5      12.9        2.7   31.6  OCV
Input, subcarrier                   773  -2.5  21.4      13.0        2.4   29.4  OCV
Input, scan_in                       76   9.4  21.9      13.0       12.6   34.7  OCV
Scan links                        2,789   7.2   0.4      13.0       31.1  -11.9  short data path
SRAM inputs (estimate)              546  -5.8   8.5      58.0       46.3   15.7  short data path
u_capture to u_capture              299  20.5  11.3      12.9       41.0    2.2  skew
u_channelizer to u_channelizer      378  20.8   4.2      13.0       37.0   -0.6  skew
u_channelizer to u_adapt            225   5.5   8.3      12.9       35.3   -9.4  short data path
Other unit pairs                     53
==============================  =======  ====  ====  ========  =========  =====  ===============

At the input ports OpenSTA gives no CRPR between the register that the input delay refers to and the capturing
register, so the whole 5% derate of both clock paths stays in the requirement (about 21.5 ps at FF, and 31 ps at
SS, which binds). A port path has no data path of its own, so each of its 4,669 buffers (half of all) pays for
OCV on the tree's full insertion. The scan links and the paths inside the capture unit and the channelizer pay
for skew, where a link ran from an early leaf to a late one or from an ungated register to a gated one. Of the
1,409 scan-link pads, 1,158 would keep 10 ps of hold on extracted wires without their pad. The SRAM figures rest
on the typical-only SRAM model and are estimates. The path parts come from a second timing with every derate at
1.0, and OCV is the derated clock term less that skew.

Power on the workload
---------------------

Sign-off's ``power`` check wrote the power of each instance at TT on the sustained workload's activity
(``instances.tsv``). Grouped by role:

===========================  =========  ========  =========  =======  ==========  =====
Group                            Cells  Internal  Switching  Leakage  Total (mW)  Share
===========================  =========  ========  =========  =======  ==========  =====
SRAMs (Liberty model)                6     16.14       0.01     0.77       16.92  36.8%
Logic                           69,816      4.02       5.94     0.08       10.04  21.9%
Registers                       11,972      8.48       1.19     0.03        9.71  21.1%
Clock buffers                    1,826      3.30       2.78     0.01        6.09  13.2%
Hold buffers                     7,550      1.38       0.66     0.01        2.04   4.4%
Dummy loads                      1,007      0.79       0.00     0.01        0.79   1.7%
Scan-link pads                   1,409      0.13       0.05     0.00        0.18   0.4%
Clock gates                        221      0.14       0.03     0.00        0.16   0.4%
===========================  =========  ========  =========  =======  ==========  =====

The instances add to 45.9 mW. Sign-off reports 69.9 mW, because it adds the 4 mW that the requirements assume for
each SRAM (macro power 40.9 mW). The 5% goal (3.5 mW) is therefore 12% of the 29 mW that the standard cells use,
and the clock network (buffers, dummy loads and gates, 7.0 mW) and the hold buffers (2.2 mW) are where it can
come from. The register figure is mostly clock-pin power and moves only with gating.

Clock tree trials
-----------------

Each trial built the tree on run 017's placement in a scratch session and measured the register arrivals at SS on
placement estimates, before any repair. The clock buffers include the dummy loads and leave out the gates and the
pin buffers. Run 017's own tree stage read 416.4 ps of mean insertion and 95.7 ps of
spread.

=====  ==============================================================  =========  ========  =============
Trial  Change                                                          Mean (ps)  Spread    Clock buffers
=====  ==============================================================  =========  ========  =============
v0     none (run 017 settings)                                             416.4      95.7          2,853
v1     ``-delay_buffer_derate 0``                                          416.4      95.7          2,853
v2     ``-no_insertion_delay``                                             424.5     177.9          2,942
v4     BUFx16f at the clock pin driving the trunk                          366.8      95.7          2,853
v5     gates copied into groups of 24 without subtrees,                    388.4     161.6          1,224
       ``-no_insertion_delay``, every gate moved up one level
v6     v5 and the pin buffer, late gates moved to other taps           (stopped)   worse
real1  v5 and the pin buffer, a gate moved up only where it helps,         339.5     124.0            n/a
       at most 8 to a net (whole tree stage)
real2  real1, up to two levels and 12 to a net                             339.7     162.5            n/a
v7     gates copied without subtrees and counted as insertion delay        321.0      48.0          1,039
       (builder default), pin buffer
=====  ==============================================================  =========  ========  =============

``-delay_buffer_derate 0`` changed nothing. With the gates as plain sinks (v2, v5), the builder put each gate under
a leaf buffer, so its registers ended one gate delay after the ungated ones. Moving late gates up the tree (v5 to
real2) left 125 to 162 ps of spread: a gate moved onto an upper net loads it after it was measured, and the
latest registers, the gated SRAM read registers at the south edge, stayed 75 to 80 ps late. Moving late gates to
other taps (v6) did not converge and was stopped. The review of the changed plan found the same fault (CR-1
in the design review). v7 went back to the builder's own handling of the gates, which counts each gate's delay
into its sink and builds the gates a tree of their own, and kept the copies without subtrees: no delay buffer was
inserted, and the spread fell to 48 ps. The clock pin buffer took 50 ps off the insertion in every trial, since
the port's modelled BUFx2 no longer drives the 110 um trunk.

The whole tree stage of real1 also showed that hold repair is dominated by the input ports: of its 5,569
buffers, 2,953 sat behind ``pt_in``, 788 behind ``lb_in`` and 742 behind ``sc_in``, five or six BUFx2 for each
port bit. The same repair, run again on that database with the HB delay cells allowed, used 2,433 HB4xp67 cells in
place of 6,372 BUFx2 buffers (the shift-mode buffers included), with setup unchanged at +0.5 ps and hold +10.0 ps
at FF. The flow now repairs hold with the HB cells at every stage.

Estimate against extraction
---------------------------

Run 017's ``route.odb`` was timed with the flow's global-route estimate (its stored guides) and with the flow's
extraction (``eco_before.spef``), both corners loaded and the SDC read after the parasitics. Residual is extracted
slack less estimated slack at FF, so a negative value means that extraction is worse.

On a scan link of under 5 um the data wire is estimated almost exactly. The gap of the worst 1% (-8.1 ps on
average) is the clock network (-6.2 ps): register clock pins arrive 18.5 ps earlier in extraction on average,
with 4.5 ps of spread across the 1,396 leaf nets and 0.2 ps within one. The estimate adds a wire from each pin to
the centre of its routing cell (0.056 fF a pin), which inflates the clock leaf nets, and coupling, grounded, is 38%
of a short net's capacitance and depends on how densely its neighbours are packed. On links launched onto a net of
20 um or more, the launching flop's clock-to-output delay is read 8.6 ps longer by the estimate, because long
sparse M4 and M5 nets extract at 0.09 to 0.13 fF/um against 0.17 to 0.19 in the estimate.

Per-layer corrections were tried on the same database: the resistance of the extraction rules alone (the
platform's M2 to M4 values read 46.2, 36.3 and 20.3 ohm/um against 29.7, 31.3 and 18.0 in the rules), and
capacitance fitted to the routed wire as well.

====================================  ===============================  ===================================  ===========================
Estimate on global routes             Scan inputs (median, 1%, worst)  All data inputs (median, 1%, worst)  Setup at SS (median, worst)
====================================  ===============================  ===================================  ===========================
Platform values (the flow)            -0.73, -9.28, -22.17             -0.84, -13.68, -37.14                +20.7, -24.1
Rules resistance                      -0.76, -9.47, -22.59             -0.84, -12.72, -34.81                +18.8, -29.6
Rules resistance, fitted capacitance  -0.47, -8.48, -21.01             -0.43, -10.40, -30.99                +5.8, -45.3
====================================  ===============================  ===================================  ===========================

No per-layer value reaches the spread across the clock leaf nets, which stayed at 4.4 to 4.7 ps in every variant,
and the fitted capacitance made setup up to 45 ps optimistic. The estimate was therefore kept, and the margins
come from the measured residual instead. Over the data inputs within 30 ps of the margin, the 1% point of the
residual is -9.8 ps for the placement estimate and -9.1 ps for the global-route estimate, so both stages repair
hold with a 10 ps margin. Projected on run 017's global routes, a 10 ps margin repairs 159 endpoints and leaves
about 10 for the ECO, against 484 repaired, 1,409 pads and 8 left for the ECO before. The scan-link pads are
removed, and the ECO repairs what extraction still finds. These figures were fitted and checked on the same
database, with no second database to hold them against.

Left open in this record
------------------------

The scan chains still have one rising link at each window boundary (CR-3). Removing the spare scan-link pads of
run 017 was not tried, since the pads are no longer added. The shift mode was not part of the estimate study.

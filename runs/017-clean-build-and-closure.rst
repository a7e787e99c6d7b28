Clean build and closure
=======================

This run builds commit ``5b8fac2`` from a clean checkout with an empty build folder, ``make finish`` from synthesis
to GDS, and judges the final database with one whole ``signoff run --record``. The views, their readback and the
project's own checks ran on the same database at commit ``50bad75``, whose changes after ``5b8fac2`` touch only the
view scripts. The flow changes against run 016 address the open items of that run: the reference register of the
port budgets, clock-pin slew, and the scan links that extraction read worse than the global routes.

A second build of the same scripts ran beside it from the placement of run 016 (same content stamps). It reached
the same figures at every stage up to the detailed route (90,762 cells and +0.2 ps setup after the tree, 93,560
cells and +1.3 ps setup on global routes) and was stopped there, so that one build carried on.

Constraints after the parasitics
--------------------------------

Both SDC files take their port budgets from ``at_mean_arrival``, which picks the register nearest the mean clock
arrival at the time the SDC is read. Every flow session after the tree now reads its SDC after the wires are
estimated (placement or global routes) or extracted, as sign-off does. The shift-mode session after the tree then
saw what sign-off had reported in run 016:

::

    shift: cts hold -74.1 ps before repair, margin 10 ps
    Startpoint: scan_in[2] (input port clocked by clk)
    Endpoint: u_prefilter.g_lane[0].u_lane.g_component[0].carry_row[13]_reg

It repaired the 7 endpoints with 31 buffers to +10.1 ps at FF. The shift session on the global routes found
+6.4 ps and added 47 buffers, and the one after the ECO found +6.5 ps on extracted wires and repaired nothing.

Clock-pin slew
--------------

The slew misses of run 016 sat on leaf buffers of one gated subtree (the loopback write data gate) that the tree
builder had left at H-tree points up to 79 um from their own sinks. The tree stage now moves every leaf buffer that
drives clock pins only, and stands more than 25 um from the centre of its sinks, to that centre with its dummy
loads (10 buffers in this run). A first trial of that step showed 89 ps at SS on placement estimates at
``u_capture.lb_valid_reg``: the loopback port registers were grouped 16 at a time by count, so one BUFx8 drove
registers 56 um apart. Groups are now cut within one 20 um column and 20 um of height.

====================================================== ============== ==============
Worst clock-pin slew at SS, placement estimates (ps)   Run 016        Run 017
====================================================== ============== ==============
Loopback write data leaves (``lb_wdata``)              83.2           under 37.4
Loopback port register groups (``lb_data``)            79.3           under 37.4
Worst pin                                              83.2           37.4
====================================================== ============== ==============

With the smaller groups the loopback port registers end -25.7 to +1.6 ps from the mean at SS (run 016: -12.8 to
+13.3 ps), within the 50 ps that sign-off allows.

Scan links
----------

Run 016's global-route estimates were compared with sign-off's extraction at every scan input and data input of
its route-stage database. At the scan inputs the median moved by -0.7 ps, 1% by more than -8.9 ps, 0.1% by more
than -15.6 ps and the worst by -22.9 ps. 6,806 scan inputs lay under 20 ps on the global routes, so a buffer for
each was too many. The route stage now adds one BUFx2 directly in the database ahead of every scan input left
under 16 ps after its hold repair (1,409 in this run), and the incremental global route takes the new nets along.

Route and ECO
-------------

The route stage repaired 482 func endpoints with 482 buffers at a 12 ps margin, padded the scan links, and left
no congested box; the detailed route ended with no violations. Extraction then read hold at -1.1 ps at FF on three
endpoints (TNS -6.4 ps), none of them a scan input:

::

    Startpoint: u_cdc.hold_addr[2]_reg      Endpoint: u_taps.cs_rdata[28]_reg         -1.1   slack (VIOLATED)
    Startpoint: u_capture.lb_data[24]_reg   Endpoint: u_capture.lb_wdata[24]_reg      -1.0   slack (VIOLATED)
    Startpoint: u_capture.lb_data[33]_reg   Endpoint: u_capture.lb_wdata[33]_reg      -1.0   slack (VIOLATED)

The ECO repaired them on extracted wires with 240 hold buffers at a 10 ps margin. It now keeps the route stage's
global routes and reroutes globally only the nets that the repair touched, but it still destroys every signal
wire before the detailed route (see below). The detailed route took 2,578 s and ended with no violations. Setup
moved from +25.7 to +27.3 ps at SS, and hold ended at +6.5 ps at FF in both modes on the flow's extraction.

An incremental detailed route was tried once more on run 016's routed database, with the recipe that has served
on smaller ASAP7 blocks: ``global_route -start_incremental``, hold repair (178 endpoints, 168 changed cells),
``odb::dbWire_destroy`` on the 336 nets that those cells touch, ``global_route -end_incremental`` (39 s), and
``detailed_route``. The router again reached 889,273 markers at 30% of its first pass and 1,418,816 at 60% (at
17.9 GB), as in runs 014 and 015, and was stopped. The detailed router does not take a routed database with some
nets ripped up in this flow, so R-3 stays open.

====================================================== ============== ==============
Cells                                                  Run 016        Run 017
====================================================== ============== ==============
Placed, before the tree                                81,145         81,145
After the tree                                         90,790         90,762
Before the detailed route                              92,574         93,560
Routed (no fill or taps)                               92,574         93,801
Hold buffers in the final database                     7,736          7,550
Scan-link buffers                                      0              1,409
Clock buffers, dummy loads included                    2,868          2,869
====================================================== ============== ==============

Sign-off
--------

One whole ``signoff run --record`` judged the final database (``-D flow=`` the clean build folder). Every check
passed on the design. ``slack`` and ``clocks`` were reported as failed only because their pending rows from run
016 were still listed while nothing failed under them, so both rows are removed:

::

    FAIL  slack        36 of 37 items passed, 992 s
            fail pending/*: nothing fails under the pending row abomey_iqp:slack: remove the row
    FAIL  clocks       16 of 17 items passed, 2728 s
            fail pending/*: nothing fails under the pending row abomey_iqp:clocks: remove the row
    PASS  drc          3 of 3 items passed, 1253 s
    PASS  routing      6 of 6 items passed, 3079 s
    SIGNOFF FAIL abomey_iqp (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

================================================ ============== ==============
Figure (sign-off)                                Run 016        Run 017
================================================ ============== ==============
Setup WNS, func, SS (ps)                         +28.5          +27.3
Hold WNS, func (ps)                              -2.5 (FF)      +6.5 (FF)
Hold WNS, shift (ps)                             -55.1 (SS)     +6.5 (FF)
``clk`` insertion, mean at SS (ps)               382.7          382.8
``clk`` skew (ps)                                87.4           88.9
Port registers from the mean (ps)                25.9           26.9
Clock-pin slew at TT (ps)                        69.0           27.1
DRC markers judged                               0              0
IR drop                                          1.32%          1.33% (9.3 mV)
Power on the workload (mW)                       69.9           69.9
Signal wire (um)                                 574,783        575,470
Routed cells (no fill or taps)                   92,574         93,801
================================================ ============== ==============

The project's own checks passed on the same database: the scan flush (16 chains, every flop at its place, the
1,409 scan-link buffers included), the four-state check on the RTL and on the synthesized netlist, the floorplan
check, and the readback of the hand-off views (LEF, Liberty at SS and FF, and the block's own port timing at each
corner). The readback found no endpoint under 6 ps of hold slack at FF.

The release run, ``signoff run --release``, followed on the same database at commit ``b0a2161``, with the two
stale rows removed, and compared its figures with this run's record:

::

    PASS  slack        36 of 36 items passed, 898 s
    PASS  drc          3 of 3 items passed, 1224 s
    PASS  clocks       16 of 16 items passed, 2451 s
    PASS  routing      6 of 6 items passed, 3021 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS abomey_iqp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Commit ``b0a2161`` is release 1.0.

Left open
---------

The placed size (81,145 cells against the first plan of 51,000) stays in signoff/pending as before. R-3 stays
open: the ECO cannot route incrementally in detail. The clock gates are inferred by synthesis as ICG cells, not
instantiated through the RTL's ``iqp_clock_gate`` wrapper, which has no instance.

Release 1.1 SRAM clock gates and sign-off
=========================================

This run is ``make signoff`` on a clean checkout of commit ``a95f3ba`` with an empty build folder, at 8 threads:
synthesis to GDS with the ECO, the hand-off views, one whole ``signoff run --record``, the project's own checks and
``signoff run --release``. The checkout lay beside the specification's lock folder, so ``lock`` was compared.
Against run 020 it carries three changes: each SRAM is clocked through a clock gate of its own, enabled with its
``ce_in``, the tree stage hangs those gates on the tree, and the ECO repairs setup on extracted wires to a 25 ps
margin.

Cause
-----

Run 020 missed the power goal of 66.4 mW by 1.8 mW. Its sign-off power report gave 40.9 mW to the six SRAMs, of
which 24 mW are the 4 mW per SRAM that the specification assumes and 16.9 mW come from the SRAM's Liberty view.
That view charges 1.345 pJ to each edge of the clock pin and 0.013 pJ to a data pin, and the SRAM clock ran every
cycle, while the workload drives ``ce_in`` high in 15.9% of the cycles of each SRAM (the activity file of the
power check). The clock pins alone therefore drew 6 x 2 x 1.345 pJ x 1 GHz = 16.1 mW, of which about 13.5 mW
was spent on cycles in which the SRAM does nothing.

Fix
---

``iqp_sram_256x128`` now clocks its macro through an ``iqp_clock_gate`` enabled by the macro's own ``ce_in``
(``ce & ~scan_en``). The macro does nothing while ``ce_in`` is low, so the gate changes no behaviour: the bench,
coverage and mutants passed on the RTL (mutants 2 of 2 items, 18 set aside by rule), and ``equiv``, ``rtl`` and
``gatesim`` passed on the synthesized netlist before the full build. The enable paths had about 600 ps of setup
slack at SS in run 020. The tree stage takes each of these gates off the tree, sizes it to ICGx8DC beside the SRAM
clock pin and hangs it on a tap aimed through the buffer and the gate (``SRAM_GATE_DELAY`` = 35 ps, from SR-2 of
the design review). The plan was reviewed once more before this run (SR-1 and SR-2 in doc/design_review.rst).

Run 020's sign-off setup of +21.1 ps rested on the estimates' pessimism alone, since every stage repairs setup to
0 ps. The ECO now repairs setup on extracted wires to a 25 ps margin. On run 020's routed database that took two
Vt swaps (+20.3 to +27.1 ps).

Stages
------

Synthesis gave 77,185 cells with 227 clock gates (221 inferred and 6 SRAM gates), and placement 81,172 cells
with -5.6 ps of setup on ideal clocks (run 020: 81,189 and -0.9 ps).

==================================  =========  ==========  ========  ======
Stage (flow's own timing)           Setup, SS  Hold, FF    Cells     Hold
==================================  =========  ==========  ========  ======
Tree, after repair                  +3.9       +10.0       84,690    2,067
Tree, shift session                            +10.1       84,776    86
Global route                        +0.2       +3.0        85,621
Route stage, shift session                     +10.2       85,626    5
Route stage, repair (10 ps)         +0.2       +10.0       85,671    45
After detailed route, extracted     +15.4      +4.7        85,671
ECO, repair on extraction           +25.1                            99
ECO, after the full detailed route  +19.3      +8.0        85,773
==================================  =========  ==========  ========  ======

The tree stage read 321.4 ps of mean insertion at SS and 63.5 ps of spread on placement estimates (run 020: 321.9
and 58.9), and put the six SRAM clock pins 41.6 to 52.7 ps ahead of the mean, against the 50 ps aimed at. The
detailed route ended with no violations. The ECO found setup under its margin at 20 endpoints and hold under
10 ps at 94, repaired them with six resized cells, two clones and 99 delay cells (+25.1 ps on the extraction
before the new route), and routed the design again in 3,126 s with no violations. The new route took 5.8 ps of
that margin back (+19.3 ps), on the paths from ``u_adapt.u_update.round_re[0]`` to the shadow taps.

Census
------

``make census`` on the final database (``hold_causes`` gives the classes):

==============================  ======  ======  ======
Count                           1.0     Run 020 Run 021
==============================  ======  ======  ======
Cells, no fill or taps          93,801  85,984  85,773
Hold buffers                     8,959   2,468   2,302
Clock buffers, dummy loads in    2,869   1,073   1,067
Clock gates                        221     616     594
Dummy loads                      1,007     420     416
Hold buffers at SRAM inputs        546     108      64
Hold buffers on scan links       2,789     534     498
==============================  ======  ======  ======

The 594 gates are 588 placed copies of the 221 inferred gates and the six SRAM gates. The census warns that the six
tap buffers in front of the SRAM gates have the role of the gate tree by the trace but the name of a hang-back
buffer (``clock_name_mismatches`` 6); it counts them under the gate tree. The SRAM clock pins now arrive 40.8 to
47.6 ps ahead of the mean at SS (view readback, an estimate on the typical-only SRAM view; run 020: 13 to 28 ps),
which is the lead that SR-1 of the design review found missing, and the SRAM inputs need 64 delay cells instead of
108.

Power
-----

Sign-off's ``power`` check gives 54.5 mW on the workload at TT (run 020: 68.2 mW). The SRAMs' share fell from 40.9
to 27.3 mW, of which 24 mW are the specification's assumption and 3.3 mW come from the Liberty view (16.9 mW in run
020). The six gates draw 0.02 mW. The goal of 66.4 mW is met with 11.9 mW to spare, and the row ``power_goal`` is
removed from signoff/pending.

Sign-off
--------

``make signoff`` ran ``signoff run --record`` on the final database: SIGNOFF PASS, with 28 checks passed, ``lock``
among them.

::

    PASS  power        4 of 4 items passed, 942 s
    PASS  slack        33 of 33 items passed, 1051 s
    PASS  drc          3 of 3 items passed, 1073 s
    PASS  ir           2 of 2 items passed, 1343 s
    PASS  sdc          21 of 21 items passed, 2453 s
    PASS  routing      6 of 6 items passed, 2907 s
    SIGNOFF PASS abomey_iqp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks then passed in the target's order: the scan flush (16 chains), the four-state check on
RTL and netlist, the floorplan check (outline 1.6001, 59.8% now, SLVT 0.1% of 85,773 cells, pre-filter flops at
most 11 loads), the view readback and the census. The target then started ``signoff run --release``, which a machine stop cut
off before it ended. No release result exists for this run, and its database was lost with the machine.

================================================ ========= ========= ========= ==========
Figure (sign-off)                                Run 017   Run 020   Run 021   1.1 goal
================================================ ========= ========= ========= ==========
Setup WNS, func, SS (ps)                         +27.3     +21.1     +19.3     +20
Hold WNS, func and shift, FF (ps)                +6.5      +7.2      +8.0
``clk`` insertion, mean at SS (ps)               382.8     312.8     302.1     320
``clk`` skew at SS (ps)                          88.9      54.1      60.8      60
Port registers from the mean (ps)                26.9      21.4      19.9
Clock-pin slew at TT (ps)                        27.1      37.3      37.7
Clock network power (mW)                         7.4       7.4       7.2
Power on the workload (mW)                       69.9      68.2      54.5      66.4
IR drop                                          1.33%     1.20%     1.43%
Signal wire (um)                                 575,470   568,689   566,254
Routed cells (no fill or taps)                   93,801    85,984    85,773    89,000
Cell area (um2)                                  13,383    12,784    12,759
================================================ ========= ========= ========= ==========

Two goals of 1.1 are missed by less than a picosecond, both met in run 020.

- Skew: 60.8 ps at SS against 60 ps. One gate copy in the channel of L1
  (``u_capture.u_lb_sram1.rdata_clock_gate.gate_3``, 16 registers) ended 31 ps after the mean on the tree stage's
  estimate, 5 ps after any other group, and 32 ps after it on the flow's extraction of the routed database, where
  the spread without it was 52 ps (62.2 ps with it, measured by a scratch script with sign-off's own arrival
  helper, which read run 020's routed database at 54.7 ps against sign-off's 54.1). Placement differed from run
  020's (setup -5.6 against -0.9 ps on ideal clocks), and the builder left this one copy late. Commit ``df098de``
  hangs such a gate from an earlier tap at the tree stage. On this run's placement it moved that copy from +31.1
  to +3.3 ps and one more from +25.8 to +16.2 ps, and the skew fell from 63.5 to 57.5 ps on the tree stage's
  estimate and from about 62 to 52 ps on the global-route estimate. That trial stopped at global routing.
- Setup: +19.3 ps at SS against +20 ps. The ECO repaired setup to +25.1 ps on extraction, and its full detailed
  route took 5.8 ps of that back on the high-fanout paths from ``u_adapt.u_update.round_re[0]`` to the shadow taps
  (run 020's route gave 0.8 ps). Commit ``4b737d1`` raises the ECO's margin to 30 ps.

Neither fix has been built to GDS. Both are on main after the build commit ``a95f3ba``.

DRC draws
---------

The deck checks 80 of the die's 400 windows in each draw. Further draws (``--seed 2`` and ``--seed 3``) on this GDS
were started after the record run and cut off by the same machine stop, with no result.

Not done
--------

The pass-through registers still run ungated. The interface already states that ``pt_out_data`` is undefined while
``pt_out_valid`` is low, so they could be gated on ``pt_in_valid``, but the SRAM gates met the power goal and that
RTL change was not made. The worst setup paths were not changed in the RTL. The census script still names the six
SRAM tap buffers as hang-back buffers.

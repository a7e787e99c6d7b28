Release 1.2 sign-off: run settings copied at the trigger and the ECO's clean branch
==================================================================================

This run is ``make signoff`` on a clean checkout of commit ``9541c4b`` with an empty build folder, at 8 threads,
beside the specification's lock folder: synthesis to GDS with the ECO and the threshold-voltage ECO, the hand-off
views, one whole ``signoff run --record``, the project's own checks and ``signoff run --release``. Against
release 1.1 (run 024, commit ``389da5b``) the commit carries four changes, all described in runs 025 and 026:

- ``iqp_ahb_regs`` copies ``OFFSET``, ``STEP`` and the triggering ``ITERATIONS`` into ``run_offset``,
  ``run_step`` and ``run_iterations`` at the hclk edge that sends the trigger, with no reset, and the core takes
  the copy (17 flops, commit ``8d60f6c``). The qualified crossing names the copy, and the assertion
  ``settings_stable_at_core`` holds it stable when the core samples it.
- ``flow/eco.tcl`` passes ``route.odb`` on unchanged when nothing needs repair, instead of writing the database of
  its extracted session (``8d60f6c``).
- ``flow/eco.tcl`` unlocks each locked cell that its repair resized before it legalizes, and checks the placement
  afterwards (``b4d09a8``).
- ``flow/finish.tcl`` renames an internal net that still carries a port's name (``ef45379``).

The target started at 17:43 and reached the GDS at 18:48 (65 minutes; this machine routed faster than that of
runs 025 to 027). It ended at 19:39, 116 minutes in all.

Stages
------

Every stage repeated runs 025 and 027 to the cell and to 0.1 ps, and the ECO repeated run 026.

==================================  =========  ==========  ========
Stage (flow's own timing)           Setup, SS  Hold, FF    Cells
==================================  =========  ==========  ========
Placement, ideal clocks             +0.9       -6.4        81,262
Tree, after repair                  +2.7       +9.6        84,907
Global route                        +1.9       +5.5        85,798
Route stage, after hold repair      +1.9       +10.0       85,864
After detailed route, extracted     +12.4      -7.4        85,864
ECO, after the full detailed route  +31.6      +8.5        86,006
Final, with fill                    +31.6      +8.5        86,006
==================================  =========  ==========  ========

::

    eco: 21 resized cells legalized with the new cells
    eco: router violations 0, route 1164 s
    eco: setup_wns_SS_ps 31.6, setup_tns_SS_ps 0.0, hold_wns_SS_ps 23.1, hold_tns_SS_ps 0.0, setup_wns_FF_ps 277.8, ...
    eco_vt: setup 31.6 ps, nothing to swap
    eco_vt_apply: no swap listed, the database is kept as the ECO wrote it
    shift: eco hold 6.1 ps before repair, margin 5 ps
    shift: nothing to repair
    final: internal net scan_out[1] renamed scan_out[1]_inner

The ECO's repair took setup from +12.4 to +31.6 ps at SS and hold from -7.4 to +8.5 ps at FF, so its
nothing-to-repair branch was not taken in this build; run 026 ran that branch on a clean database. The
threshold-voltage ECO found the margin met and swapped nothing, and the shift session found nothing to repair.
The finish stage's placement check passed.

Sign-off
--------

``make signoff`` ran ``signoff run --record`` on the final database: SIGNOFF PASS, with 28 checks passed, ``lock``
among them, and six not applicable (frozen, antenna, rebuilt, levels, faults, record).

::

    PASS  gatesim      24 of 24 items passed, 268 s
    PASS  lvs          7 of 7 items passed, 332 s
    PASS  slack        33 of 33 items passed, 462 s
    PASS  drc          3 of 3 items passed, 463 s
    PASS  crossings    8 of 8 items passed, 121 s
    PASS  ir           2 of 2 items passed, 591 s
    PASS  clocks       16 of 16 items passed, 1151 s
    PASS  routing      6 of 6 items passed, 1289 s
    SIGNOFF PASS abomey_iqp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks then passed in the target's order: the scan flush (16 chains), the four-state check on
RTL and netlist, the floorplan check (outline 1.6001, 59.9% now, SLVT 0.1% of 86,006 cells, pre-filter flops at
most 11 loads), the view readback (no endpoint under 6 ps of hold slack at SS or FF) and the census.
``signoff run --release --out build/signoff/release`` followed on the same database::

    PASS  slack        33 of 33 items passed, 433 s
    PASS  clocks       16 of 16 items passed, 1088 s
    PASS  routing      6 of 6 items passed, 1280 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS abomey_iqp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

runs/signoff.csv as the record wrote it differs from run 024's in eight figures: cell area 12,792 um2 (12,758.9),
1,660 excepted endpoints (1,652), hold 8.5 ps (6.7), power 54.68 mW (54.48), setup 31.6 ps (31.4), 77,201
synthesized cells (77,179), 50,710 timed endpoints (50,574) and 567,002 um of wire (566,382). The bench figures
are unchanged.

================================================ ========= ========= ========= ==========
Figure (sign-off)                                Run 017   Run 024   Run 028   1.1 goal
================================================ ========= ========= ========= ==========
Setup WNS, func, SS (ps)                         +27.3     +31.4     +31.6     +20
Hold WNS, func and shift, FF (ps)                +6.5      +6.7      +8.5
``clk`` insertion, mean at SS (ps)               382.8     302.3     316.0     320
``clk`` skew at SS (ps)                          88.9      55.2      53.4      60
Port registers from the mean (ps)                26.9      22.0      23.6
Clock-pin slew at TT (ps)                        27.1      37.1      36.1
Clock network power (mW)                         7.4       7.2       7.4
Power on the workload (mW)                       69.9      54.5      54.7      66.4
IR drop                                          1.33%     1.43%     1.54%
Signal wire (um)                                 575,470   566,382   567,002
Routed cells (no fill or taps)                   93,801    85,771    86,006    89,000
Cell area (um2)                                  13,383    12,759    12,792
================================================ ========= ========= ========= ==========

The worst setup path of ``clk`` at SS runs from ``u_adapt.u_update.round_im[0]_reg`` to
``u_taps.shadow_im[0][54]_reg`` at +31.6 ps, the same family as in release 1.1. The worst hold at FF, +8.5 ps,
is a scan link from ``u_capture.u_ref_sram0.rdata[121]_reg`` to ``u_capture.u_ref_sram0.read_done_reg/SI``.

The mean ``clk`` insertion at SS rose from 302.3 to 316.0 ps, within the 1.1 goal of 320 ps by 4 ps, while the
spread fell from 55.2 to 53.4 ps: the earliest register arrives at 288.4 ps against 271.6 in run 024 and the
latest at 341.9 against 326.8 (``make views-readback``). The tree stage's own estimate was 326.3 ps (321.4 in
run 021). The cause was not traced. The 17 new flops are on ``hclk`` and the ``clk`` register count is unchanged
at 11,815, so a different placement of the same registers after the new synthesis is the likely source; that was
not checked.

Census
------

``make census`` on the final database: 86,006 cells, 2,394 hold buffers (no scan-link pads), 1,089 clock buffers
with 436 dummy loads, 628 clock gates, 26 hang-back buffers, 194 gate-tree buffers and no delay buffer in the
register or gate trees. It warned that ten buffers named as register leaves (``clkbuf_leaf_*_clk_regs``) have
the hang-back role by the trace; the warning changes no count against the goals.

Further DRC draws
-----------------

Two further draws of the DRC deck ran on the final GDS after the release run, each over another fifth of the
die's windows, side by side:

::

    signoff run signoff/abomey_iqp.toml --only drc --seed 2 -j 3 --out build/signoff/drc_seed2
    PASS  drc          3 of 3 items passed, 910 s
            note: 24273 markers lie in 18 rules that stock blocks break too, and are not judged
    signoff run signoff/abomey_iqp.toml --only drc --seed 3 -j 3 --out build/signoff/drc_seed3
    PASS  drc          3 of 3 items passed, 901 s
            note: 25430 markers lie in 19 rules that stock blocks break too, and are not judged

Each draw covers 80 of the die's 400 windows. With the sign-off draw the three cover at most 240 windows, fewer
where they overlap; the windows that none of them drew were not checked.

Not done
--------

The pass-through registers still run ungated, the worst setup paths were not changed in the RTL, and the ECO still
routes the whole design again in detail (1,164 s here). These stay listed in the README.

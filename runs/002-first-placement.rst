First placement
===============

This run takes the first complete RTL (``TAPS = 2``) through ``make place``: synthesis, floorplan, power grid,
scan replacement, timing-driven global placement with chain stitching, repair and legalization. Timing is read
at SS (0.63 V, 100 C) in the func mode with the flow's RC estimate, ideal clocks, 5% derates and 30 ps of setup
uncertainty. The scan flops and the clock gates are in the netlist.

Floorplan
---------

The synthesized 19,328 um2 of cells and 8,427 um2 of SRAM give a die of 182.8 by 292.4 um at 54.0% starting
utilization. The three SRAM channels come out 26.0 um wide. Scan replacement swaps 16,356 flops and moves the
342 clock gates onto ``scan_en``. Stitching builds fifteen ``clk`` chains of 1,079 or 1,080 flops and one ``hclk``
chain of 158.

::

    floorplan: die 182.790 x 292.410 um, core 178.470 x 288.090 um, utilization 54.0%
    scan: 16356 flops replaced
    scan: chain 15 (hclk) holds 158 flops

Timing
------

Repair inserted 812 buffers for 529 nets over the fanout bound of 24 and took the setup repair from -220 ps to
+1 ps. Legalization then gave back 6 ps. The worst paths all run from the update unit's rounding register into
the shadow taps.

::

    [INFO RSZ-0035] Found 529 fanout violations.
       0* | ... |  -220.117 | ... | u_adapt.u_sums.read_im\[8\]_reg/D
    tns max -68.71
    wns max -5.16
    violating endpoints: 27

===================================== ================================== ===========
Start point                           End point                          Slack (ps)
===================================== ================================== ===========
u_adapt.u_update.round_re[1]_reg      u_taps.shadow_re[1][97]_reg/D      -5.2
u_adapt.u_update.round_re[1]_reg      u_taps.shadow_re[1][37]_reg/D      -5.0
u_adapt.u_update.round_re[1]_reg      u_taps.shadow_re[1][112]_reg/D     -5.0
u_adapt.u_update.round_re[1]_reg      u_taps.shadow_re[1][52]_reg/D      -4.5
u_adapt.u_update.round_re[1]_reg      u_taps.shadow_re[0][22]_reg/D      -4.4
===================================== ================================== ===========

================ ======== ============== =============
Figure           Target   Before repair  Placed
================ ======== ============== =============
Setup WNS (ps)   -50      -220.1         -5.2
Setup TNS (ps)            -8,081         -68.7
Cells                     143,775        144,585
SLVT share       32%      0.0%           0.1%
================ ======== ============== =============

The SRAM read registers have 696 ps of slack and the SRAM write data 508 ps, so the capture paths are far from
critical at this stage. The fabric domain has 767 ps of slack and the crossings 398 ps against their bound.

Checks
------

``flow/check_flow.tcl`` passes on the globally placed database: every endpoint is constrained, both SDCs match
their objects, the SRAMs are legal and every supply pin is connected. ``scripts/check_floorplan.tcl`` passes on
the placed database with these figures:

::

    check_floorplan: ok starting utilization 53.97% of 51415 um2
    check_floorplan: ok utilization now 57.9%
    check_floorplan: ok 12373 flops (75.6%) behind clock gates
    check_floorplan: ok pre-filter flops drive at most 11 loads
    check_floorplan: PASS

Not checked
-----------

The clocks are ideal, so neither the tree's skew nor hold is judged here (the -6.3 ps of hold is an ideal-clock
figure). No global route was run, so congestion is unknown. The RTL was still changing while this run was made,
so a later synthesis will differ by a few hundred cells.

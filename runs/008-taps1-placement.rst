Placement at TAPS = 1
=====================

This run repeats ``make place`` after ``TAPS`` was set to 1, with the same settings as run 002. Timing is read at
SS in the func mode with ideal clocks, 5% derates and 30 ps of setup uncertainty.

The synthesized 77,130 cells give a die of 152.7 by 244.4 um at 54.0% starting utilization, with SRAM channels
of 16.0 um. Scan replacement swaps 11,977 flops, and stitching builds fifteen ``clk`` chains of 788 flops and
one ``hclk`` chain of 157. Repair buffered 472 nets for fanout and took setup from -187 ps to zero, and
legalization gave back 2 ps.

================ ======== ============ ============
Figure           Target   Run 002      Run 008
================ ======== ============ ============
TAPS                      2            1
Setup WNS (ps)   -50      -5.2         -2.3
Setup TNS (ps)            -68.7        -4.6
Failing ends              27           6
Cells                     144,585      81,711
Cell area (um2)           21,187       12,209
Die (um)                  182.8 x 292.4 152.7 x 244.4
================ ======== ============ ============

===================================== ================================== ===========
Start point                           End point                          Slack (ps)
===================================== ================================== ===========
u_adapt.u_update.band[0]_reg          u_adapt.u_sums.read_re[23]_reg/D   -2.3
u_adapt.u_update.band[0]_reg          u_adapt.u_sums.read_re[34]_reg/D   -1.2
u_adapt.u_update.round_neg_re_reg     u_taps.shadow_re[1][9]_reg/D       -0.7
u_adapt.u_update.round_neg_re_reg     u_taps.shadow_re[1][54]_reg/D      -0.3
u_adapt.u_update.round_im[0]_reg      u_taps.shadow_im[1][40]_reg/D      -0.1
===================================== ================================== ===========

``scripts/check_floorplan.tcl`` passes on the placed database (70.7% of the flops behind clock gates, 0.1% SLVT,
at most 11 loads on a pre-filter flop), and ``make ci`` passes the flow checks and the early sign-off on the
globally placed one.

The clocks are still ideal here. The clock tree problem of run 004, where the gate tree leaves the port
registers 141 ps behind the mean, is not solved and applies to this database as well.

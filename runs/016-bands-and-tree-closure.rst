Bands, tree and closure pass
============================

This run builds the RTL of commit ``43a1f81`` with the floorplan, tree and routing changes of commits ``8243264``
to ``c839ceb`` and their follow-ups, from synthesis to GDS, and judges it with one whole ``signoff run --record``.
It was run stage by stage with ``make``. The tree and global-route stages ran twice, the second time because a
shared script had changed, and gave the same figures both times (``clk`` mean 417.6 ps at SS, 90,790 cells after
the tree, setup +0.7 ps and hold -5.2 ps at global route). A clean ``make signoff`` of the final commit was not
run.

Floorplan by bands
------------------

The layout picture of the placed run 015 database, drawn by unit, showed the pre-filter running down the west edge
from y = 94 to 207 um, centred at y = 152 um, well below its band (182 to 214 um). Its pins lay below the 98.5 um
of pass-through pins, beside the adaptation band. The pins now follow the bands: 135 pass-through pins beside the
control band, the eight pre-filter lanes beside the pre-filter band, and the other 378 pass-through pins below
them. On the new placement (``make picture``):

::

    unit                           cells  area_um2      centroid_um  90%_box_um                     planned band centroid in band
    pre-filter                     13468    2235.8    (53.3, 199.2)  (5.9, 166.7)-(142.0, 236.4)    pre-filter   yes
    adaptation                     53739    7444.7    (89.1, 147.7)  (29.1, 88.2)-(140.1, 233.1)    adaptation   yes
    capture                         4083     779.3     (69.9, 48.8)  (19.5, 4.7)-(126.8, 179.7)     SRAM         yes

The channelizer's centre lies at y = 87 um, at the top of the SRAM band, because it reads the SRAM channels below
it, and the tap store sits beside the AHB registers in the control band. Both are where the data flow puts them,
so neither was moved. Setup at placement with ideal clocks was -5.0 ps (+0.9 ps on the old pins).

Tree
----

The tree is that of run 015, with two steps added after it. The loopback port registers, which ended +10.8 to
+64.3 ps after the mean at SS with the new pins, are hung back in groups of 16 on taps chosen from their measured
arrival. The first scheme placed each group on the tap nearest in predicted arrival and missed by 48 to 85 ps,
because the wire to the channel is long. Measuring each group and choosing its tap again, five times with 60% of
the error, settled it:

::

    cts: pass 1, clock_tap_buffer_9 +84.5 ps from the mean
    cts: pass 6, clock_tap_buffer_9 +4.0 ps from the mean
    cts: legal clk SS: port registers lb_in, 129, -12.8 to +13.3 ps from the mean

The scan chains are reordered by clock arrival. The tree stage then inserted 6,779 hold buffers, against 10,600 in
run 015 and about 8,000 with the new pins alone.

========================================== ============ ============ ============
Figure at the tree stage (SS)              Run 015      New pins     Run 016
========================================== ============ ============ ============
Mean arrival of ``clk`` registers (ps)     432.0        420.5        417.6
Spread of ``clk`` register arrivals (ps)   91.6         123.6        96.6
``lb_in`` registers from the mean (ps)     -1.9..+33.5  +10.8..+64.3 -12.8..+13.3
Hold buffers                               10,600       8,064        6,779
Cells                                      94,722       92,087       90,790
========================================== ============ ============ ============

The shift-mode session after the tree found -76.6 ps (the scan inputs, which the functional constraints do not
time for hold) and repaired it with 57 buffers.

Route
-----

Hold was repaired on the global routes ahead of the detailed route, first in the shift mode (73 buffers, margin
12 ps) and then in func (827 buffers for 813 endpoints, margin 12 ps). The detailed route ended with no
violations. On the flow's extraction the route met setup with 28.5 ps at SS and missed hold by 2.5 ps at FF on one
endpoint, a scan link between two reordering windows:

::

    Startpoint: u_prefilter.g_lane[6].u_lane.g_component[0].sum_row[16]_reg
    Endpoint: u_cdc.response_data[26]_reg
       195.5 ^ u_prefilter.g_lane[6].u_lane.g_component[0].sum_row[16]_reg/CLK (SDFHx1_ASAP7_75t_L)
       239.9 v u_cdc.response_data[26]_reg/SI (SDFHx1_ASAP7_75t_L)
       229.9 ^ u_cdc.response_data[26]_reg/CLK (SDFHx1_ASAP7_75t_L)
        -2.5   slack (VIOLATED)

The global-route estimate had given this link at least 12 ps, so it moved by 14.5 ps, more than the 11.3 ps seen in
run 015. Two fixes ahead of the detailed route were tried and stopped. A 20 ps margin on the global routes found
8,836 endpoints to repair, and the repair, which updates the global routes after every buffer, had not finished
its first report line after eight minutes. A buffer ahead of every scan input with under 20 ps, inserted one at a
time with ``insert_buffer``, had not finished after 15 minutes. The ECO stage found the miss, inserted 40 hold
buffers and started to route the whole design again, which takes about 45 minutes; it was stopped so that the
sign-off run fitted the session.

The final database is therefore the route of this run with fill, without an ECO. ``flow/route.tcl`` is the script
that made it (commit ``cb000ce``'s version), and ``make finish`` at this commit would add the ECO's whole reroute.

Sign-off
--------

One whole ``signoff run --record`` judged the final database (``-D flow=`` a copy of the build folder's synthesis
netlist and final files, so that the run read fixed inputs):

::

    OPEN  slack        32 of 36 items passed, 618 s
            fail hold/func/FF: -0.00246 ns (at least 0), u_prefilter.g_lane[6].u_lane.g_component[0].sum_row[16]_reg/QN
                 to u_cdc.response_data[26]_reg/SI; 1 of 24932 endpoints miss
            fail hold/shift/SS: -0.055088 ns (at least 0), scan_in[4] to u_taps.shadow_re[1][33]_reg/SI; 9 of 24936
                 endpoints miss
    FAIL  drc          3 of 4 items passed, 1465 s
            fail pending/*: nothing fails under the pending row abomey_iqp:drc: remove the row
    FAIL  clocks       14 of 16 items passed, 2240 s
            fail slew/func/TT: 68.987 ps (at most 60), u_capture.lb_wdata[123]_reg/CLK; 10 of 11972 pins over
    SIGNOFF FAIL abomey_iqp (not signed off): 25 passed; failed: drc, clocks; open: slack

The shift-mode misses are scan inputs into the first flop of a chain. Sign-off times them against
``u_adapt.u_update.u_cmul.carry_re[21]_reg``, whose clock arrives 70 ps before that of
``u_taps.shadow_re[1][33]_reg`` at SS. The flow's shift session on the global routes had found at least +12 ps on
the same paths. The flow reads each SDC before it estimates the parasitics, so ``at_mean_arrival`` chooses its
reference register from arrivals without wires, and the repair then worked against another register than sign-off.
The clock reordering of the chains puts the latest flop of each first window at the chain's head, which makes this
worse. The slew misses are 10 pins on one BUFx12 leaf of a gated subtree in the middle SRAM channel; the flow repairs
clock nets only to the Liberty's limit.

================================================ ============== ==============
Figure (sign-off)                                Run 014        Run 016
================================================ ============== ==============
Setup WNS, SS (ps)                               -19.9          +28.5
Hold WNS, func (ps)                              +0.8 (FF)      -2.5 (FF)
Hold WNS, shift (ps)                             -6.1 (FF)      -55.1 (SS)
``clk`` insertion, mean (ps)                     492            383
``clk`` skew (ps)                                199            87
Port registers from the mean (ps)                22.6           25.9
Clock-pin slew at TT (ps)                        53.8           69.0
DRC markers judged                               46             0
IR drop                                          1.31%          1.32%
Power on the workload (mW)                       71.4           69.9
Signal wire (um)                                 592,164        574,783
Routed cells (no fill or taps)                   100,179        92,574
================================================ ============== ==============

The IR drop rose by 0.01 point with the four-cut stacks, well within 3%. The project's own checks passed on the
final database: the scan flush (16 chains, every flop at its place), the four-state check on the RTL and on the
synthesized netlist, and the floorplan check (outline 1.6001, starting utilization 53.95%, pre-filter flops at most
11 loads, SLVT 0.3% of 92,574 cells).

Next
----

Read each SDC again after the parasitics are estimated, in every flow session, so that the flow and sign-off time the
ports against the same register; then repair shift hold in the route stage and let the ECO take the rest. Hold the
clock nets to 60 ps at TT (about 75 ps at SS) in the tree stage. Insert the scan-link buffers directly in the
database rather than with ``insert_buffer``.

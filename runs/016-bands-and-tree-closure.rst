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

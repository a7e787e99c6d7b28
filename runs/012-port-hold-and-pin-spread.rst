Port hold and the pass-through pin spread
=========================================

Run 010 left 5,511 global-route overflows at the ``pt_in`` corner, where the input hold buffers crowd the pins.
This run finds why those inputs need so much hold delay, tries four tree settings against it, and then spreads
the pass-through pins along their edges instead. The tree trials ran in scratch sessions on the run 008 placement
with the tree script's own setup, and only the pin spread went into the flow.

Why the inputs miss hold
------------------------

Before repair, hold misses at SS group by path as follows (the tree of run 009, SDC read again after the tree):

================================================= ========= ===============
Paths                                             Endpoints Worst slack (ps)
================================================= ========= ===============
``pt_in_data`` to ``u_passthrough.west_data``     512       -107.9
``lb_in_data`` to ``u_capture.lb_data``           128       -131.1
``sc_in_data`` to ``u_prefilter.input_data``      128       -82.2
``u_adapt.u_sums.g_band`` to itself               236       -57.2
``u_channelizer.out_bands`` to ``u_adapt.u_sums`` 173       -45.0
``u_prefilter.g_lane`` to itself                  169       -76.1
================================================= ========= ===============

An input's minimum delay of zero counts from the clock at the reference register, which the SDC picks at the mean
arrival. For a hold check that arrival takes the 0.95 early derate and the capturing register's clock the 1.05
late one. At a mean insertion of 526 ps the two derates alone cost 53 ps, before the register's own offset (up to
+28 ps for ``pt_in`` and +67 ps for ``lb_in``), the 8 ps uncertainty and the hold time. The port paths themselves
are a pin and a few um of wire. Every ``pt_in`` bit therefore takes four or five hold buffers, and these stand
next to the pins.

The insertion comes from the tree's balancing. The channelizer's registers sit behind two clock gates in series
(``u_channelizer_gate`` and a per-enable gate from synthesis) and arrive at about 500 ps. The balancer matches the
3,451 ungated registers to that with eight BUFx12 delay buffers of 26.5 ps each. The clock port adds 88 ps of its
own, because the port driver feeds the root buffer and the delay chain over a long wire (171 ps slew).

Tree settings tried
-------------------

================================================================ ========== ========== ======================
Setting, on the run 008 placement                                Mean (ps)  Skew (ps)  ``lb_in`` offset (ps)
================================================================ ========== ========== ======================
Run 009 tree (sink clustering on, defaults)                      525.8      131.3      +24.0 to +67.3
``-no_insertion_delay``                                          428.8      239.3      -73.7 to -31.1
Sink clusters of 30 within 60 um, ``-balance_levels``            528.1      138.2      +35.0 to +66.5
Sink clusters of 40 within 80 um, buffers every 60 um            520.8      170.4      +36.5 to +70.7
``-no_insertion_delay`` with the 30/60 clusters and level balance 438.4      285.5      -73.1 to -16.8
================================================================ ========== ========== ======================

No setting lowers the insertion without spreading the registers. Moving the input port registers in clusters of
12 onto BUFx4 buffers fed from earlier taps was tried again, with taps taken on trunks as well as leaves. The
trimming did not settle (worst cluster 72 ps off, then 118 ps), and the trunk loads spread all register arrivals
over 191 ps. The tree is left as run 009 built it.

Pin spread
----------

The 513 ``pt_in`` pins stood 0.064 um apart, alternating between M4 and M6, over 33 um of the west edge, and the
``pt_out`` pins likewise on the east. Their pitch is now 0.192 um, the same as the subcarrier lanes, so the bus
and its hold buffers spread over 98 um of each edge, from 240 um down to 142 um. The subcarrier lanes move down
with it and end at about 104 um, still above the SRAM band (86 um). The floorplan, tree and routing stages ran again
from the same synthesis with ``make global_route``.

Results
-------

On the new placement the tree came out a little later, and every port register group lies within the 30 ps
window, ``lb_in`` included. Why the south leaves are no longer late was not traced:

::

    cts: tree clk SS: 11820 registers, mean 534.3, min 456.0, max 596.5, skew 140.5 ps
    cts: tree clk SS: port registers lb_in, 129, +1.0 to +17.6 ps from the mean
    cts: tree clk SS: port registers pt_in, 513, -2.8 to +17.7 ps from the mean
    cts: tree clk FF: port registers lb_in, 129, +2.1 to +16.3 ps from the mean

Hold repair still gives each ``pt_in`` bit about seven BUFx2 buffers (13,948 hold buffers in all, for 4,389
endpoints), but with the pins three times further apart the first global route has no overflow:

::

    Total          4720616       1013449           21.47%             0 /  0 /  0
    global_route_first: setup_wns_SS_ps -164.3, setup_tns_SS_ps -4149.4, hold_wns_SS_ps 13.8, ...
        hold_wns_FF_ps -2.6, hold_tns_FF_ps -17.7

================================= ============ ============
Figure                            Run 010      This run
================================= ============ ============
Placed setup WNS, SS (ps)         -2.3         -25.9
Tree mean insertion, SS (ps)      526          534
``lb_in`` offsets, SS (ps)        +22 to +68   +1 to +18
Global-route overflow             5,511        0
Cells after the tree              93,152       98,579
================================= ============ ============

The setup misses after the tree come from hold buffers. Hold repair put four buffers behind
``u_adapt.u_sums.read_re[0]_reg``, whose other fan-out needed them, and the path from there to
``u_adapt.u_update.band_ok_reg`` lost 80 ps (WNS -134.9 ps after the tree, -164.3 ps on global routes). Setup
repair on global routes, which may take buffers out again, now runs when the route has no overflow.

The tree stage's reports also showed a tie cell driving 72 loads (``tap_raddr[0]``, 130 fF, 1.2 ns of slew).
The global-route stage now splits tie cells with ``repair_tie_fanout`` before it routes.

Open
----

The port hold buffers remain, because the insertion is set by the channelizer's two gates in series. A shorter
tree needs those registers behind one gate, which is a synthesis change for the next netlist.

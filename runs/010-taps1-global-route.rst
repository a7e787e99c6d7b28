Global routing at TAPS = 1
==========================

These runs take the clock-tree database of run 009 through ``flow/global_route.tcl`` with SS and FF loaded. They
were started by hand on that database, since ``flow/cts.tcl`` had gained ``-allow_setup_violations`` after it was
written and ``make`` would have built the tree again.

First route
-----------

With the tree's hold misses still in the database, global routing ran clean in 28 s:

::

    Total          4720952        977549           20.71%             0 /  0 /  0
    global_route: setup_wns_SS_ps -51.2, setup_tns_SS_ps -4282.0, hold_wns_SS_ps -65.6, ...
        hold_wns_FF_ps -63.3, hold_tns_FF_ps -25528.1

The incremental repair that followed fixed 237 of the 238 setup endpoints (the last is ``band_ok_reg`` at
-48.9 ps), but hold repair on global routes reroutes after every buffer. It had not finished ten of its 1,077
endpoints in five minutes and was stopped. Hold is now repaired ahead of global routing, on placement estimates,
with a 10 ps margin and ``-allow_setup_violations``. That step added 4,455 buffers, as it did in run 009's check.

Overflow at the pt_in corner
----------------------------

With those buffers in, the route at the old derating (0.45 on M2, 0.35 on M3, 0.15 above) ran all 50 congestion
iterations and stopped:

::

    Total          4720952       1064108           22.54%            68 / 75 / 11312
    [ERROR GRT-0116] Global routing finished with congestion.

Every one of the 829 congested boxes lies within 20 um of the west edge and above y = 200 um, on ``pt_in_data``
nets and the hold buffers in front of their registers. Those registers are clocked up to 28 ps after the mean
(run 009), so each ``pt_in`` input, whose minimum input delay is zero, takes hold buffers beside its pin.

With the derating lowered to 0.30, 0.25 and 0.10, and 20 iterations with ``-allow_congestion``, the overflow
halves and the route completes:

::

    Total          5278577       1063971           20.16%            47 / 36 / 5511
    global_route: setup_wns_SS_ps -49.3, setup_tns_SS_ps -4463.2, hold_wns_SS_ps 19.8, hold_tns_SS_ps 0.0,
        setup_wns_FF_ps 186.5, setup_tns_FF_ps 0.0, hold_wns_FF_ps -0.1, hold_tns_FF_ps -0.1

================== =========== ============= ===========
Figure             First route Old derating  Low derating
================== =========== ============= ===========
Overflow           0           11,312        5,511
Setup WNS, SS (ps) -51.2       not reached   -49.3
Setup TNS, SS (ps) -4,282                    -4,463
Hold WNS, SS (ps)  -65.6                     +19.8
Hold WNS, FF (ps)  -63.3                     -0.1
Cells              93,152      97,607        97,607
Cell area (um2)    13,351      13,676        13,676
================== =========== ============= ===========

Setup repair on the congested routes
------------------------------------

The incremental setup repair that fixed 237 of 238 endpoints on the first route ran for over ten minutes on the
low-derating route without finishing its first pass, because every change reroutes through the congested corner.
It was stopped, and ``flow/global_route.tcl`` now leaves setup repair out. The stage then ends with the setup
figures above (WNS -49.3 ps, TNS -4.46 ns at SS).

Antennas
--------

``repair_antennas`` finds no diode in the kit and warns, and after it the routes can no longer give parasitics:

::

    [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

That run ended without writing its database. The stage now reports timing right after routing and leaves antenna
repair out. Antennas are checked after detailed routing instead.

Open
----

Overflow is not zero, so by the flow's own rule detailed routing should wait. The lasting fix is in the tree, so
that the ``pt_in`` and ``lb_in`` registers need no input hold buffers, and with the corner clear the setup repair
on global routes can come back.

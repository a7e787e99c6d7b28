First complete detailed route
=============================

This run takes the global route of run 012 (no overflow, setup WNS -101.8 ps at SS on one endpoint, hold -21.8 ps
at SS and -14.2 ps at FF) through ``make route`` on 8 threads. The router converged in five passes and 27 minutes
of routing, after about 12 minutes of pin access:

::

    [INFO DRT-0195] Start 3rd optimization iteration.
        Completing 100% with 19 violations.
    [INFO DRT-0195] Start 4th guides tiles iteration.
        Completing 100% with 0 violations.
    [INFO ANT-0002] Found 0 net violations.
    route: router violations 0

================= ==========
Figure            Run 013
================= ==========
Router violations 0
Antenna nets      0
Signal wire (um)  584,497
Vias              885,301
M2 / M3 / M4 (um) 97,333 / 201,744 / 156,665
M5 / M6 / M7 (um) 72,623 / 51,675 / 4,455
================= ==========

Timing on the routed database
-----------------------------

``signoff run --only timing -D stage=route`` judged the routed database before any ECO. Its extraction agrees with
the flow's own to the tenth of a ps on the worst setup path:

::

    fail setup/func/SS: -0.081747 ns, u_adapt.u_sums.read_re[7]_reg/QN to u_adapt.u_update.band_ok_reg/D;
        1 of 25003 endpoints miss
    fail hold/func/FF: -0.006705 ns, u_adapt.u_sums.read_re[0]_reg/QN to
        u_adapt.u_sums.g_band[0].u_d_im.low[13]_reg/SI; 14 of 24942 endpoints miss
    fail hold/shift/SS: -0.10842 ns, scan_in[2] to u_taps.shadow_re[1][50]_reg/SI; 16 of 24946 endpoints miss
    fail slew/func/SS: 7 pins over; worst load_slew8763/A 0.3419 ns (at most 0.32)
    fail port_buffers: 86 ports meet logic with no buffer or pad between

The flow had never timed the scan inputs for hold, because the functional constraints skip hold from them, and
it had never buffered the ports. Both go into the ECO stage, with ``repair_design`` for the seven slew misses.

A first ECO also put a BUFx12 on each clock port. That moved the tree's root and gave 1,231 new hold endpoints
(2,013 hold buffers), so it was stopped before its route finished. The clock ports already meet the root buffers
of their trees, and the ECO now leaves them alone.

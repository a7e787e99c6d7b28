First routed GDS and whole sign-off
===================================

This run is the first pass from the tree of run 012 to a GDS, judged by a whole ``signoff run`` in both modes at
SS, TT and FF. It was made with ``make finish`` and ``make views`` from the flow of commit ``df73a8c`` on the
synthesis of run 007 (TAPS 1, RTL unchanged since ``d524da6``).

Global route
------------

The global-route stage now buffers the ports, repairs setup and slew on placement estimates, lends clock skew to
the one register that repair cannot reach, adds the hold check from the scan inputs and repairs hold, all ahead of
routing:

::

    [INFO RSZ-0027] Inserted 41 BUFx2_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 725 BUFx2_ASAP7_75t_L output buffers.
    global_route: u_adapt.u_update.band_ok_reg lent 6 clock buffers, setup -67.5 -> 30.2 ps, output slack 491.7 ps
    [INFO RSZ-0032] Inserted 628 hold buffers.
    Total          4720616       1023498           21.68%             0 /  0 /  0
    global_route: setup_wns_SS_ps -23.2, setup_tns_SS_ps -25.6, hold_wns_SS_ps 5.1, ..., hold_wns_FF_ps -3.3

Detailed route and ECO
----------------------

The detailed route converged to no violations in seven passes. On extracted wires it met setup with 17.1 ps and
missed hold on 19 endpoints at FF (worst -15.8 ps, into ``band_ok_reg`` behind its lent skew). The ECO stage added
107 hold buffers and routed the whole design again from a new global route, because an incremental detailed route
on the routed database had stopped with 2.3 million markers and ``checkConnectivity break`` on ``ahb_hwdata[8]``.
The second route also ended with no violations, but its new wires took 37 ps from the ``band_ok_reg`` input:

================================ ============= =============
Figure (flow's extraction)       Before ECO    After ECO
================================ ============= =============
Setup WNS, SS (ps)               +17.1         -19.9
Hold WNS, SS (ps)                -11.9         +4.7
Hold WNS, FF (ps)                -15.8         +0.8
Router violations                0             0
Cells (no fill or taps)          100,072       100,179
================================ ============= =============

Sign-off before the ECO
-----------------------

A whole run on the route before the ECO (finished in a scratch folder with ``-D flow=...``) passed every check but
three. Setup was met, and the open items were these:

::

    OPEN  slack   hold/func/FF: -0.015837 ns, u_adapt.u_update.power_own[37]_reg/QN to
                  u_adapt.u_update.band_ok_reg/D; 19 of 24942 endpoints miss
    OPEN  drc     rule/M7.W.2: 46 of 'Max. horizontal width of M7 : 640nm' at (67.03, 49.06) ...
    FAIL  record  13 figures are not in runs/signoff.csv (--record writes them)

The DRC markers are on the M4-to-M9 via stacks that the SRAM grid drops over ``u_capture.u_ref_sram1``. The one
that was read is 14 cuts across a 1.6 um M9 strap, which leaves a 1.5 um M7 pad. ``flow/pdn.tcl`` now holds those
stacks to four cuts (0.37 um). The power stage was run alone with the change, and CI, which builds through global
placement, passes with it. It takes effect from the next full flow run.

Sign-off on the final database
------------------------------

``signoff run signoff/abomey_iqp.toml --record -j 8`` on ``build/flow/final.odb`` and ``final.gds`` took about 55
minutes:

::

    OPEN  slack   setup/func/SS: -0.019929 ns, u_adapt.u_sums.read_im[0]_reg/QN to
                  u_adapt.u_update.band_ok_reg/D; 1 of 25003 endpoints miss
                  hold/shift/FF: -0.006121 ns, scan_in[14] to u_passthrough.pt_out_data[109]_reg/SI;
                  1 of 24946 endpoints miss (-0.0039 ns at SS, -0.0042 ns at TT)
    OPEN  drc     rule/M7.W.2: 46 markers, as above
    SIGNOFF OPEN abomey_iqp (not signed off): 26 passed; open: drc, slack; not applicable: frozen, antenna,
        rebuilt, levels, faults, record

Every other check passes: lock, design, bench, size, structure, coverage, crossings, equiv, placement, lvs, grid,
gatesim (all twelve bench runs, converge included, on the synthesized and the routed netlists), parasitics,
electrical, corners, macros, power, ir, rtl, mutants, exceptions, clocks, constrained, sdc, routing and goals.
The ASAP7 kit has no antenna rules and no LVS deck, so ``lvs`` traced the GDS's metal and vias to the cells' pins.

=================================== ==================================
Figure (signoff, run 014)           Value
=================================== ==================================
Setup slack                         -19.9 ps (func, SS)
Hold slack                          -6.1 ps (shift, FF)
Clock insertion, clk, SS            492 ps
Clock skew, clk                     199 ps
Port registers from the mean        22.6 ps at SS (limit 50 ps)
Clock-pin slew at TT                53.8 ps (limit 60 ps)
Power on the workload, TT           71.4 mW (0.91 mW leakage)
Static IR drop                      1.31% (9.2 mV)
Placed cells (no fill or taps)      100,179
Cell area                           13,861 um2
Utilization                         62.9%
Signal wire                         592,164 um, 899,968 vias
=================================== ==================================

The figures are in ``runs/signoff.csv``, written by ``--record``.

RTL freeze
----------

With this run the RTL is frozen at the content of commit ``d524da6``, with ``TAPS`` = 1: 77,130 synthesized cells
(run 007), 81,658 placed before the tree (run 012) and 100,179 routed. The outline is fixed from now on at a die of
152.712 x 244.350 um (37,315 um2) and a core of 148.392 x 240.030 um, from the synthesized area at 54% utilization
and a height of 1.6 times the width.

Own checks on the final database
--------------------------------

============================ =====================================================================
Command                      Result
============================ =====================================================================
``make scan-flush``          PASS, 16 chains (15 of 788 flops on clk, 1 of 157 on hclk)
``make reset-xcheck``        PASS
``make check-final``         PASS: pre-filter flops drive at most 11 loads, SLVT 0.8% of 100,179
                             cells, outline 1.6001:1, starting utilization 53.95%
============================ =====================================================================

``make check-final`` first stopped on the routed database, because its walk of signal wires called a method
that ``dbWire`` does not have. That walk duplicated signoff's ``routing`` check and was taken out.

Open
----

The ECO's full reroute traded 19 hold misses for one setup miss into ``band_ok_reg`` and one scan-input hold miss.
A second ECO round was not run. The lasting fix for ``band_ok_reg`` is in the RTL or the tree: its long OR-reduction
cone starts at registers clocked about 60 ps after it.

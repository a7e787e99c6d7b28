Detailed routing at TAPS = 1, unfinished
=========================================

This run starts ``make route`` on the global-route database of run 010 (overflow 5,511 at the ``pt_in`` corner,
setup WNS -49.3 ps at SS, hold met at SS and -0.1 ps at FF, 97,607 cells). The stamps of the tree and global-route
stages were refreshed by hand first, so that ``make`` would not build the tree again. The tree database was written
before ``flow/cts.tcl`` gained ``-allow_setup_violations``, and the global-route stage repaired the hold that it
left.

The first attempt stopped at once:

::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

``flow/route.tcl`` now sets the layers with ``set_routing_layers`` (M2 to M7 for signals, M4 to M7 for clocks).
On 8 threads the second attempt spent about 12 minutes in pin access and track assignment and then started the
first routing pass. The violations all arrive in one step, with the part of the die that holds the ``pt_in``
corner:

::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 20% with 0 violations.
        Completing 30% with 9021 violations.
        Completing 50% with 9021 violations.

The run was still in that first pass when this record was written, so no final router violation count, routed
timing, fill, GDS or hand-off view exists yet. Antennas have not been checked, and the routed-layout picture has
not been drawn.

Open
----

Whether the router clears the overflow at the ``pt_in`` corner is not known. If it leaves violations there, the
next step is the tree fix of runs 009 and 010 rather than a denser route.

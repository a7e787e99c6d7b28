Clock tree at TAPS = 1
======================

This run builds the clock tree on the placed database of run 008 with ``make cts``. The SRAM clock pins are taken
off the net before the tree is built and hung back afterwards, the clock wires are estimated as M5, and the tree
uses BUFx4, BUFx8 and BUFx12 with a BUFx12 root. Timing is read with SS and FF loaded. The place stamp was
refreshed by hand first, because the only change since run 008 was the one-line metrics print in the session setup.

Tree
----

With the SRAMs off the net, the tree builder still counts the 212 clock-gate pins of ``clk`` as macro sinks, so it
builds them a tree of their own and forks the 3,451 ungated registers onto ``clk_regs``. Its latency balancer then
puts eight BUFx12 delay buffers (about 200 ps at SS) ahead of ``clk_regs``, and gated and ungated registers come
out balanced on average:

::

    [INFO CTS-0011]  Clock net "clk" for macros has 212 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 3451 sinks.
    [INFO CTS-0037] Total number of delay buffers: 77
    cts: tree clk SS: 11820 registers, mean 525.8, min 461.8, max 593.1, skew 131.3 ps
    cts: tree clk FF: 11820 registers, mean 299.8, min 255.4, max 359.2, skew 103.8 ps

``-no_insertion_delay`` was tried on the same database and is worse. It builds one tree for gates and registers
but then skips the latency balancer, so the gated registers trail: SS arrivals spread from 329 to 569 ps.

============================ ============ ============ ============
Figure                       Run 004      Run 009 SS   Run 009 FF
============================ ============ ============ ============
Mean insertion, clk (ps)     620          526          300
Skew, clk (ps)                            132          105
Mean insertion, hclk (ps)                 160          90
Skew, hclk (ps)                           9            6
``sc_in`` registers (ps)                  -0.7, +4.8   -0.7, +2.3
``lb_in`` registers (ps)     +141         +21.7, +67.5 +17.5, +59.8
``pt_in`` registers (ps)                  +1.6, +28.2  -0.1, +22.6
``iq_out`` registers (ps)                 -4.2, +8.4   -3.5, +6.3
``pt_out`` registers (ps)                 +2.7, +15.2  +3.1, +13.9
AHB registers, hclk (ps)                  -5.6, +3.1   -4.0, +1.8
============================ ============ ============ ============

Port register offsets are from the mean arrival of their clock, as signoff measures them. The SRAMs hang on taps
that arrive between 443 and 465 ps at SS, against a target of 451 ps (50 ps lead and a 25 ps buffer).

South branch
------------

The ``lb_in`` registers still miss the 30 ps window. They sit next to the SRAM band, and every leaf there is late:
the last stage from a level-5 buffer to the registers takes 63 to 104 ps, against 36 to 40 ps elsewhere.

::

    u_capture.lb_data[114]_reg/CLK 593.1: clkbuf_leaf_363_clk_regs 593 <- clkbuf_5_24_0_clk_regs 489 <- ...
    u_prefilter.iq_out_data[61]_reg/CLK 522.2: clkbuf_leaf_346_clk_regs 522 <- clkbuf_5_26_0_clk_regs 486 <- ...

Three trials moved the stray port registers to new buffers on earlier taps. They were stopped because none
converged. With taps chosen by arrival plus a wire estimate, the far taps were up to 90 ps off the estimate, and
a correction loop swung from +90 to -90 ps. Within 30 um of the ``lb_in`` registers every tap arrives late, so a
local choice cannot help. The script keeps the report of these offsets and leaves the tree as built.

Repair
------

Setup repair took WNS from -79.4 to -24.3 ps at SS, with one endpoint left (``u_adapt.u_update.band_ok_reg/D``).
Hold repair added about 9,500 buffers and then stopped at -75 ps with RSZ-0064, because it protects setup paths
that already fail. The misses are scan paths into the late ``lb_data`` registers from neighbours 106 ps earlier:

::

    u_capture.u_lb_sram2.rdata[127]_reg/QN -> hold13597 -> hold8664 -> hold13598 -> u_capture.lb_data[116]_reg/SI
        clock network delay 274.4 (launch), 380.7 (capture), slack -58.1 at FF

In a separate session on the written database, ``repair_timing -hold -allow_setup_violations`` added another
4,455 buffers and met hold with its margin (+10.0 ps at FF, +14.7 ps at SS), while setup stayed at -24.4 ps. The
flag is now in ``flow/cts.tcl`` and ``flow/global_route.tcl``. To save a second tree run, this database went on to
global routing as written, and the global-route stage repaired its hold.

================ ========== ========== ==========
Figure           Run 008    Run 009 SS Run 009 FF
================ ========== ========== ==========
Setup WNS (ps)   -2.3       -24.4      +296.8
Setup TNS (ps)   -4.6       -24.4      0
Hold WNS (ps)               -75.5      -74.8
Hold TNS (ps)               -26,667    -27,432
Cells            81,711     93,152
Cell area (um2)  12,209     13,351
================ ========== ========== ==========

Open
----

The ``lb_in`` spread breaks the port-register rule, and the south branch costs thousands of hold buffers. The next
tree has to reach the south registers sooner, either by keeping the placer's logic away from the SRAM band so that
the leaf buffers sit near their level-5 parent, or by a local trunk of its own for the ``u_capture`` registers.

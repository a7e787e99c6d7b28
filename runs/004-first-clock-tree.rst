First clock tree
================

This run takes the placed database of run 002 through ``flow/cts.tcl`` with the SS and FF corners loaded. It was
started by hand on that database, because the RTL had changed since, and ``make cts`` would have synthesized
again first.

Result
------

Setup holds up after the tree, but hold at SS does not close at the loopback input registers.

=================== ========== ==========
Figure              Placed     Tree
=================== ========== ==========
Setup WNS (ps)      -5.2       -9.6
Setup TNS (ps)      -68.7      -24.6
Hold WNS (ps)       ideal      -88.2
Cells               144,585    160,986
Cell area (um2)     21,187     22,814
=================== ========== ==========

The SRAMs were hung back early as intended, each behind its own buffer:

::

    cts: u_capture.u_ref_sram0.u_macro from clknet_leaf_1_clk, tap arrival 588.9 ps against 590.0
    cts: u_capture.u_lb_sram1.u_macro from delaynet_95_clk, tap arrival 577.0 ps against 590.0

Diagnosis
---------

The tree builder counts the clock pins of the 342 clock gates as macro sinks and builds them a tree of their
own, apart from the 3,927 ungated registers. The gated registers then hang below the gates and arrive late:

::

    [INFO CTS-0011]  Clock net "clk" for macros has 333 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 3927 sinks.
     620.5  620.5   clock network delay (propagated)      input delay reference, mean arrival
     761.6  761.6   clock network delay (propagated)      u_capture.lb_data[1]_reg/CLK

Insertion delay is about 620 ps at SS, twice what the clock wire setting should give, and the loopback input
registers sit 141 ps behind the mean. Their hold against ``lb_in`` with a zero minimum input delay is then
-88 ps. Hold repair stopped with RSZ-0064 after about 10,800 buffers, most of them on the scan paths from QN to
SI. The same skew breaks sign-off's rule that port registers lie within 30 ps of the mean.

Next
----

The tree has to treat the clock gates as ordinary sinks, so that gated and ungated registers are balanced to
one insertion delay. Building the gated subtrees first and then the trunk with ``-clk_nets``, or
``-no_insertion_delay``, are the two candidates. Neither was tried in this run, and routing was not started.

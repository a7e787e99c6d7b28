Run settings copy and clean-database ECO branch: stopped at the finish stage
==========================================================================

This run is ``make signoff`` on a clean checkout of commit ``8d60f6c`` with an empty build folder, at 8 threads,
beside the specification's lock folder. Against release 1.1 (run 024, commit ``389da5b``) it carries two changes.

- The run settings cross with a toggle as held data, and ``hresetn`` cleared them. A fabric reset just after the
  hclk edge that sends the trigger cleared ``OFFSET``, ``STEP`` and ``ITERATIONS`` 2.5 ns after the toggle left,
  while the core samples them two to three clk cycles after it, so for about half of the clock phases the run
  took zeros. ``iqp_ahb_regs`` now copies them at the sending edge into ``run_offset``, ``run_step`` and
  ``run_iterations``, which have no reset, and the qualified crossing names the copy.
- ``flow/eco.tcl`` wrote ``eco.odb`` from its extracted session when nothing needed repair. It now copies
  ``route.odb``.

The testbench's ``fabric_reset`` run gained four rounds that send a ``TRIGGER`` and pull ``hresetn`` low 0.1 or
1.3 ns after the sending edge, at both clk phases of that edge, with ``lb_in_valid`` high only in the window of
the programmed ``OFFSET`` (63, ``STEP`` 2). On the RTL before the change the first round failed::

    12269.263 ns  TRIGGER sent at clk phase 0.163, hresetn low 0.1 ns later
    BENCH FAIL fabric_reset: TRIGGER before fabric reset: shadow lane 0 tap 0 reads 0xfe80fa00, model 0xfb30fe99

With the copy, every round ends with ``ITERATIONS_DONE`` 1 and the model's shadow and active taps, and
``make bench`` passed (bench 16 of 16, coverage, mutants 2 of 2).

Stages
------

The 17 flops of the copy moved every stage off run 024 by a little:

==================================  =========  ==========  ========
Stage (flow's own timing)           Setup, SS  Hold, FF    Cells
==================================  =========  ==========  ========
Placement, ideal clocks             +0.9       -6.4        81,262
Tree, after repair                  +2.7       +9.6        84,907
Global route                        +1.9       +5.5        85,798
After detailed route, extracted     +12.4      -7.4        85,864
ECO, after the full detailed route  +29.8      +7.9        86,006
Threshold-voltage swap applied      +32.4      +7.9        86,006
==================================  =========  ==========  ========

The ECO's full detailed route took 2,462 s and ended with no router violation. The threshold-voltage ECO swapped
one cell (``fanout7452``, BUFx2 LVT to SLVT), and the shift session found 6.5 ps of shift hold and nothing to
repair.

Failure
-------

The finish stage stopped at its placement check, ahead of fill and the GDS::

    [WARNING DPL-0005] Overlap check failed (1).
     fanout6849 (BUFx3_ASAP7_75t_L) overlaps _089986_ (XOR2x2_ASAP7_75t_L)
    [ERROR DPL-0033] detailed placement checks failed.

In ``route.odb`` the cell ``fanout6849`` is a BUFx2_ASAP7_75t_SL at (66150, 112050), 270 nm wide, and its
neighbour ``_089986_`` starts at x = 66420. The ECO locks every placed cell before its repair, so that only new
cells move. ``repair_timing`` then resized the locked ``fanout6849`` in place to BUFx3_ASAP7_75t_L, 324 nm wide,
and ``detailed_placement`` does not move a locked cell, so the overlap stayed. The detailed router routed it
without a violation, and no check before the finish stage looks at placement. The ECO of runs 023 and 024
upsized three cells as well, none of them into a neighbour.

Change
------

Commit ``b4d09a8`` keeps the locked cells by name with their masters, unlocks each one whose master changed
before ``detailed_placement``, and runs ``check_placement`` at the end of the repair, so an overlap stops the ECO.
The route stage and the shift sessions lock cells around a hold repair as well. In this run their repairs
inserted 61, 52 and 5 buffers and resized no cell (the ``Resized`` column reads 0), and they were left as they
are. No sign-off ran on this build, and it did not take the clean-database branch of the ECO.

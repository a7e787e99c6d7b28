========================
ABOMEY-IQP design review
========================

The plan was reviewed before design work from the requirements and the plan
alone. Concrete cases were worked through it, and only faults that a case could
show were kept, each with its failing case. DR-1 to DR-8 came
from that review. DR-9 to DR-13 came from the same kind of review of the plan
as changed by those fixes. Every fix below is in the ABOMEY-IQP specification
and the ABOMEY-IQP interface, and the last column names the testbench run or
check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With all eight streams carrying independent data, the plain
       correlation also holds the band's own term, worth a 13 LSB tap error in
       every iteration. In simulation the taps still wandered 6 to 28 LSB after
       34 iterations.
     - High
     - Accumulate B, D and P beside C, and update with
       E = (C - G B) / (G P_m).
     - converge run, all streams random and fresh in every iteration, taps
       within one LSB over the last 10 iterations and settled before clock
       40,000
   * - DR-2
     - A loop delay of 8 ``OFFSET`` + 1 samples turns band 0's gain by 157
       degrees. The update without a phase reference then grows the tap error
       by 1.49 per iteration, and band 0's taps ran to (-127, 127).
     - High
     - Reference the update to the loop gain G = D / P, which carries its
       phase.
     - Model cases for sub-clock delays r = 0 to 7 at loop phases 0, 90, 180
       and 270 degrees, and the converge run with r odd and a phase beyond 90
       degrees
   * - DR-3
     - A zero-IF loopback puts the image of bin k on bin (8 - k) mod 8. A tone
       on stream 1 left 1.6% of its energy in band 1, the correlators saw an
       image gain of 0.001, and nothing was learned.
     - High
     - ``lb_in`` carries the half band shifted up by 3.5 subcarrier spacings,
       as an interface requirement that the model's loopback also follows.
     - tone run
   * - DR-4
     - A full-scale block gives a band of 154 after the twiddles, and
       127 - (-128) halved gives 127.5, which rounds to 128. An 8-bit band wraps
       both and flips the update's sign.
     - Medium
     - Channelizer stages and bands are 9 bits signed, and nothing saturates.
     - adapt run with those blocks for bins 1, 3, 5 and 7 and the alternating
       block for bin 4
   * - DR-5
     - After an iteration the core's event toggles are 1. A core reset alone
       clears them, and the fabric reports events that never happened. A
       fabric reset alone does the same from the other side.
     - High
     - The fabric's edge detectors reload their last-seen value without
       flagging while either domain is in reset.
     - core reset and fabric reset runs after one and two iterations,
       ``IRQ_STATUS`` zero and ``irq`` low for 100 ``hclk`` periods, one
       iteration ending while ``hresetn`` is low
   * - DR-6
     - A fabric reset between the core's synchronized request and its use of
       the holding registers clears them, so a tap write is lost or torn. A
       short core reset between two ``hclk`` edges leaves the ends of the
       handshake disagreeing, and a read returns 0 with OKAY.
     - High
     - Holding registers carry no reset. Each reset crosses to the other
       domain and clears both ends, a pending core-side access ends with ERROR,
       and a reset lasts at least three ``hclk`` periods.
     - handshake phases run at 16 phase offsets, and an assertion that holds
       the holding registers constant from request to acknowledge
   * - DR-7
     - With ``hresetn`` behind a synchronizer the slave is still in reset when
       the master's first address phase is sampled, so a write to ``OFFSET``
       is lost. On assertion ``ahb_hreadyout`` can stay low into the reset.
     - High
     - ``hresetn`` is the fabric's synchronous reset, timed with the AHB
       budget. Only its copy into the core domain is synchronized.
     - fabric reset run, with an ``OFFSET`` write in the first cycle after
       release read back, and ``ahb_hreadyout`` high from the first edge of
       reset
   * - DR-8
     - A reset outside the enable keeps Yosys from gating any flop. Gating by
       hand instead leaves the active taps unreset when no swap is pending.
     - Medium
     - Datapath registers carry no reset, and a control register takes its
       reset inside its enable.
     - Count of gated flops in the synthesis report, held by the floorplan
       check, and the four-state reset simulation reading every active tap as
       zero
   * - DR-9
     - A dark loopback or an unused subcarrier makes the update's denominator
       nearly zero, and the live taps run to saturation.
     - High
     - A band is skipped and flagged in ``LOW_SIGNAL`` when either stream of
       its pair has less than 16384 of power or its loop gain is below 1/32.
     - low signal run
   * - DR-10
     - Shadow taps without fraction bits stop far from the answer when
       ``STEP`` is above 0. At ``STEP`` = 7 with a tap at 0 and a target of
       +64, the correction rne(-0.5) is 0 and the tap never moves.
     - High
     - Shadow taps carry seven fraction bits (15 bits, LSB 2^-16), are loaded
       from the active taps at run start and are rounded at the swap.
     - adapt run with that case, shadow taps read back bit-exact
   * - DR-11
     - After a fabric reset the old run goes on, and a new trigger meets it
       with no defined outcome.
     - Medium
     - ``BUSY`` includes the core's synchronized busy level, so a trigger gets
       ERROR until the old run has ended, and the finishing run raises no
       event.
     - fabric reset run
   * - DR-12
     - A software tap write or swap around a run makes the engine correct the
       wrong value. A shadow tap written to 20 without a swap gives 40 after
       one iteration.
     - High
     - Shadow writes and ``SWAP`` get ERROR while a run is pending or active,
       and a run start copies every active tap into its shadow tap.
     - AHB errors run, and the adapt run with a shadow write before a trigger
   * - DR-13
     - Adaptation needs loopback blocks aligned to transmit blocks, and
       nothing required it. A delay of 20 clocks and four composite samples
       makes every loopback block straddle two transmit blocks.
     - High
     - The loopback receiver aligns composite sample 0 of each block to a
       transmit block boundary and leaves only a whole-clock delay for
       ``OFFSET``. This is an interface requirement.
     - offset run at a delay of 20 clocks with a sub-clock phase, and the
       model's misalignment cases

The budget review found no other stated number broken. It recomputed the
outline, the SRAM channels, the pins per edge, the pass-through tracks, the port
budgets at the slow corner, the pre-filter stages, the SRAM read path, the
iteration length and the pre-filter fanout. It left three notes for the
designers, which the specification carries. P4 at ``TAPS`` = 3 needs LVT cells.
The SRAMs' early clock shrinks to about 29 ps at the fast corner, so hold
buffers are still needed. Every SRAM channel needs its own M9 strap of each
supply net, with stacks no more than about 60 um apart.

Implementation findings
=======================

The first routed run (run 014) was read against the plan, with its scripts and
reports. Each finding below has its failing case from that run, the fix, and
the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - The core tree had 492 ps of insertion and 199 ps of skew at SS. The
       channelizer's flops sat behind ``u_channelizer_gate`` and the gates
       that synthesis added inside it, so the tree builder delayed every
       other branch to meet that double gate. The 5% derate on that depth
       made the port inputs need several thousand hold buffers, and the
       routed count reached 100,179 cells.
     - Medium
     - The channelizer runs on ``clk`` with a register enable, so no gate sits
       behind another. The scan chains are reordered by clock arrival after
       the tree, and the loopback port registers are hung near the mean.
       Run 016 measured 383 ps of insertion and 87 ps of skew (from 492 and
       199 ps), 6,836 hold buffers at the tree stage (10,600 in run 015) and
       92,574 routed cells (from 100,179). Run 017 gave 382.8 and 88.9 ps,
       and 93,801 routed cells with 1,409 scan-link buffers. In release
       1.1 every gate drives its registers directly, copied into placed
       groups of at most 24, the builder counts the gates' own delay with no
       subtree and no delay buffer, and a BUFx16f at the pin drives the
       trunk. Run 020 gave 312.8 ps of insertion and 54.1 ps of skew at SS, with 1,073 clock buffers (2,869 in run 017) and no delay buffer.
     - runs 015 to 017 and 020, signoff ``clocks``
   * - R-2
     - ``band_ok_reg`` met setup only because clock buffers were lent ahead
       of its clock pin after routing. Its cone negated, compared and
       maximized two 40-bit gains in one clock.
     - Medium
     - The limit floor((P - 1) / 32) is registered with the power, and the
       gain step only compares each part with it. A SAT proof shows that
       this equals the ratio rule for every input. The lending step is gone,
       and setup is met with 28.5 ps at SS (run 016).
     - ``tests/proofs/band_check.sh``, bench ``converge``, signoff ``slack``
   * - R-3
     - The ECO destroyed every signal wire and routed the whole design again,
       so slack moved by 37 ps between two routes of one netlist, and the
       stage took about 40 minutes.
     - Medium
     - Open. An incremental ECO (wires of the changed nets destroyed, those
       nets routed between ``global_route -start_incremental`` and
       ``-end_incremental``) failed four times in the detailed route. The
       last try (336 nets of 168 changed cells) reached 889,273 markers at
       30% of the first pass and 1.4 million at 60%. The ECO now keeps the
       route stage's global routes and reroutes globally only the touched
       nets, but still destroys every signal wire before the detailed
       route, which took 2,578 s in run 017. Setup moved from +25.7 to
       +27.3 ps across that route.
     - runs 015 to 017
   * - R-4
     - Hold in shift was repaired only for the scan inputs, by adding their
       constraints to the functional SDC, and ``scan_in[14]`` missed by
       6.1 ps at FF.
     - Medium
     - After the tree, ahead of the detailed route and after the ECO, a
       session of its own loads ``constraints/shift.sdc`` and repairs hold in
       shift. Every session reads its SDC after the wires are estimated or
       extracted, so that ``at_mean_arrival`` picks the same reference
       register as sign-off. Read before the wires, it picked another, and
       sign-off found 9 scan inputs missing by up to 55.1 ps at SS in run
       016. In run 017 the session after the tree found and repaired
       -74.1 ps, and sign-off passed hold in both modes at every corner.
     - runs 015 to 017, signoff ``slack`` in ``shift``
   * - R-5
     - 46 M7.W.2 markers on the 14-cut M4-to-M9 via stacks of the SRAM grid.
     - High
     - The SRAM grid's stacks have at most four cuts across. The DRC deck is
       clean in run 016, and the IR drop is 1.32% against 1.31% before.
     - run 016, signoff ``drc`` and ``ir``
   * - R-6
     - The README's picture showed the filled GDS, so nothing showed where
       the units sat. Drawn by unit, the pre-filter ran down the west edge
       from y = 94 to 207 um, because its pins lay below the pass-through
       pins, beside the adaptation band.
     - Low
     - The picture is drawn from the database by unit. The pre-filter lanes'
       pins moved beside the pre-filter band, with the pass-through pins
       above and below them, and the pre-filter now places in its band
       (centroid at y = 199 um, band 182 to 214 um).
     - ``make picture``, run 016
   * - R-7
     - Two flops swapped inside one chain passed the scan flush, and an AHB
       phase register without reset passed the four-state check because of
       X-optimism in a case statement.
     - Medium
     - The flush compares every flop with the bit its chain position
       predicts. The four-state check also runs on the synthesized netlist.
     - ``make scan-flush``, ``make reset-xcheck``, each seen to fail on that
       input
   * - R-8
     - Clock-pin slew read 69.0 ps at TT against 60 ps on ten loopback write
       data flops (run 016). The tree builder had left leaf buffers of their
       gate at H-tree points up to 79 um from their sinks, and loopback port
       registers up to 56 um apart shared one hang-back buffer.
     - Medium
     - Leaf buffers that drive clock pins only are moved to the centre of
       their sinks, and the hang-back groups stay within one 20 um column
       and 20 um of height. The worst clock-pin slew is 27.1 ps at TT in run
       017.
     - run 017, signoff ``clocks``
   * - R-9
     - Hold at scan inputs was read up to 23 ps worse by extraction than by
       the global-route estimate, and one link missed by 2.5 ps at FF
       (run 016).
     - Medium
     - Release 1.0 padded every scan input under 16 ps on the global routes
       (1,409 buffers in run 017). The gap was traced to the clock network's
       estimate (clock pins 18.5 ps earlier in extraction, with 4.5 ps of
       spread across leaf nets), which no per-layer value narrows, so the
       pads are gone and every stage repairs with a 10 ps margin, the 1%
       point of the measured residual (run 019). The scan links now stay
       within one leaf where the placement allows. Run 020 repaired 117
       endpoints on extraction in the ECO and ended with 7.2 ps of hold at FF in both modes, with 2,468 hold cells in all (8,959 in run 017).
     - runs 017, 019 and 020, signoff ``slack``
   * - R-10
     - The clock gates are inferred by Yosys ``clockgate`` as
       ``ICGx1_ASAP7_75t_L`` cells. The RTL's ``iqp_clock_gate`` wrapper,
       through which the requirements place every clock gate, has no
       instance.
     - Low
     - ``clockgate`` now inserts ``iqp_clock_gate`` cells, which are named
       after the largest register they gate and mapped to the ICG after ABC.
       The netlist is otherwise the same as in run 017 (77,185 cells, 221
       gates, 8,466 gated flops).
     - signoff ``rtl``, ``equiv`` and ``gatesim`` on the synthesized netlist
       (run 019)
   * - R-11
     - The interface gave software no exact bound for the fall of ``BUSY``
       after a run's last event. The core holds its busy level three ``clk``
       cycles after sending the event, and the level and the event cross on
       separate synchronizers.
     - Low
     - The interface states that ``BUSY`` falls in the same ``hclk`` cycle as
       the run's last event is set, or in the next. The event passes through
       the ``IRQ_STATUS`` register, and the busy level reaches ``STATUS``
       through its synchronizer alone, so the two land on the same edge or
       the busy level one edge later. Both bounds need an ``hclk`` period of
       1.5 to 3 ``clk`` periods, which the integration notes state.
     - ahb_errors run (a ``TRIGGER`` after the last event is seen is
       accepted). The cycle of the fall rests on reading the RTL, and no
       testbench run checks it (listed weakness).

Release 1.1 review
------------------

The clock and gating plan of release 1.1 (the specification's Clock tree and
Hold repair sections and the clock gate paragraph) was reviewed from the
requirements and those sections alone, before the first full run. The cases
were worked by hand from the plan's table and the ASAP7 Liberty, and no timing
analysis was run.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - With the gates treated as plain sinks (``-no_insertion_delay``), each
       gate sits under a leaf buffer, so its registers end one gate delay
       (28 to 48 ps at SS) after the ungated registers on the same leaf. A
       direct link from an ungated to a gated flop then misses hold by about
       12 ps at SS and 13 ps at FF before repair.
     - High
     - The builder counts each gate's delay into its sink again and builds
       the gates a tree of their own, with no subtree under a gate and no
       delay buffer. On the run 017 placement the spread at SS fell from
       125 to 48 ps on placement estimates.
     - tree stage report and signoff ``clocks``, run 019
   * - CR-2
     - The rule that moved a late gate up to its leaf buffer's input could
       not close that skew, and each lifted gate loaded the upper net after
       it was measured (eight gates add about 17 fF).
     - Medium
     - The rule is removed with the fix of CR-1.
     - tree stage report, run 019
   * - CR-3
     - The scan window order leaves one rising link at every window
       boundary (about 374 links), from the earliest leaf of one window to
       the latest of the next, which misses shift hold by about 8 ps at FF
       when it joins an ungated and a gated flop.
     - Medium
     - Not changed. A window that holds leaves of different arrival has one
       rising link in either order. Hold repair covers these links, and
       sign-off checks shift hold at every corner.
     - signoff ``slack`` (shift), run 019
   * - CR-4
     - Each gate copy's clock pin toggles every cycle even when its enable is
       low, about 2.4 uW per copy at TT, so 130 to 250 extra copies cost 0.3
       to 0.6 mW, while the removed subtree buffers switched only while
       their gate was enabled.
     - Medium
     - Judged by sign-off's power on the workload against release 1.0
       (see runs/019).
     - signoff ``power``, run 019
   * - CR-5
     - The insertion table added to 324 ps, not 325, and under-counted the
       pin buffer's load (the 110 um trunk is about 20 fF) and the ICGx5
       delay, which the Liberty gives as 37.5 ps even without wire.
     - Low
     - The table now comes from the tree stage's own path report of run
       019, with the latest register quoted beside it.
     - specification, Clock tree


SRAM clock gate review
----------------------

The SRAM clock gates of release 1.1 (the SRAM wrapper and the changed
paragraphs of the Clocks and modes, Clock tree and SRAM band sections) were
reviewed from the requirements, those paragraphs and the Liberty views alone,
before the first full run with them. The cases were worked by hand from the
Liberty tables, and no timing analysis was run. Functional
behaviour, the gate's enable timing, glitches, scan and the power saving
(13.6 mW of 16.1 mW) were found without fault.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - The SRAM hold margin counts on a 50 ps clock lead that the layout
       does not keep. In run 017 the SRAM clock pins arrived from 23 ps
       ahead of the mean to 2 ps after it at SS, and in run 020 from 13 to
       28 ps ahead. At FF an SRAM input then misses hold by about
       22 to 36 ps before repair, so each of the 828 SRAM inputs takes two
       or three delay cells instead of one.
     - Medium
     - The tree stage now measures each SRAM clock pin after legalization
       and reports it against the mean, and hold repair covers the rest.
       In run 021 the pins arrived 40.8 to 47.6 ps ahead of the mean at SS
       (view readback, an estimate), and the SRAM inputs took 64 delay
       cells (108 in run 020). Sign-off takes no SRAM into its clock skew,
       so the lead costs no skew.
     - tree stage report, view readback and ``make census``, run 021
   * - SR-2
     - The gate delay that the tap aims with (30 ps) is below the ICGx8DC's
       33 to 36 ps into the pin's 25 fF at SS, 35 to 38 ps with the late
       derate, so every SRAM pin lands 5 to 8 ps later than aimed.
     - Low
     - ``SRAM_GATE_DELAY`` is 35 ps.
     - tree stage report, run 021

========================
ABOMEY-IQP design review
========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
only faults they could show, each with its failing case. DR-1 to DR-8 came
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

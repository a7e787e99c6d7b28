====================
ABOMEY-IQP interface
====================

The block ``abomey_iqp`` takes eight subcarrier streams from the mapper on its
west edge and passes them, precompensated for IQ imbalance and skew, to the
synthesis filter bank on its east edge. The loopback receiver feeds it from the
south. Software reaches it through a 32-bit AHB-Lite slave on the north edge,
which starts adaptation runs, sets the run parameters, reads and writes taps and
raises an interrupt. A 512-bit receive bus crosses the block from west to east
through two pipeline flops.

This document gives everything you can see at the ports and registers. What the
block computes on the samples is given in the ABOMEY-IQP specification.

Ports
=====

All data ports are sampled and driven on the rising edge of their clock. The
only parameter, ``TAPS`` (taps per lane), is fixed in the block's RTL at the
value given in the ABOMEY-IQP specification, section Taps per lane, and is
never overridden by the integration.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 12 8 10 20

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Layers
     - Budget
   * - ``clk``
     - in
     - 1
     -
     - North
     - M5, M7
     - 1.0 ns period
   * - ``hclk``
     - in
     - 1
     -
     - North
     - M5, M7
     - 2.5 ns period
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - North
     - M5, M7
     - none (1.0 ns wire bound)
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - North
     - M5, M7
     - 1.25 ns in
   * - ``sc_in_data``
     - in
     - 128
     - ``clk``
     - West
     - M4, M6
     - 400 ps in
   * - ``sc_in_valid``
     - in
     - 1
     - ``clk``
     - West
     - M4, M6
     - 400 ps in
   * - ``iq_out_data``
     - out
     - 160
     - ``clk``
     - East
     - M4, M6
     - 450 ps out
   * - ``iq_out_valid``
     - out
     - 1
     - ``clk``
     - East
     - M4, M6
     - 450 ps out
   * - ``lb_in_data``
     - in
     - 128
     - ``clk``
     - South
     - M5, M7
     - 500 ps in
   * - ``lb_in_valid``
     - in
     - 1
     - ``clk``
     - South
     - M5, M7
     - 500 ps in
   * - ``pt_in_data``
     - in
     - 512
     - ``clk``
     - West
     - M4, M6
     - 550 ps in
   * - ``pt_in_valid``
     - in
     - 1
     - ``clk``
     - West
     - M4, M6
     - 550 ps in
   * - ``pt_out_data``
     - out
     - 512
     - ``clk``
     - East
     - M4, M6
     - 550 ps out
   * - ``pt_out_valid``
     - out
     - 1
     - ``clk``
     - East
     - M4, M6
     - 550 ps out
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - North
     - M5, M7
     - 1.25 ns in
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - North
     - M5, M7
     - 1.25 ns in
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - North
     - M5, M7
     - 1.25 ns in
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - North
     - M5, M7
     - 1.25 ns in
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - North
     - M5, M7
     - 1.25 ns in
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - North
     - M5, M7
     - 1.25 ns in
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - North
     - M5, M7
     - 1.25 ns in
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - North
     - M5, M7
     - 1.25 ns out
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - North
     - M5, M7
     - 1.25 ns out
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - North
     - M5, M7
     - 1.25 ns out
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - North
     - M5, M7
     - 1.25 ns out
   * - ``scan_en``
     - in
     - 1
     -
     - North
     - M5, M7
     - none, held static
   * - ``scan_in[14:0]``
     - in
     - 15
     - ``clk``
     - North
     - M5, M7
     - 4.0 ns in, shift
   * - ``scan_in[15]``
     - in
     - 1
     - ``hclk``
     - North
     - M5, M7
     - 4.0 ns in, shift
   * - ``scan_out[14:0]``
     - out
     - 15
     - ``clk``
     - North
     - M5, M7
     - 4.0 ns out, shift
   * - ``scan_out[15]``
     - out
     - 1
     - ``hclk``
     - North
     - M5, M7
     - 4.0 ns out, shift

A budget is the part of the clock period that the neighbouring block uses,
counted from the mean clock arrival at this block's port registers. The block
uses the rest of the period, less the clock uncertainty. The functional budgets
hold in the shift mode too. The earliest input and output delay is zero, so the
block meets hold at every port on its own. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output drives 4 fF. The scan budgets apply in
the shift mode only, each on the clock of its chain (see Scan). In the
functional mode ``scan_en`` must be held at 0, and the scan ports carry only a
1.0 ns wire bound. ``rst_n`` has no clock and is bounded to 1.0 ns from the
port to its synchronizer in both modes. Pins on the west and east edges
alternate between M4 and M6, and those on the south and north edges between M5
and M7.

Samples
=======

Each bus carries eight complex samples per clock, packed as follows. All
components are two's complement.

.. list-table::
   :header-rows: 1
   :widths: 18 22 16 16 28

   * - Bus
     - Element
     - I bits
     - Q bits
     - Format
   * - ``sc_in_data``
     - stream k = 0 to 7
     - [16k+7:16k]
     - [16k+15:16k+8]
     - 8-bit signed
   * - ``iq_out_data``
     - stream k = 0 to 7
     - [20k+9:20k]
     - [20k+19:20k+10]
     - 10-bit signed, LSB a quarter of the input LSB
   * - ``lb_in_data``
     - composite sample j = 0 to 7, j = 0 first in time
     - [16j+7:16j]
     - [16j+15:16j+8]
     - 8-bit signed

Stream k lies (k - 3.5) subcarrier spacings from the centre of the instance's
half band. The mirror of stream k is stream 7 - k, so the mirror pairs are
(0,7), (1,6), (2,5) and (3,4).

A clock in which ``sc_in_valid`` is high carries one sample of each of the eight
streams. When it is low, ``sc_in_data`` is ignored and the pre-filter's mirror
delay line does not advance. The data on ``iq_out_data``, ``pt_out_data`` and
``lb_in_data`` is undefined or ignored whenever the matching valid is low.

Latency and throughput
======================

A sample that the block takes from ``sc_in_data`` at ``clk`` edge T is driven on
``iq_out_data`` with ``iq_out_valid`` high so that the synthesis filter bank
takes it at edge T + 7. The latency is exactly 7 clocks for all eight streams,
whether or not a run is active, and across every swap. ``iq_out_valid`` is
``sc_in_valid`` delayed by exactly 7 clocks, so every valid input clock gives one
valid output clock and the block inserts no bubbles. The throughput is eight
complex samples per clock.

The pass-through holds exactly two flops. A word taken from ``pt_in_data`` at
edge T is taken by the receive equalizer from ``pt_out_data`` at edge T + 2,
unchanged, and ``pt_out_valid`` is ``pt_in_valid`` delayed the same way.

Loopback input
==============

``lb_in_data`` carries the loopback receiver's view of this instance's half
band, eight composite samples per clock. The receiver must meet four
requirements, because the adaptation cannot correct a violation of any of them.

Frequency plan
   The half band is shifted up by 3.5 subcarrier spacings before it is
   delivered, so that stream k is centred on bin k of an 8-point DFT of one
   ``lb_in`` word and its image falls on bin 7 - k. A zero-IF loopback puts the
   image of bin k on bin (8 - k) mod 8, where no correlator looks for it.

Block alignment
   The receiver aligns composite sample 0 of every ``lb_in`` word to the first
   composite sample of a transmit block. Only a whole number of clocks of delay
   may remain between the transmit output and ``lb_in``, and ``OFFSET`` removes
   it. A delay of part of a clock makes every loopback word straddle two
   transmit blocks, and the adaptation then settles on wrong taps. The
   remaining misalignment must stay within 0.02 of a composite sample
   (2.5 ps at 1.0 GHz). The reference model settles every case within 1 LSB
   at that limit, and one case in six misses at 0.03 (see the model results).

Continuity
   ``lb_in_valid`` must stay high for the 768 consecutive clocks in which a
   capture takes loopback words. A gap there discards the iteration.

Level
   Each band reaches ``lb_in`` at 0.16 to 0.30 of its transmit level. Below
   that the taps wander with the 8-bit quantization, and above it the
   composite clips. The settling time of the ABOMEY-IQP specification holds
   only inside this window.

If the synthesis filter bank takes a block from ``iq_out_data`` at edge T + 7
and this block takes the matching loopback word from ``lb_in_data`` at edge
T + 7 + D, the right ``OFFSET`` is 7 + D. D must therefore lie between 0 and 56
clocks.

Registers
=========

The slave decodes ``ahb_haddr[11:0]`` and accepts only 32-bit aligned
transfers. Registers marked *fabric* live in the ``hclk`` domain. Registers
marked *core* live in the ``clk`` domain and are reached through a request and
acknowledge handshake, so the slave holds ``ahb_hreadyout`` low until the core
answers. Every register and field resets to 0, the fabric registers with
``hresetn`` and the core registers with ``rst_n``. The exceptions are
``STATUS.BUSY`` and ``STATUS.CORE_RESET``, which follow the core through
synchronizers, so after a fabric reset alone ``BUSY`` stays 1 until a run from
before the reset has ended.

.. list-table::
   :header-rows: 1
   :widths: 16 16 10 10 48

   * - Address
     - Name
     - Access
     - Side
     - Purpose
   * - 0x000
     - ``CTRL``
     - RW
     - fabric
     - Trigger, stop and swap commands, iteration count
   * - 0x004
     - ``OFFSET``
     - RW
     - fabric
     - Loopback alignment in clocks
   * - 0x008
     - ``STEP``
     - RW
     - fabric
     - Adaptation step exponent
   * - 0x00C
     - ``STATUS``
     - RO
     - fabric
     - Busy, core reset and capture error
   * - 0x010
     - ``IRQ_STATUS``
     - RW1C
     - fabric
     - Pending events
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - fabric
     - Events that assert ``irq``
   * - 0x018
     - ``CORE_STATUS``
     - RO
     - core
     - Low-signal flags, core busy, iterations done
   * - 0x100 + 16k + 4t
     - ``ACTIVE_TAP``
     - RO
     - core
     - Active tap t of lane k
   * - 0x180 + 16k + 4t
     - ``SHADOW_TAP``
     - RW
     - core
     - Shadow tap t of lane k

Lane k runs from 0 to 7 and tap t from 0 to ``TAPS`` - 1. Each lane has room
for four taps, and the words of taps t >= ``TAPS`` are unmapped. Every address
not in the table is unmapped. Bits that a register's table does not list
read 0, and writes to them are ignored.

.. list-table:: ``CTRL`` (0x000)
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - [0]
     - ``TRIGGER``
     - Write 1 to start a run. Reads 0.
   * - [1]
     - ``STOP``
     - Write 1 to end the active run after its current iteration. Reads 0.
   * - [2]
     - ``SWAP``
     - Write 1 to copy the rounded shadow taps to the active taps while no run
       is active. Reads 0.
   * - [15:8]
     - ``ITERATIONS``
     - Iterations in a run, 1 to 255. 0 runs until ``STOP``.

.. list-table:: ``OFFSET`` (0x004), ``STEP`` (0x008)
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - ``OFFSET`` [5:0]
     - ``OFFSET``
     - Clocks from a reference block to its loopback word, 0 to 63.
   * - ``STEP`` [2:0]
     - ``STEP``
     - The loop gain of an iteration is 2^-STEP, 0 to 7.

.. list-table:: ``STATUS`` (0x00C)
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - [0]
     - ``BUSY``
     - A run is pending or active. It rises in the clock after an accepted
       ``TRIGGER`` write and falls when the run has ended.
   * - [1]
     - ``CORE_RESET``
     - The core domain is in reset, as seen through a synchronizer.
   * - [2]
     - ``CAPTURE_ERROR``
     - A capture was discarded. Sticky, cleared by the next accepted
       ``TRIGGER``.

.. list-table:: ``IRQ_STATUS`` (0x010), ``IRQ_ENABLE`` (0x014)
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - [0]
     - ``ITER_DONE``
     - An iteration ended with a swap.
   * - [1]
     - ``RUN_DONE``
     - A run ended by count or by ``STOP``.
   * - [2]
     - ``CAPTURE_ERROR``
     - A capture was discarded and its run ended.

An event sets its ``IRQ_STATUS`` bit whatever ``IRQ_ENABLE`` holds, within
five ``hclk`` cycles after the ``clk`` edge at which the core raises it (for
``ITER_DONE``, the swap edge W). Writing 1 to
an ``IRQ_STATUS`` bit clears it, and writing 0 leaves it. ``irq`` is a register
that holds the OR of ``IRQ_STATUS & IRQ_ENABLE`` one ``hclk`` cycle earlier, so
it rises and falls one cycle after the bits that drive it.

.. list-table:: ``CORE_STATUS`` (0x018)
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - ``LOW_SIGNAL``
     - Bit k is 1 when band k was skipped by the last update for lack of signal.
   * - [8]
     - ``CORE_BUSY``
     - The core has accepted a trigger and its run has not ended.
   * - [31:16]
     - ``ITERATIONS_DONE``
     - Iterations completed in the current or last run. Cleared when the core
       accepts a trigger, and held at 65535 once it gets there.

.. list-table:: Tap words
   :header-rows: 1
   :widths: 20 14 66

   * - Register
     - Bits
     - Meaning
   * - ``ACTIVE_TAP``
     - [7:0]
     - Real part, 8-bit signed, LSB 2^-9
   * -
     - [15:8]
     - Imaginary part, 8-bit signed, LSB 2^-9
   * - ``SHADOW_TAP``
     - [15:0]
     - Real part, 15-bit signed with LSB 2^-16, sign-extended to 16 bits on read
   * -
     - [31:16]
     - Imaginary part, in the same form

A write to ``SHADOW_TAP`` takes bits [14:0] and [30:16] and ignores bits 15 and
31. The shadow tap has 7 fraction bits below the active tap's LSB, so a shadow
value of 128 times an active value stands for the same tap.

Responses
=========

An access that has no effect receives the two-cycle AHB-Lite ERROR response.
Reads and writes of fabric registers otherwise complete with no wait state,
except that a ``CTRL`` write always takes one, because its response depends on
``ahb_hwdata``. A ``CTRL`` write that carries a command (``TRIGGER``,
``SWAP``, or ``STOP`` while ``BUSY``) takes further wait states while the link
between the domains is not up. A refused ``CTRL`` write gets its ERROR after
the one wait state. A ``TRIGGER`` or ``SWAP`` waiting for the link gets ERROR
if ``CORE_RESET`` reads 1 before the link comes up, and a ``STOP`` then
completes with no effect. An ERROR decided in the address phase comes with no
wait state before it. These are the wrong size or alignment, an unmapped
address, a write to a read-only register, a write to ``OFFSET``, ``STEP`` or
``SHADOW_TAP`` while ``BUSY``, and a core-side access while ``CORE_RESET``
is 1. A core-side access completes within 16 ``hclk`` periods while both domains
are out of reset and the link between them is up. A read of a fabric register
returns the value that the register holds in the data phase. IDLE and BUSY
transfers receive a zero-wait OKAY.

.. list-table::
   :header-rows: 1
   :widths: 60 12 28

   * - Access
     - Response
     - Effect
   * - ``ahb_hsize`` other than 3'b010, or ``ahb_haddr[1:0]`` not 0
     - ERROR
     - none
   * - Unmapped address, read or write
     - ERROR
     - none
   * - Write to ``STATUS``, ``CORE_STATUS`` or ``ACTIVE_TAP``
     - ERROR
     - none
   * - ``CTRL`` write with ``TRIGGER`` = 1 while ``BUSY`` or ``CORE_RESET``
     - ERROR
     - none
   * - ``CTRL`` write with ``SWAP`` = 1 while ``BUSY`` or ``CORE_RESET``
     - ERROR
     - none
   * - ``CTRL`` write with ``TRIGGER`` = 1 and ``SWAP`` = 1, or
       ``TRIGGER`` = 1 and ``STOP`` = 1
     - ERROR
     - none
   * - ``CTRL`` write with ``TRIGGER`` = 0 and ``SWAP`` = 0 while ``BUSY``
     - OKAY
     - ``STOP`` acts, ``ITERATIONS`` is kept
   * - ``CTRL`` write with ``STOP`` = 1 while not ``BUSY``
     - OKAY
     - ``STOP`` ignored, ``ITERATIONS`` written
   * - Write to ``OFFSET`` or ``STEP`` while ``BUSY``
     - ERROR
     - none
   * - Write to ``SHADOW_TAP`` while ``BUSY``, or arriving at a core that is
       running
     - ERROR
     - none
   * - Core-side access while ``CORE_RESET`` is 1, or pending when the fabric
       sees the core reset
     - ERROR
     - none
   * - Core-side access, or ``CTRL`` write with a command, while
       ``CORE_RESET`` is 0 but the link between the domains is not yet up, as
       just after either reset
     - wait states
     - completes normally
   * - Any read of a mapped register
     - OKAY
     - none

Runs
====

Starting a run
   A ``CTRL`` write with ``TRIGGER`` = 1, accepted while ``BUSY`` and
   ``CORE_RESET`` are 0, starts a run. The run uses the ``OFFSET`` and
   ``STEP`` values in force when the ``TRIGGER`` was accepted and the
   ``ITERATIONS`` value of the triggering write itself, even if a fabric reset
   clears the registers before the trigger reaches the core. These settings
   cannot change during the run, because writes to them are refused while
   ``BUSY``. The accepted trigger
   clears ``STATUS.CAPTURE_ERROR`` and, in the core, copies every active tap
   into its shadow tap (shadow = 128 x active). Every accepted ``TRIGGER``
   starts exactly one run.

Iterations
   Each iteration captures, correlates, updates the shadow taps and swaps them
   into the active taps in one clock. The swap sets ``ITER_DONE`` and adds one
   to ``ITERATIONS_DONE``. The next iteration starts in the clock after the
   swap. The last iteration, by count or after ``STOP``, also sets
   ``RUN_DONE``, in the same ``hclk`` cycle as its ``ITER_DONE`` or the next.
   ``BUSY`` falls in the same ``hclk`` cycle as the run's last event is set,
   or in the next, so a ``TRIGGER`` whose data phase follows the read that saw
   that event is accepted.

Stopping
   ``STOP`` ends the run after the swap of the current iteration. If the
   current iteration's capture has not yet taken reference block 0, the run
   ends at once with ``RUN_DONE`` and without ``ITER_DONE``, and the taps are
   unchanged.

Swap without a run
   ``SWAP`` while no run is active copies every shadow tap to its active tap in
   one clock, rounded and saturated exactly as an iteration's swap does. It
   raises no event.

Capture timing
--------------

An iteration starts at the ``clk`` edge S at which the core accepts the trigger,
or at the edge W at which the previous iteration's swap loads the active taps.
Counted at the ports:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Block
     - Sample taken
   * - Reference block 0
     - The first valid ``sc_in_data`` sample taken at edge S or later, at edge
       T0
   * - Reference block n
     - The ``sc_in_data`` sample taken at edge T0 + n, for n = 0 to 767
   * - Loopback block n
     - The ``lb_in_data`` word taken at edge T0 + n + ``OFFSET``

``sc_in_valid`` must be high at every edge from T0 to T0 + 767, and
``lb_in_valid`` at every edge from T0 + ``OFFSET`` to T0 + ``OFFSET`` + 767.
Outside these windows either valid may drop without effect on the run. If
either drops inside its window, the capture is discarded at once, and
``CAPTURE_ERROR`` is set in ``STATUS`` and ``IRQ_STATUS`` within six ``hclk``
cycles after the edge that takes the low valid. There is no update and no
swap, the shadow and active taps keep their values, and the run ends without
``RUN_DONE``.

The core accepts the trigger (edge S) within two ``clk`` cycles after the
``TRIGGER`` write completes, so S is not fixed at the ports. To know reference
block 0 exactly, hold ``sc_in_valid`` low from
the ``TRIGGER`` write until ``CORE_STATUS.CORE_BUSY`` reads 1, and again from
the end of each capture until ``ITER_DONE`` is seen. The first valid sample after
each such gap is then reference block 0.

The active taps of a swap made at edge W take effect from the ``sc_in_data``
sample taken at edge W, the same for all eight streams. That sample and every
later one are computed with the new taps, and every earlier one with the old
taps, so no sample uses a mix of two tap sets. The same holds for a ``SWAP``
outside a run.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one register or
resource. Commands written to ``CTRL`` in separate transfers take effect in the
core in the order in which they were written.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - ``TRIGGER`` while a run is pending or active
     - ERROR, the run goes on unchanged.
   * - ``TRIGGER`` after a fabric reset while the run from before it is still
       finishing
     - ERROR, because ``BUSY`` is 1 until that run has ended.
   * - ``TRIGGER`` accepted just before the core enters reset
     - The run does not start and no event is raised. ``BUSY`` falls once the
       fabric sees the core reset.
   * - ``TRIGGER`` and ``SWAP`` in one write, or ``TRIGGER`` and ``STOP``
     - ERROR.
   * - ``SWAP`` and ``STOP`` in one write while idle
     - OKAY, the swap is done and ``STOP`` is ignored.
   * - ``SWAP`` while a run is pending or active, including during an update
       or an iteration's swap
     - ERROR.
   * - ``SWAP`` written and then ``TRIGGER`` in the next transfer
     - The swap is done first, then the run copies the new active taps to the
       shadow taps.
   * - ``SHADOW_TAP`` write while a run is pending or active, including during
       an update
     - ERROR, the shadow tap is unchanged.
   * - ``SHADOW_TAP`` write while idle, then ``TRIGGER`` without a ``SWAP``
     - The run start overwrites the written value with 128 x active. A written
       shadow value reaches the taps only through ``SWAP``.
   * - ``ACTIVE_TAP`` read during a run
     - The value before or after a swap, never part of each.
   * - ``SHADOW_TAP`` or ``CORE_STATUS`` read during a run
     - The value held in the clock in which the core answers.
   * - ``STOP`` while idle
     - OKAY, no effect.
   * - ``STOP`` during the last counted iteration
     - The run ends as it would have, with one ``RUN_DONE``.
   * - ``STOP`` during a capture that then fails
     - ``CAPTURE_ERROR`` only, no ``RUN_DONE``.
   * - ``OFFSET`` or ``STEP`` write while ``BUSY``
     - ERROR, the value is kept.
   * - ``IRQ_STATUS`` write clearing a bit in the cycle in which its event
       arrives
     - The event wins and the bit stays 1.
   * - ``ITER_DONE`` and ``RUN_DONE`` arriving together
     - Both bits are set.
   * - Core event while either domain is in reset
     - Lost. No event is raised by a reset itself.
   * - Register write followed by a read of it in the next transfer
     - The read returns the written value (command bits read 0).
   * - ``CTRL`` command, then a core-side access in a later transfer
     - The access sees the command's effect. For example, an ``ACTIVE_TAP``
       read after a ``SWAP`` returns the swapped tap.

Resets
======

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Either can
be asserted alone, in mid-traffic. Each assertion must last at least three
``hclk`` periods with both clocks running. ``rst_n`` is asynchronous and passes
through a two-flop synchronizer, so the core enters and leaves reset two
``clk`` edges after ``rst_n`` is first sampled low or high. ``hresetn`` must
change just after an ``hclk`` edge, as AHB-Lite requires. It is used directly,
so the fabric enters and leaves reset at the first edge that samples it low or
high.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * -
     - Core reset alone (``rst_n`` low)
     - Fabric reset alone (``hresetn`` low)
   * - State cleared
     - Pipeline valids, active and shadow taps, the run, the sums,
       ``LOW_SIGNAL``, ``ITERATIONS_DONE``
     - Every fabric register, pending interrupts, the pending trigger and the
       handshake state
   * - State kept
     - Every fabric register, ``IRQ_STATUS`` and ``STATUS.CAPTURE_ERROR``
     - Active and shadow taps, the pre-filter and pass-through traffic
   * - ``iq_out_valid``, ``pt_out_valid``
     - Low from the second ``clk`` edge after ``rst_n`` is sampled low
     - Unaffected
   * - ``sc_in``, ``pt_in``, ``lb_in``
     - Ignored while the core is in reset
     - Unaffected
   * - Run in progress
     - Ends at once, no event
     - The current iteration finishes with its update and swap, then the run
       ends. No event is raised for it.
   * - AHB-Lite
     - Fabric registers work. Core-side accesses, a pending one included,
       end with ERROR.
     - ``ahb_hreadyout`` is 1 and ``ahb_hresp`` OKAY from the first edge of
       reset, and transfers are ignored.
   * - ``irq``
     - Unchanged
     - Low from the first edge of reset
   * - ``STATUS.BUSY``, ``STATUS.CORE_RESET``
     - ``CORE_RESET`` is 1 within four ``hclk`` cycles after the core enters
       reset, and 0 within four after it leaves
     - ``BUSY`` and ``CORE_RESET`` read the core's state from the first access
       after reset

After a core reset every tap is zero, so ``iq_out_data`` is exactly four times
``sc_in_data``. The first samples that the block takes from ``sc_in`` and
``pt_in`` are those at the second ``clk`` edge after the first edge that
samples ``rst_n`` high. The first core-side access after the core reset ends
with ERROR while the fabric still reads ``CORE_RESET`` as 1 and completes
normally after that. A ``TRIGGER`` is accepted once ``CORE_RESET`` reads 0.
The link is up within 10 ``hclk`` periods after ``CORE_RESET`` reads 0.

An access whose address phase lies in the first ``hclk`` cycle after
``hresetn`` rises completes normally on a fabric register, with the register's
reset value as the starting point. A core-side access then waits until the link
between the domains is up, within 8 ``hclk`` periods, and completes normally. A
``TRIGGER`` in that first cycle waits for the link in the same way and is then
accepted, unless a run from before the reset is still finishing. A core-side
write that was pending when ``hresetn`` fell is either done whole or not at
all, and the master receives no response for it. A ``CTRL`` command pending
when ``hresetn`` fell is likewise either done whole or not at all. A
``TRIGGER`` that is done starts a run with its own settings, as in Starting a
run.

Scan
====

The block is full scan, with 16 chains on ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 14 hold the ``clk`` flops and shift on ``clk``, and chain 15 holds
the ``hclk`` flops and shifts on ``hclk``. The 15 ``clk`` chains hold equal
numbers of flops to within one. In the shift mode the tester drives ``clk`` and
``hclk`` at 100 MHz and holds ``scan_en`` at 1. ``scan_en`` enables every clock
gate and forces every SRAM's chip enable low, so no SRAM is written or read
while scanning. In the functional mode ``scan_en`` is 0, ``scan_in`` is
ignored and ``scan_out`` is undefined.

Each scan flop passes its inverted output (QN) to the next flop's scan input,
and a chain can also hold inverters, so a chain may invert the data that passes
through it. No file of the hand-off views lists the chains. You can trace each
chain in the routed netlist from ``scan_out[i]`` back through the SI pins to
``scan_in[i]``, which also gives its length and polarity.

=============================
ABOMEY-IQP integration notes
=============================

The transceiver DSP carries four instances of ``abomey_iqp``, two per
polarization. Each instance owns one half band of its polarization, which is
four mirror pairs of the polarization's sixteen digital subcarriers. Every
instance is the same hardened block, with the same ``TAPS`` value and the same
views. This note gives what you need to place, clock, reset, connect and
test the block in the chip. The ports, registers and their timing at the ports
are given in the ABOMEY-IQP interface.

Neighbours
==========

Each instance sits between the same five neighbours.

.. list-table::
   :header-rows: 1
   :widths: 20 12 18 50

   * - Neighbour
     - Edge
     - Ports
     - What the block needs from it
   * - Mapper and pulse shaper
     - West
     - ``sc_in_*``
     - The instance's eight streams, stream k at (k - 3.5) subcarrier spacings
       from the half band's centre, with data valid within 400 ps
   * - Synthesis filter bank
     - East
     - ``iq_out_*``
     - Capture within 450 ps of its own budget, and alignment to a latency of
       exactly 7 clocks on every stream
   * - Loopback receiver
     - South
     - ``lb_in_*``
     - The frequency plan, block alignment, delay range and continuity below,
       with data valid within 500 ps
   * - Receive front end and equalizer
     - West and East
     - ``pt_in_*``, ``pt_out_*``
     - 550 ps on each side of the pass-through
   * - Control fabric
     - North
     - ``ahb_*``, ``irq``, ``hresetn``
     - An AHB-Lite master on ``hclk`` with 1.25 ns each way, and an interrupt
       input

The ``sc_in`` and ``iq_out`` pins are ordered along their edges by mirror pair,
(0,7), (1,6), (2,5), (3,4), and not by stream index. Route the mapper and the
synthesis filter bank to that order.

The synthesis filter bank and the other polarization's instances align to the
7-clock latency, which is constant for every stream, through every swap and in
every instance. All four instances must take ``clk`` from the same clock tree so
that their outputs stay aligned.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Clock
     - Frequency
     - Relation
   * - ``clk``
     - 1.0 GHz
     - Core clock, shared by all four instances and their datapath neighbours
   * - ``hclk``
     - 400 MHz
     - Fabric clock, asynchronous to ``clk``

The block treats ``clk`` and ``hclk`` as asynchronous and makes every crossing
inside, so you need no phase relation between them and no crossing
constraint outside. Both clocks must run whenever either reset is asserted or
released. In the shift mode the tester drives both clock ports at 100 MHz.

Resets
======

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. They can be
asserted alone or together, in any order, and each must last at least three
``hclk`` periods with both clocks running. ``rst_n`` can be asserted and
released at any time, since the block synchronizes it. ``hresetn`` must be
asserted and released just after an ``hclk`` edge, as for every AHB-Lite slave,
because the fabric uses it directly.

At power-up, hold both resets for at least three ``hclk`` periods with both
clocks running and release them in either order. Software should then wait
until ``STATUS.CORE_RESET`` reads 0 before its first ``TRIGGER`` or core-side
access, because either one gets ERROR while the core is still seen in reset.

A core reset of one instance stops its pass-through too. ``pt_out_valid`` is
low while that instance's core is in reset and for a few clocks after, so the
receive equalizer loses those words. Reset an instance's core alone only when
the receive path can accept that gap.

Port budgets
============

A budget is the share of the clock period that the neighbour uses, counted from
the mean clock arrival at this block's port registers. The block's Liberty
models include its clock insertion delay, so time the neighbours against those
models rather than against the clock port.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Ports
     - Budget
     - Used outside the block
   * - ``sc_in_*``
     - 400 ps in
     - The mapper's path to the port
   * - ``iq_out_*``
     - 450 ps out
     - The filter bank's path from the port
   * - ``lb_in_*``
     - 500 ps in
     - The loopback receiver's path to the port
   * - ``pt_in_*``
     - 550 ps in
     - The front end's path to the port
   * - ``pt_out_*``
     - 550 ps out
     - The equalizer's path from the port
   * - ``ahb_*``, ``hresetn``, ``irq``
     - 1.25 ns in and out
     - The fabric's paths, half the ``hclk`` period each way
   * - ``scan_*``
     - 4.0 ns in and out
     - The tester's paths, in the shift mode only

Every input is timed as driven by a ``BUFx2_ASAP7_75t_R`` and every output as
driving 4 fF. The earliest input and output delays are zero, so the block meets
hold at its ports on its own. A stronger load or a weaker driver needs a
buffer outside the block.

Loopback input
==============

The adaptation works only when the loopback receiver meets these requirements.

* It delivers the instance's half band shifted up by 3.5 subcarrier spacings,
  so that stream k falls on bin k of an 8-point DFT of one ``lb_in`` word and
  its image on bin 7 - k.
* It aligns composite sample 0 of every ``lb_in`` word to the first composite
  sample of a transmit block, so that only a whole number of clocks of delay
  remains. The misalignment left must stay within 0.02 of a composite sample.
* The delay D from the filter bank taking a block to this block taking its
  loopback word lies between 0 and 56 clocks. Software sets ``OFFSET`` to
  7 + D.
* ``lb_in_valid`` stays high through every capture window, 768 clocks long.
  A gap discards the iteration and ends the run with ``CAPTURE_ERROR``.

Pass-through
============

The receive bus (``pt_in_data``, 512 bits, and ``pt_in_valid``) crosses the
block from west to east through exactly two flops on ``clk``, one column at each
edge. A word taken at one edge appears on ``pt_out`` to be taken two clocks
later, unchanged. The pass-through is inside this block's netlist and timing,
so the chip needs no route across the block for it. Its data flops carry no
reset, and its valid flops reset with the core.

Power and routing
=================

``VDD`` and ``VSS`` are the block's M9 straps, and the chip grid connects to
them there. Signals inside use M1 to M7, and M8 and M9 carry the block's own
grid, so route chip signals around the block. The block's static IR drop is
held within 3% of the supply at its own M9 pins, with 4 mW for each SRAM. The
chip's drop down to those pins adds to it, so the chip grid must keep its own
share of the supply's budget.

Scan
====

The block is full scan with 16 chains, ``scan_in[i]`` to ``scan_out[i]``, each
holding flops of one clock domain. In the shift mode hold ``scan_en`` at 1 and
drive ``clk`` and ``hclk`` at 100 MHz. ``scan_en`` enables every clock gate and
keeps every SRAM disabled, so the SRAMs are not covered by the chains. In the
functional mode tie or drive ``scan_en`` to 0. The chain order and the domain of
each chain come with the hand-off views.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Use
   * - GDS
     - Chip assembly and sign-off
   * - LEF
     - Placement and routing of the chip
   * - Liberty, SS and FF
     - Chip timing in both modes
   * - Routed netlist (Verilog)
     - Chip netlist, equivalence and gate-level simulation
   * - SPEF
     - Parasitics of the routed block
   * - SDC, ``func`` and ``shift``
     - The block's constraints for each mode

The hand-off also contains a capture-and-converge run on the routed netlist,
which shows the taps settling within 40,000 core clocks against the reference
model.

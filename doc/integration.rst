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

The outline, pin, supply and timing figures below were read from the final
database of run 017 and from the views written from it, except the clock,
port timing, power and IR drop figures, which are those of run 028 (release
1.2, commit ``9541c4b``), read from its ``make views-readback`` and its
sign-off. The outline, pins and grid are the same in both. Both databases were
built from a clean checkout, ECO included.
How each figure was obtained is given with it.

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

Outline and pins
================

The block is a rectangle of 152.712 um by 244.350 um (LEF ``CLASS BLOCK``,
origin at the lower left corner). The core inside it is 148.392 um by
240.030 um, set in by 2.16 um on every side. The outline was fixed at RTL
freeze and does not change.

The LEF obstructs M1 to M9 and the threshold-voltage layers over the whole
outline. The chip can therefore neither place cells nor route wires over the
block, and it reaches the block only at its pins. Plan the chip's channels
around the outline with room for the 642 and 674 pins of the west and east
edges.

Every signal pin is a 0.24 um deep rectangle on the die edge. The pins of the
west, east and south edges are 0.192 um apart and those of the north edge
0.768 um apart, and consecutive pins alternate between the two layers of their
edge. Positions are pin centres, measured along the edge from the lower left
corner.

.. list-table::
   :header-rows: 1
   :widths: 24 9 17 8 42

   * - Ports
     - Edge
     - Layers (pins)
     - Pins
     - Position along the edge (um)
   * - ``pt_in_*``
     - West
     - M4 257, M6 256
     - 513
     - y = 214.620 to 240.348 and 104.784 to 177.180
   * - ``sc_in_*``
     - West
     - M4 65, M6 64
     - 129
     - y = 180.304 to 212.412
   * - ``pt_out_*``
     - East
     - M4 257, M6 256
     - 513
     - y = 214.620 to 240.348 and 104.784 to 177.180
   * - ``iq_out_*``
     - East
     - M4 81, M6 80
     - 161
     - y = 179.536 to 212.412
   * - ``lb_in_*``
     - South
     - M5 66, M7 63
     - 129
     - x = 22.860 to 30.924, 72.252 to 80.316 and 121.692 to 129.756
   * - ``scan_in``, ``scan_en``
     - North
     - M5 9, M7 8
     - 17
     - x = 29.100 to 41.388
   * - ``hresetn``, AHB-Lite inputs
     - North
     - M5 26, M7 27
     - 53
     - x = 42.192 to 82.128
   * - ``hclk``, ``clk``
     - North
     - M5 1, M7 1
     - 2
     - x = 82.860 and 83.664
   * - ``rst_n``
     - North
     - M5
     - 1
     - x = 84.396
   * - AHB-Lite outputs, ``irq``
     - North
     - M5 17, M7 18
     - 35
     - x = 85.200 to 111.312
   * - ``scan_out``
     - North
     - M5 8, M7 8
     - 16
     - x = 112.044 to 123.600

The pass-through pins fill the west and east edges beside the control band at
the top, and continue below the pre-filter lanes, so the 513 pins of each side
leave the lanes' pins between them. The first 135 pins of each side
(``pt_in_valid`` and the low data bits) are the upper run. Along the lanes,
``sc_in_valid`` and ``iq_out_valid`` come first from the north, then one slot
of 16 ``sc_in`` and 20 ``iq_out`` pins per stream in the order 0, 7, 1, 6, 2,
5, 3, 4. The ``lb_in`` pins enter the south edge in three groups of 43, 43 and
43, one in the middle of each SRAM channel, in bit order with ``lb_in_valid``
last. The north edge carries, from west to east, ``scan_in``, ``scan_en``,
``hresetn``, the AHB-Lite inputs, ``hclk``, ``clk``, ``rst_n``, the AHB-Lite
outputs, ``irq`` and ``scan_out``.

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
constraint outside. The crossings need an ``hclk`` period of 1.5 to 3 ``clk``
periods (2.5 at 1.0 GHz and 400 MHz). Both clocks must run whenever either
reset is asserted or released. In the shift mode the tester drives both clock ports at 100 MHz.

Each clock is one tree from its pin on the north edge, driven by a BUFx16f at
the pin, built of BUFx4, BUFx8 and BUFx12 cells and clock gates, and routed on
M4 to M7. The table gives the insertion delay at
both corners in two forms. The Liberty views give the clock tree path from the
clock pin to the registers on the rising edge, without the 5% derates of the
block's constraints. The block's own timing measures each register's arrival
midway between its early and late values, from the clock source and through the
BUFx2 driver that the constraints place on the clock port. Budgets at the ports
are counted from the mean of these arrivals.

.. list-table::
   :header-rows: 1
   :widths: 12 10 30 48

   * - Clock
     - Corner
     - Liberty clock tree path (ps)
     - Register arrival in the block's timing (ps)
   * - ``clk``
     - SS
     - 258.3 to 332.9
     - mean 316.0, from 288.4 to 341.9 over 11,815 registers
   * - ``clk``
     - FF
     - 164.9 to 210.5
     - mean 199.1, from 181.7 to 213.8
   * - ``hclk``
     - SS
     - 97.0 to 117.3
     - mean 121.0, from 112.9 to 128.0 over 174 registers
   * - ``hclk``
     - FF
     - 58.8 to 70.9
     - mean 71.8, from 66.8 to 75.8

The six SRAMs are clocked through gates of their own, which are hung on taps
ahead of the register tree. The SRAM clock pins see ``clk`` from 276.6 to
280.7 ps at SS and from 174.1 to 178.5 ps at FF. These two ranges are
estimates, because the SRAM has a typical view only. The figures of this table
come from ``make views-readback`` on run 028.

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
the mean clock arrival at this block's registers. The block's Liberty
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

Timing at the ports
===================

The Liberty views and the block's own timing describe the ports in two
different ways, and the table gives both. A Liberty figure is what the chip
must give the block, counted from the clock edge at the block's clock pin. A
setup figure S means that data must reach the pin no later than one period
plus S after that edge (S is negative when the data may arrive after the next
edge), and a hold figure H means that it must stay until H after the edge. A
clock-to-output figure is the latest time after the clock edge at which an
output settles, here at the 4 fF load of the constraints. The in-block slack is
what is left inside the block when the neighbour uses exactly its budget. It
is the worst slack of the paths from or to the group in the block's own
constraints (``constraints/func.sdc``).

The Liberty views are written by ``write_timing_model`` in the functional mode
and from a copy of the constraints without the port drivers. They contain the
clock uncertainty of the block (30 ps setup on ``clk``, 75 ps on ``hclk``, 8 ps
hold) but not its 5% derates, which the tool sets aside while it builds the
model. Note that the derates and uncertainty of your chip timing apply to the
model's arcs on top of the block's own uncertainty. Because the model leaves
out the derates and the drivers, a Liberty figure cannot be subtracted exactly
from a budget to give the in-block slack. For example, ``sc_in_data[41]`` has a
setup figure of -90.3 ps at SS, so its data may reach the pin up to 1,090 ps
after the clock edge at ``clk``. The block's own check puts the mapper's data
400 ps after the clock of the reference register, which arrives near the mean
of 316.0 ps, and leaves at least 304.3 ps on the subcarrier inputs.

.. list-table::
   :header-rows: 1
   :widths: 20 16 18 18 14 14

   * - Ports
     - Budget, max and min (ps)
     - Liberty at SS (ps)
     - Liberty at FF (ps)
     - Setup slack at SS (ps)
     - Hold slack at FF (ps)
   * - ``sc_in_*``
     - 400 and 0 in
     - setup -90.3, hold 177.5
     - setup -84.3, hold 123.5
     - 304.3
     - 35.7
   * - ``lb_in_*``
     - 500 and 0 in
     - setup -76.4, hold 215.7
     - setup -80.0, hold 148.7
     - 186.9
     - 14.4
   * - ``pt_in_*``
     - 550 and 0 in
     - setup -86.8, hold 211.0
     - setup -81.7, hold 147.4
     - 149.9
     - 15.0
   * - AHB-Lite inputs, ``hresetn``
     - 1,250 and 0 in
     - setup 424.9, hold 45.3
     - setup 226.5, hold 36.4
     - 594.3
     - 11.8
   * - ``rst_n``
     - 1,000 max delay
     - setup -233.4
     - setup -154.5
     - 947.3
     - no check
   * - ``scan_in``
     - 1,000 max delay
     - setup 4.9
     - setup -4.8
     - 750.6
     - no check
   * - ``iq_out_*``
     - 450 and 0 out
     - 444.4 rise, 441.5 fall
     - 262.1 rise, 261.2 fall
     - 387.7
     - 28.2
   * - ``pt_out_*``
     - 550 and 0 out
     - 496.6 rise, 482.5 fall
     - 286.2 rise, 287.5 fall
     - 233.6
     - 29.9
   * - AHB-Lite outputs, ``irq``
     - 1,250 and 0 out
     - 455.2 rise, 473.2 fall
     - 247.6 rise, 259.3 fall
     - 804.2
     - 50.8
   * - ``scan_out``
     - 1,000 max delay
     - 539.0 rise, 536.6 fall
     - 324.7 rise, 328.6 fall
     - 777.1
     - no check

The AHB-Lite rows are timed on ``hclk`` and the others on ``clk``. In the
functional mode ``rst_n`` and the scan ports are only bounded to one core
period, without a hold check, so their rows carry no budget for the chip. The
scan ports get their budget of 4.0 ns in the shift mode, for which no Liberty
view is written. ``scan_en`` is held at 0 by the functional constraints, and
``ahb_htrans[0]`` and ``ahb_hwdata[31]`` have no load in the netlist, so these
three inputs have no timing in the views.

The Liberty figures are the worst over the ports of each group and over rise
and fall, read by ``make views-readback`` (see the ABOMEY-IQP own checks,
section Hand-off view readback). The slacks come from the same target, which
reads ``build/flow/final.odb`` with the extracted parasitics of the views into
one OpenROAD session per corner and the functional constraints after
``set ::clock_tree_built 1``. Both are from the final database of run 028. The
target also prints the setup slack at FF and the hold slack at SS. No port
path of the table passes through an SRAM, so none of these figures rests on
the SRAM's typical-only model.

Hold at the chip level
----------------------

The block's own timing keeps at least 11.8 ps of hold slack at FF on every
path from or to a port (the AHB-Lite inputs, the smallest; run 028). A flat check on ASAP7 reads
hold 4 to 6 ps worse inside a block than in the block timed alone. You must
therefore keep a hold margin of at least 6 ps on every path into and out of
the block when you time the chip, and you must allow for paths inside the
block to read 4 to 6 ps worse than the block's own figures when you time the
chip flat.

Inside the block, the worst hold slack at FF is 8.5 ps in the final database
of run 028 in sign-off, and no endpoint has less than 6 ps, so a
flat check that reads hold up to 6 ps worse still finds none below zero.

The functional constraints skip hold from ``scan_in`` (Scan ports in the
``func`` SDC), because nothing samples the chains in that mode. The ``shift``
mode times those paths for hold at both corners.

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
* Each band reaches ``lb_in`` at 0.16 to 0.30 of its transmit level. Below
  that the taps wander with the 8-bit quantization, and above it the
  composite clips.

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
them there. Both nets run north to south over the whole height of the core, and
the straps of the two nets alternate about 6.18 um apart. The LEF gives these
pins:

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 40 24

   * - Pin
     - Straps
     - Width (um)
     - Centres (um)
     - Extent (um)
   * - ``VSS``
     - 12 on M9
     - 1.600
     - x = 5.249 to 141.165, every 12.356
     - y = 2.151 to 242.199
   * - ``VDD``
     - 12 on M9
     - 1.600
     - x = 11.425 to 147.341, every 12.356
     - y = 2.151 to 242.230

Signals inside use M1 to M7. The block's grid uses the M1 and M2 rails, the M9
straps and, over the SRAMs only, M8 straps. Route chip signals around the
block, since the LEF obstructs every layer over it.

The block draws 54.7 mW on the workload of the bench at TT (run 028). The
sign-off power report gives 27.3 mW of it to the six SRAMs, of which 24 mW are
the 4 mW per SRAM that the specification assumes. Its own static IR drop is
10.8 mV, 1.54% of the 0.7 V supply, measured from ideal sources on its twelve
VDD and twelve VSS M9 straps. The drops of the block and of the chip grid add,
so the chip grid may drop at most the remaining 1.46% (10.2 mV) from the
supply to the block's M9 pins. These figures are estimates, because the
SRAM's power comes from its typical-only model and the activity from a simulation without cell delays.

Scan
====

The block is full scan with 16 chains, ``scan_in[i]`` to ``scan_out[i]``, each
holding flops of one clock domain. In the shift mode hold ``scan_en`` at 1 and
drive ``clk`` and ``hclk`` at 100 MHz. ``scan_en`` enables every clock gate and
keeps every SRAM disabled, so the SRAMs are not covered by the chains. In the
functional mode tie or drive ``scan_en`` to 0. Chains 0 to 14 hold the
``clk`` flops and chain 15 the ``hclk`` flops. The hand-off views carry no
separate chain file. ``make scan-flush`` traces every chain in a database and
writes its order to ``build/checks/scan_flush/chain_order.txt``.

Hand-off views
==============

``make finish`` writes the GDS, and ``make views`` writes the other views to
``build/views``.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - View
     - File
     - Use
   * - GDS
     - ``build/flow/final.gds``
     - Chip assembly and sign-off
   * - LEF abstract
     - ``abomey_iqp.lef``
     - Placement and routing of the chip
   * - Liberty, SS and FF
     - ``abomey_iqp_SS.lib``, ``abomey_iqp_FF.lib``
     - Chip timing in the functional mode
   * - Routed netlist (Verilog)
     - ``abomey_iqp.v``
     - Chip netlist, equivalence and gate-level simulation
   * - Routed netlist with physical cells
     - ``abomey_iqp_physical.v``
     - Chip-level LVS, with taps, fillers and supply pins
   * - SPEF
     - ``abomey_iqp_SS.spef``, ``abomey_iqp_FF.spef``
     - Parasitics of the routed block
   * - SDC, ``func`` and ``shift``
     - ``abomey_iqp_func.sdc``, ``abomey_iqp_shift.sdc``
     - The block's constraints for each mode

The Liberty views model the functional mode only. Time the shift mode at the
chip level with the netlist, the SPEF and the ``shift`` SDC. The netlist
leaves out the tap, filler and decap cells. The kit has one set of extraction
rules, so the two SPEF files are the same extraction. Both SDC files source
``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, so you need the sign-off
installation to read them. The Liberty views list ``VDD`` and ``VSS`` as plain
input pins without timing, since ``write_timing_model`` writes no ``pg_pin``
groups. Connect them to the chip's supply nets in the chip netlist.

``make views-readback`` reads the views back after ``make views`` and writes
the figures of this note to ``build/views/readback.txt``.

The hand-off also contains a capture-and-converge run on the routed netlist,
which shows the taps settling within 40,000 core clocks against the reference
model (run 018 in runs/, at most 21,319 clocks over four starting states).

========================
ABOMEY-IQP specification
========================

ABOMEY-IQP is the transmit IQ-imbalance and skew precompensator of one quarter
of the coherent DSP. It takes eight subcarrier streams from the pulse shaper,
adds to each a short widely linear filter of the conjugate of its mirror
subcarrier, and passes the result to the synthesis filter bank. A loopback
path captures what the optical front end sends back, splits it into bands and
adapts the filter taps by indirect learning. The block also carries the receive
DSP's 512-bit sample bus across its outline.

The design is one flat ASAP7 level, ``abomey_iqp``, which is both the top
module and the sign-off level. It runs at 1.0 GHz with six ``fakeram_256x128``
SRAMs. It was planned at about 51,000 placed cells and is about 82,000 at
``TAPS`` = 1 (see Units). Because there is no hierarchy of hardened
levels, flat timing across a hierarchy does not apply, and the whole IR-drop
limit belongs to this level.

What you see at the ports and registers, and the outcome wherever requests
meet, is given in the ABOMEY-IQP interface.

Units
=====

Every unit is one module in one file. SRAMs, clock gates and synchronizers sit
behind the wrappers listed here. The cell counts are the plan for
``TAPS`` = 2.

.. list-table::
   :header-rows: 1
   :widths: 18 30 8 30 14

   * - Unit
     - Modules
     - Clock
     - Job
     - Planned cells
   * - Pre-filter array
     - ``iqp_prefilter``, ``iqp_prefilter_lane``
     - ``clk``
     - Eight lanes, each adding ``TAPS`` products of the mirror's conjugate
     - 13,000
   * - Pass-through
     - ``iqp_passthrough``
     - ``clk``
     - 512-bit bus plus valid, two flops
     - 1,100
   * - Capture
     - ``iqp_capture``, ``iqp_sram_256x128``
     - ``clk``
     - Alignment, write and read-back of six SRAMs
     - 3,500
   * - Channelizer
     - ``iqp_channelizer``
     - ``clk``
     - 8-point DFT, one block per clock
     - 3,500
   * - Adaptation engine
     - ``iqp_adapt``, ``iqp_adapt_sums``, ``iqp_adapt_mac``,
       ``iqp_adapt_update``, ``iqp_adapt_norm``, ``iqp_adapt_cmul``,
       ``iqp_adapt_div``
     - ``clk``
     - Sums, normalized update, run control
     - 26,000
   * - Tap store
     - ``iqp_taps``
     - ``clk``
     - Shadow and active taps, swap, core-side registers
     - 1,200
   * - Control
     - ``iqp_ahb_regs``
     - ``hclk``
     - AHB-Lite slave, register file, interrupt
     - 1,200
   * - Domain crossing
     - ``iqp_cdc_handshake``, ``iqp_sync``
     - both
     - Commands, events and core-side accesses between the domains
     - 300
   * - Infrastructure
     - ``iqp_clock_gate``, ``iqp_reset_sync``
     - both
     - Clock gate and reset synchronizer wrappers
     - 400

The units add to about 50,000 synthesized cells. Clock tree, hold and repair
buffers take the placed count past 51,000.

The first synthesis at full size showed these counts to be low. The planned
size is corrected to about 82,000 placed cells at ``TAPS`` = 1, of which the
adaptation engine takes about 51,000, because its 40-bit correlators and
normalizer are larger than the estimate assumed. The earlier plan of 51,000
placed cells stays listed as a miss in the sign-off pending file
(``placed_cells``), and the design is neither padded nor cut to meet it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - Synthesized, ``TAPS`` = 1
     - Planned, ``TAPS`` = 2
   * - Pre-filter array
     - 13,049
     - 13,000
   * - Pass-through
     - 2,054
     - 1,100
   * - Capture
     - 3,571
     - 3,500
   * - Channelizer
     - 4,587
     - 3,500
   * - Adaptation engine
     - 51,409
     - 26,000
   * - Tap store
     - 1,868
     - 1,200
   * - Control, crossing and infrastructure
     - 651
     - 1,900

Taps per lane
=============

``TAPS`` is the only parameter of ``abomey_iqp``. It sets the taps per lane and
scales the pre-filter, the correlators and the tap store. Tap 0 corrects a flat
image across a subcarrier, and each further tap corrects one more order of
in-band skew slope. Throughput is eight complex samples per clock whatever its
value.

The plan was ``TAPS`` = 2. The value is fixed after the first synthesis at full
size, as the one of 1, 2 or 3 whose placed cell count comes nearest 51,000.
Synthesis gave 77,130 cells at ``TAPS`` = 1, 114,824 at 2 and about 150,000 at
3, and placement gave 81,711 cells at 1 and 144,585 at 2, so ``TAPS`` is 1.
Even that count is 60% above the plan, because the 40-bit correlators of the
adaptation engine take about 51,000 cells on their own (see the run records).
No other parameter exists, and the hardened block is never built with an
override.

Arithmetic conventions
======================

All values are two's complement integers. ``rne(v)`` rounds a rational ``v`` to
the nearest integer, ties to even. ``sat(v, lo, hi)`` clamps ``v`` to
``[lo, hi]``. ``satN`` clamps to the N-bit signed range. Complex values are
written ``a + ib`` with ``a`` the I and ``b`` the Q component. Stream k has
mirror m = 7 - k throughout.

Pre-filter
==========

A tap ``w = (wr + i wi) 2^-9`` has 8-bit signed ``wr`` and ``wi``. For every
valid sample n of stream k, lane k computes exactly

.. code-block:: text

   acc_re = 512 xr_k[n] + sum over t < TAPS of ( wr_t xr_m[n-t] + wi_t xi_m[n-t] )
   acc_im = 512 xi_k[n] + sum over t < TAPS of ( wi_t xr_m[n-t] - wr_t xi_m[n-t] )
   out_re = sat10( rne(acc_re / 128) )
   out_im = sat10( rne(acc_im / 128) )

which is ``2^9 x_k + sum of w_t conj(x_m[n-t])`` scaled to the 10-bit output,
whose LSB is a quarter of the input LSB. Lane k uses its own taps and the
samples of stream m. ``x_m[n-t]`` is the t-th previous valid sample of stream
m, because the mirror delay line advances only on valid samples.

The sum is at most 65,536 + 2 ``TAPS`` x 16,384 in magnitude, so it fits 18 bits
signed for ``TAPS`` up to 2 and 19 bits at ``TAPS`` = 3. Only the final step
saturates. With every tap zero the output is exactly four times the input
and never saturates.

The delay line carries no reset. An output that uses delay line entries older
than the first valid sample after a core reset is undefined. Every tap is zero
after a core reset, so this can only happen when you load taps with ``SWAP``
before ``TAPS`` - 1 valid samples have passed.

Pipeline
--------

The latency from ``sc_in`` to ``iq_out`` is exactly seven clocks for every
stream, which leaves no stage to spare, so each stage must close on its own.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Stage
     - Work
     - Placement
   * - P1
     - Input register, also the reference tap for the capture
     - West pins
   * - P2
     - Mirror exchange, delay line, one register copy per consumer group
     - Between the two lanes of a pair
   * - P3
     - Booth rows of all 2 ``TAPS`` products, the input term and a constant row,
       compressed by every 3:2 level but the last
     - Lane
   * - P4
     - Last 3:2 level, down to two rows
     - Lane
   * - P5
     - Carry-propagate add and a tie flag for the rounding
     - Lane
   * - P6
     - Round half to even (bit 0 cleared on a tie) and saturate
     - Lane
   * - P7
     - Output register
     - East pins

The coefficients are held Booth-recoded, reloaded when new active taps arrive,
so the multipliers see only the data operand on their critical path. Half an
output LSB is added in the free low bits of the input term's row, so the
rounding needs no increment. Registering the raw Booth rows in P3 would cost
about 2,000 more flops at ``TAPS`` = 2, which is why P3 also compresses. A swap
changes the taps used by all lanes at one sample, and all ``TAPS`` products of a
sample use one tap set. The valid bit travels with the data through the same
seven registers.

No pre-filter flop may drive more than 24 loads after routing. Each bit of a
mirror sample drives about eight Booth selectors per product and feeds two
products per tap, one for each output component, which gives about 16 loads
per tap. Each lane therefore holds two copies of its mirror window in P2, one
per output component, so a sample bit drives about eight selectors per tap,
plus the input term of the partner lane, which is taken from the same copies.
The recoded coefficients are likewise held apart per component.

Pass-through
============

``pt_in_data`` and ``pt_in_valid`` pass through exactly two flops on ``clk``.
The first column stands at the west edge and the second at the east edge, so
each stage has a full clock for its share of the crossing. The valid flops
reset with the core and the data flops carry no reset. The pass-through is in
this block's netlist and timing.

Capture
=======

An iteration captures 768 consecutive reference blocks (the P1 register, 128
bits) into SRAMs R0 to R2, and 768 loopback blocks (the ``lb_in`` register LB1,
128 bits) into L0 to L2. Loopback block n is the word that LB1 takes
``OFFSET`` clocks after P1 takes reference block n. Bank b (SRAMs Rb and Lb)
holds blocks 256b to 256b + 255 at address n mod 256.

Read-back of bank b starts when both of its halves are written, while bank
b + 1 is being written, so no SRAM is read and written in the same clock. Reads
run n = 0 to 767 in order, one per clock. Each SRAM output is registered next to
its macro, because the 218 ps access leaves too little of the clock for the wire
to the adaptation band. The bank multiplexer, the channelizer, the multipliers
and the accumulators follow.

While ``scan_en`` is 1 every SRAM's ``ce_in`` is forced low. The exact capture
windows and the handling of a valid drop are given in the ABOMEY-IQP
interface, section Capture timing.

Channelizer
===========

The channelizer splits each read-back loopback block into eight bands, one
block per clock, with an 8-point decimation-in-frequency DFT. Its input is the
eight composite samples ``s_j`` of a block (j = 0 to 7 in time order). Every
stage halves its result, and the bands are

.. code-block:: text

   X_k = (1/8) sum over j of s_j exp(-2 pi i j k / 8)

up to the rounding of each stage. Here ``h(v) = rne(v / 2)`` and
``q(v) = rne(v / 256)``. The twiddle ``cos(pi/4)`` is 91 with seven fraction
bits, and the factors 1 and ``-i`` are wiring.

.. code-block:: text

   Stage 1, for j = 0 to 3 with d = s_j - s_{j+4}
      u_j   = h(s_j + s_{j+4})
      u_4   = h(d)                                   for j = 0
      u_5   = q(91 (dr + di)) + i q(91 (di - dr))    for j = 1
      u_6   = h(di) + i h(-dr)                       for j = 2
      u_7   = q(91 (di - dr)) + i q(-91 (dr + di))   for j = 3

   Stage 2, for each half b = 0 or 4, and i = 0 or 1, with d = u_{b+i} - u_{b+i+2}
      v_{b+i} = h(u_{b+i} + u_{b+i+2})
      v_{b+2} = h(d)                                 for i = 0
      v_{b+3} = h(di) + i h(-dr)                     for i = 1

   Stage 3, for b = 0, 2, 4, 6
      y_b     = h(v_b + v_{b+1})
      y_{b+1} = h(v_b - v_{b+1})

   Output
      X_k = y_{r(k)}, where r reverses the three bits of k

Every stage and band is 9 bits signed, and nothing saturates. Eight bits are
not enough, because the block (127, 0), (127, 127), (0, 127), (-128, 127),
(-128, 0), (-128, -128), (0, -128), (127, -128) gives a band of 154 after the
twiddles, and ``s_0`` = 127 with ``s_4`` = -128 gives 127.5 in the first stage,
which rounds to 128. A wrapped band would flip the sign of the update.

Correlation sums
================

A loopback band holds ``G_k (x_k + (w + h) conj(x_m))``, where ``G_k`` is the
loop's complex gain and ``h`` the front end's image. Correlating the band with
the mirror reference alone cannot settle the taps, because the band's own term
``G_k x_k x_m`` is as large as a 13 LSB tap error in every iteration, and a loop
phase beyond 90 degrees turns the update into growth. For band k, tap t and
blocks n = 2 to 767 the engine therefore accumulates four sums, each as exact
40-bit I and Q values. With 9-bit bands and 8-bit references none of them comes
near overflow.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Sum
     - Definition
     - Purpose
   * - C_kt
     - sum of ``X_k[n] x_m[n-t]``
     - Correlation of the band with the mirror reference
   * - B_kt
     - sum of ``x_k[n] x_m[n-t]``
     - The band's own term, from the reference alone
   * - D_k
     - sum of ``X_k[n] conj(x_k[n])``
     - Loop gain and phase, ``G_k = D_k / P_k``
   * - P_k
     - sum of ``xr_k[n]^2 + xi_k[n]^2``
     - Reference power

The products carry no conjugate except in ``D_k``. The sums start at block 2 so
that ``x_m[n-t]`` lies inside the capture for every ``t`` < 3.

Tap update
==========

Shadow taps hold 15 bits signed per component with LSB 2^-16, which is seven
fraction bits below the active tap's LSB of 2^-9. Their range is -16384 to
16383. When the core accepts a trigger, every shadow tap is set to 128 times its
active tap.

After the sums of an iteration are complete, a shared serial unit forms, for
each band and tap,

.. code-block:: text

   E_kt = (C_kt - G_k B_kt) / (G_k P_m),   G_k = D_k / P_k

the remaining image of tap t in real units, and subtracts ``2^-STEP E_kt`` from
the shadow tap, so the loop gain is exactly 2^-STEP. It works on 16-bit
mantissas with exponents, and must give exactly the results of the procedure
below, written in Python integer arithmetic. The hardware may order the work
freely. Right shifts are arithmetic (floor).

.. code-block:: python

   def bits(v):                      # magnitude bits, sign excluded
       return v.bit_length() if v >= 0 else (~v).bit_length()

   def norm(values):                 # 16-bit signed mantissas, common exponent
       s = max(0, max(bits(v) for v in values) - 15)
       return [v >> s for v in values], s

   def rne_shift(v, s):              # v / 2**s, s > 0, ties to even
       q, rest, half = v >> s, v & ((1 << s) - 1), 1 << (s - 1)
       return q + (rest > half or (rest == half and q & 1 == 1))

   def round_shift(r, s):            # r >= 0
       if s >= 0:
           return min(r << s, 32768)
       return rne_shift(r, -s)

   for k in range(8):
       m = 7 - k
       if not (P[k] >= 16384 and P[m] >= 16384
               and 32 * max(abs(D[k].re), abs(D[k].im)) >= P[k]):
           LOW_SIGNAL[k] = 1         # lane k's shadow taps are kept
           continue
       LOW_SIGNAL[k] = 0
       [p], ep = norm([P[k]])
       [pm], epm = norm([P[m]])
       [dr, di], ed = norm([D[k].re, D[k].im])
       [v], ev = norm([dr * dr + di * di])
       ev += 2 * ed
       [w], ew = norm([v * pm])
       ew += ev + epm
       for t in range(TAPS):
           [cr, ci], ec = norm([C[k][t].re, C[k][t].im])
           [br, bi], eb = norm([B[k][t].re, B[k][t].im])
           ar, ai, ea = cr * p, ci * p, ec + ep
           gr, gi, eg = dr * br - di * bi, dr * bi + di * br, ed + eb
           e = max(ea, eg)
           nr = (ar >> (e - ea)) - (gr >> (e - eg))
           ni = (ai >> (e - ea)) - (gi >> (e - eg))
           [nr, ni], en = norm([nr, ni])
           en += e
           ur, ui = nr * dr + ni * di, ni * dr - nr * di
           [ur, ui], eu = norm([ur, ui])
           eu += en + ed
           sh = 16 - STEP + eu - ew
           for c, x in (("re", ur), ("im", ui)):
               q = round_shift((abs(x) << 16) // w, sh - 16)
               if x < 0:
                   q = -q
               shadow[k][t][c] = sat(shadow[k][t][c] - q, -16384, 16383)

The numerator is ``C_kt P_k - D_k B_kt`` and the denominator
``|D_k|^2 P_m``, so ``q`` is ``rne(2^(16-STEP) E_kt)`` in shadow LSBs. The
conditions on ``P_k``, ``P_m`` and ``D_k`` guarantee ``w`` >= 16384, so the
division is always defined.

The three thresholds keep a band from being driven by noise. A band is
skipped, and its ``LOW_SIGNAL`` bit set, when either stream of the pair has less
than 16384 of power over the 766 summed blocks (about 4.6 LSB rms), or when the
loop gain of the band is below 1/32 in both components. Without them a dark
loopback or an unused subcarrier gives a near-zero denominator and drives the
taps to saturation.

The seven fraction bits let the smallest step still move a tap. With integer
shadow taps the correction ``rne(2^(9-STEP) E)`` is zero once the error is below
2^(STEP-1) tap LSBs, so at ``STEP`` = 7 a tap that is 64 LSB from its target
never moves. With seven fraction bits the correction is ``rne(2^(7-STEP) e)``
shadow LSBs for an error of ``e`` tap LSBs, which is nonzero down to half a tap
LSB at every ``STEP``.

After all bands are updated, the swap loads every active tap at once, between
two samples:

.. code-block:: text

   active = sat( rne(shadow / 128), -128, 127 )    per component, every lane and tap

``SWAP`` outside a run applies the same rounding.

Iteration schedule
==================

Clocks are counted from reference block 0 (clock 0) at ``OFFSET`` = 63, the
longest case. Reference capture ends at clock 767 and loopback capture at
767 + ``OFFSET``. Bank b is complete at 256b + 255 + ``OFFSET``, and its reads
follow without a gap, so the last read is issued at 1,023 + ``OFFSET``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Clock at ``OFFSET`` = 63
   * - Reference capture, blocks 0 to 767
     - 0 to 767
   * - Loopback capture
     - 63 to 830
   * - Read-back, bank 0
     - 319 to 574
   * - Read-back, bank 1
     - 575 to 830
   * - Read-back, bank 2
     - 831 to 1,086
   * - Last accumulate
     - about 1,100
   * - Normalized update, 8 bands of ``TAPS`` taps
     - about 1,100 to 1,335 at ``TAPS`` = 1
   * - Swap
     - about 1,335 at ``TAPS`` = 1, at most 1,650

The budget from reference block 0 to the swap is 1,650 clocks. The requirement
is at most 1,700 clocks from the trigger to the swap, and the other 50 clocks
cover the trigger's crossing into the core and the wait for the first valid
sample. The next iteration starts in the clock after the swap, so with valid
data held high an iteration also lasts at most 1,650 clocks from swap to swap.

The last block reaches the sums about 12 clocks after its read is issued (four
read stages, four channelizer stages and the accumulator). The update then has
about 540 clocks of the budget and uses fewer than 300 at every ``TAPS``. It
starts one band every 24 + 2 ``TAPS`` clocks, and each tap has a divider of its
own, which forms the 18-bit I and Q quotients of one band together at one bit
per clock. A band's divisions therefore take 18 clocks of its 26 to 30, and the
last band's divisions and shadow write end about 50 clocks after it starts.
This gives about 7 x (24 + 2 ``TAPS``) + 2 ``TAPS`` + 49 clocks from the end of
the sums to the swap, 233 at ``TAPS`` = 1 and 265 at ``TAPS`` = 3.

Control and run
===============

``iqp_ahb_regs`` holds the register file on ``hclk``. The run settings
(``OFFSET``, ``STEP``, ``ITERATIONS``) are held stable while a run is pending or
active, and the core samples them when the synchronized trigger arrives. The
core-side registers (``CORE_STATUS`` and the tap window) are decoded in
``iqp_taps`` and reached through the handshake. The register map, the
responses and the run rules are in the ABOMEY-IQP interface, sections
Registers, Responses and Runs.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 36 18 34

   * - Clock
     - Functional period
     - Shift period
     - Uncertainty (hold, setup in ``func``, setup in ``shift``)
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - 8 ps, 30 ps, 75 ps
   * - ``hclk``
     - 2.5 ns, asynchronous to ``clk``
     - 10 ns
     - 8 ps, 75 ps, 75 ps

There are two modes, each with its own SDC. In ``func`` both clocks run at their
functional periods and ``scan_en`` is held at 0. In ``shift`` the tester drives
both clock ports at 100 MHz, the SDC names the clocks ``clk`` and ``hclk`` again,
and ``scan_en`` is 1. The functional port budgets apply in both modes, and the
scan ports have 4.0 ns in and out in ``shift``, on ``clk`` for chains 0 to 14
and on ``hclk`` for chain 15. In ``func`` they carry only a 1.0 ns bound.

The block is full scan. After synthesis every flop is replaced by an ``SDFH``
scan flop by the project's own script, because OpenROAD's ``scan_replace`` fails
on ASAP7. There are 16 chains. Chains 0 to 14 share the ``clk`` flops equally,
as 15 columns of the placed block, and chain 15 holds every ``hclk`` flop. The
chains are stitched by location after global placement, with no chain ending
on a synchronizer first stage, and reordered after the clock tree (see Clock
tree). Each flop feeds its QN to the next SI. ``scan_en`` drives the SE pin of
every scan flop and of every clock gate and forces every SRAM's ``ce_in`` low.

Yosys ``clockgate`` gates every register group of at least four flops that
shares an enable with an ``iqp_clock_gate`` wrapper, with ``test_enable`` tied
low until the scan step moves it onto ``scan_en``. Each wrapper is named after
the largest register it gates and mapped to an ``ICGx1_ASAP7_75t_L`` called
``gate``, so a gate reads as ``u_taps.cs_rdata_clock_gate.gate`` in the netlist.
Each SRAM is clocked through an ``iqp_clock_gate`` of its own in
``iqp_sram_256x128`` (``u_macro_clock_gate``), enabled by the same signal as its
``ce_in``. The macro does nothing while ``ce_in`` is low, and its clock pin
takes 1.345 pJ an edge in its Liberty view, against 0.013 pJ for a data pin. In
the workload each SRAM is accessed in about 16% of its cycles, so an ungated
SRAM clock would cost about 2.7 mW per SRAM, or 16.1 mW for all six, of which
the gates save about 84%.

Datapath registers carry no reset. A control register that has both an enable
and a reset takes the reset inside the enable, as ``if (en || rst) q <= rst ? '0
: d;``, so that the gate can still be inferred and the reset still reaches the
flop. Every flop uses a synchronous reset or none, so every flop can be scanned.

Clock tree
----------

Each clock is one tree from its north pin, built by the tree builder with
BUFx4, BUFx8 and BUFx12 and routed on M4 to M7. Placement estimates take the
clock wires as M5, the middle of those layers. A BUFx16f stands at each clock
pin and drives the trunk, so that the port's modelled BUFx2 driver sees one
short wire.

A clock gate drives its registers directly, without a subtree of its own, so
the gate subtrees of the earlier tree and the delay buffers that balanced them
against the ungated registers are gone. Before the tree is built, each gate
whose registers spread wider than one leaf cluster is copied. Every copy takes
a group of at most 24 registers within 24 um (half perimeter), stands at the
centre of its group, and drives it as an ICGx3 (up to 12 registers) or an
ICGx5. The copies share the enable and ``scan_en``. The builder counts each
gate's own delay into its sink and builds the gates a tree of their own that
meets the register tree, where the ungated registers hang on leaf BUFx8
buffers. Only the two clock nets are built (``-clk_nets``), so no gate gets a
subtree. Treated as plain sinks instead, the gates ended up under leaf
buffers, and their registers one gate delay after the ungated ones.

The insertion follows from the floorplan. The clock pin sits at the middle of
the north edge and the farthest registers stand 240 um away at the south edge,
so the tree needs a trunk of about 110 um to its root at the centre of the
register area and five buffer levels below it. The table gives the clock path
of a gated register 8 ps after the mean, at SS on placement estimates after
the tree, from the tree stage's own path report (run 019 trial build, delays
taken back from the late derate).

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Stage
     - Delay at SS
   * - Clock port with its modelled BUFx2 driver into the pin buffer
     - 10.0 ps
   * - BUFx16f at the pin
     - 26.7 ps
   * - Trunk of 110 um and the root BUFx12
     - 71.0 ps
   * - Four levels of the gate tree (BUFx12)
     - 137.4 ps
   * - Leaf BUFx8 of the gate tree
     - 43.1 ps
   * - Clock gate (``ICGx5``, 18 registers) and its wire
     - 41.1 ps
   * - Insertion of ``u_channelizer.a_side[49]_reg``
     - 329.3 ps

The mean over all registers was 321.9 ps and the spread 59.2 ps. The latest
register (``u_capture.lb_ce[0]_reg``, 360 ps) hung on a register-tree leaf
behind an upper net that also clocked a register 68 um away, which the tree
stage now moves onto a near leaf. Sign-off's extraction read the run 017 tree
about 8% faster than its estimate (383 against 416 ps), so the tree is
expected at about 300 ps in sign-off, under the 320 ps goal.

Five points of the tree are set by script after it is built:

* A leaf buffer that drives clock pins only and stands more than 25 um from
  the centre of its sinks is moved there, with its dummy loads, so that a long
  leaf wire drives one buffer input instead of many clock pins.
* The SRAM clock gates are taken off the tree before it is built, sized to
  ICGx8DC and placed beside the SRAM clock pin. Each is hung back on a tap
  through a BUFx8 of its own, aimed so that the SRAM clock pin, behind the
  buffer and the gate, arrives 50 ps ahead of the mean arrival
  (``SRAM_CLOCK_LEAD``), so that the write data keeps hold margin. The gate's
  delay is taken as 35 ps at SS (``SRAM_GATE_DELAY``). Into the pin's 25 fF the
  ICGx8DC gives about 35 ps of delay and 40 ps of slew at SS in its Liberty
  view, where an ICGx3 gives 65 ps and 100 ps.
* The 129 loopback port registers stand in the SRAM channels, at the far end
  of the tree. They are taken off the tree before it is built and hung back
  in groups of at most 16, each with its own BUFx8. A group never spans two
  20 um columns or more than 20 um of height. Each group's arrival is
  measured, and its tap is chosen again five times, so that the group ends
  within about 15 ps of the mean.
* A clock gate whose registers end more than 25 ps after the mean arrival at
  SS (``GATE_LATE_LIMIT``) is hung from the tap that brings them nearest the
  mean, and kept there only if that is nearer. In run 021 one gate copy in an
  SRAM channel ended 31 ps after the mean, 5 ps after any other group, and
  alone took the extracted skew from about 52 to 62 ps.
* The scan chains, stitched by location before the tree, are reordered in
  windows of 32 neighbours. Inside a window the flops under one leaf driver
  (leaf buffer or gate) follow one another, so that such a link shares its
  whole clock path, and the leaves follow one another from the latest mean
  arrival to the earliest.

Hold repair
-----------

Hold is repaired with the HB delay cells, which every other repair leaves
alone. Most hold repair sits on the input ports. Their budgets count from the
register nearest the mean arrival, and OpenSTA gives no common-path credit
between that register and the capturing one, so a port path carries the 5%
derates of the whole tree on both sides (about 21.5 ps at FF and 31 ps at SS)
and 8 ps of uncertainty, with almost no data path of its own. One or two delay
cells cover that where five or six BUFx2 buffers were needed.

Each stage repairs hold at FF and SS with a margin taken from the measured gap
between its parasitic estimate and extraction. On the routed database of run
017, over the data inputs within 30 ps of the margin, extraction read hold
worse than the estimate by more than 9.8 ps at 1% of them for the placement
estimate, and by more than 9.1 ps for the global-route estimate. The tree
stage, the global-route stage and the route stage therefore repair with a
10 ps margin, and the ECO repairs the few endpoints beyond it on extracted
wires. The gap on a short scan link is in the clock network, not in its data
wire: clock pins arrive 18.5 ps earlier in extraction on average, with 4.5 ps
of spread across the leaf nets, and no per-layer resistance or capacitance of
the estimate narrows that spread. The scan links are therefore not padded
ahead of routing.

Setup is repaired to 0 ps up to the route stage, on estimates that read setup
15 to 18 ps worse than extraction (runs 020 and 021). The ECO repairs setup on
extracted wires to a 30 ps margin, so that the +20 ps goal at SS keeps the
change of the full detailed route that follows the repair. That route moved
the worst slack by +0.8 ps in run 020, by -5.8 ps in run 021, where a 25 ps
margin ended at +19.3 ps, and by -13.8 ps in run 022, where the 30 ps margin
ended at +17.6 ps. A margin cannot bound a change of that size, so the last
stage of the ECO (``flow/eco_vt.tcl``) extracts the new route and swaps the
threshold voltage of cells on the paths under the 30 ps margin. An ASAP7 cell
of another threshold voltage has the same footprint and pins, so the swap moves
no cell and no wire, and the extraction it was judged on stays the one that
sign-off reads. The stage stops with an error if anything but a master changed
or if hold fell below 0 ps. On run 022's routed database it swapped four cells
from LVT to SLVT and took setup at SS from +17.6 to +31.4 ps, with hold at FF
unchanged at +6.4 ps.

The swaps are chosen in one session and applied in another
(``flow/eco_vt_apply.tcl``). The choosing session's database is never written:
the extraction drops the router's patches from the wires, and the resizer takes
the wires off the nets of each cell it swaps. Run 023, which wrote that
database, failed sign-off with 15 open nets, all on the four swapped cells, and
17,970 M2 minimum-area markers. The apply session reads the routed database as
the ECO wrote it, changes only the masters, checks that every routed net keeps
its wire and writes the database before it extracts it again. For the same
reason the ECO passes ``route.odb`` on unchanged when its extraction already
meets both margins. In the repair, the placed cells are locked so that only
new cells and cells that the repair resized are legalized, and the placement
is checked before the route.

Resets and domain crossing
==========================

``rst_n`` resets the core domain. It is asynchronous and enters
``iqp_reset_sync``, two flops with the raw reset on D, whose output ``rst`` is
the core's active-high synchronous reset. ``hresetn`` resets the fabric domain.
It is released on an ``hclk`` edge, as AHB-Lite requires, so it is used
directly as the fabric's synchronous reset and is timed with the AHB budget.
The slave then leaves reset on the same edge as its master. Each reset also
reaches the other domain through a two-flop synchronizer. A reset lasts at
least three ``hclk`` periods with both clocks running, so that the synchronizer
in each domain is certain to see the other domain's reset.

A core reset alone clears the pipeline valids, the taps, the run and the sums,
and raises no event. A fabric reset alone clears the register file, the pending
interrupts and the handshake state, while the pre-filter and pass-through run
on with their current taps and an active iteration finishes with its swap.
What each reset does at the ports is given in the ABOMEY-IQP interface, section
Resets.

``iqp_cdc_handshake`` owns every crossing, and ``iqp_sync`` is its two-flop
synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Direction
     - Signal
     - Scheme
   * - fabric to core
     - trigger, stop, swap
     - Toggles, synchronized and edge-detected in the core
   * - fabric to core
     - ``OFFSET``, ``STEP``, ``ITERATIONS`` of the run
     - Held data, copied at the edge that sends the trigger and qualified by
       the synchronized trigger
   * - fabric to core
     - core-side access request
     - Toggle with a holding register (address, write, data)
   * - fabric to core
     - fabric in reset
     - Level
   * - core to fabric
     - access acknowledge
     - Toggle with a holding register (read data, error)
   * - core to fabric
     - ``ITER_DONE``, ``RUN_DONE``, ``CAPTURE_ERROR``
     - Toggles
   * - core to fabric
     - core busy, core in reset, link up
     - Levels

The holding registers carry no reset and change only while no request is
outstanding, which an assertion in the RTL checks from request to
acknowledge. A fabric reset between the core's synchronized request and its use
of the holding registers therefore cannot tear a tap write. The run settings
cross in the same way. ``iqp_ahb_regs`` copies ``OFFSET``, ``STEP`` and the
triggering write's ``ITERATIONS`` into registers without reset at the ``hclk``
edge that sends the trigger toggle, and the next copy waits for the next
accepted ``TRIGGER``, which ``BUSY`` holds off until the run has ended. A
fabric reset just after the trigger leaves clears the registers that software
reads, but not the copy that the core samples two to three ``clk`` cycles
later. An assertion checks that the copy is stable when the core samples it.

Both ends of the handshake are cleared by one clear level of the fabric, which
is raised by ``hresetn`` or by the synchronized core reset and held for at least
three ``hclk`` periods. The fabric clears its toggles with it, and the core
clears its own toggles when the level arrives through its synchronizer, not on
``rst``. A core reset can be shorter than the round trip through the fabric, so
the core stays down after ``rst`` until it has seen the clear level rise and
fall again. This keeps the fabric from taking a cleared acknowledge toggle for
an answer. The fabric starts a core-side access only while the synchronized
link-up level is 1. It otherwise waits, or answers ERROR when the core is in
reset, and a pending access ends with ERROR when the fabric sees the core reset.
The link counts as up after a fabric reset only once the fabric has seen it drop
and rise again. The fabric's event edge detectors reload their last-seen value
without flagging an event while the link is down, and the core sends no event
while it is down, so no reset ever raises an interrupt. The core's busy level is
held for three ``clk`` cycles past the end of a run, longer than one ``hclk``
period, so that the fabric never sees the core idle before the run's last event.

Floorplan
=========

Outline
-------

The die is a rectangle 1.6 times as tall as it is wide, and the core inside a
2.16 um margin is sized so that cells and macros fill 54% of it at the
floorplan. The margin is a whole number of rows and of M4 and M5 tracks, so the
SRAMs, whose pins ``place_macro`` puts on track, stay flush with the core edge.
It is fixed at RTL freeze from the measured area and never grows.

The plan assumed 7,600 um2 of cells, which gave about 136 by 218 um. The table
derives the outline from the synthesized area at ``TAPS`` = 1.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Value
   * - Standard cells, 77,130 synthesized
     - 10,789 um2
   * - SRAMs, 6 x 16.72 um x 84.0 um
     - 8,427 um2
   * - Core area at 54% utilization, 19,216 / 0.54
     - 35,585 um2
   * - Die width W from (W - 2 x 2.16)(1.6 W - 2 x 2.16) = 35,585
     - 152.6 um
   * - Core width, W - 4.32 rounded up to the 0.054 um site grid
     - 148.3 um
   * - Die, core width plus the margins, height 1.6 x width on the 0.27 um
       row grid
     - 152.7 x 244.4 um
   * - Core height, die height less the margins
     - 240.0 um

Bands
-----

The core is divided into four bands, from north to south. No placement
region holds them. They follow from the side pins, which the floorplan script
places at 0.192 um steps, and from the SRAM height, and the adaptation band
takes the rest of the core height.

.. list-table::
   :header-rows: 1
   :widths: 16 10 44 30

   * - Band
     - Height
     - Contents
     - Basis
   * - Control
     - 30 um
     - AHB slave, register file, handshakes, reset synchronizers, the
       pass-through flops of ``pt_in_valid`` and data bits 0 to 133
     - 135 pass-through pins (25.9 um) from 4.0 um below the die's north edge,
       and a 2.0 um gap
   * - Pre-filter
     - 35 um
     - Eight lanes running west to east
     - Valid pins and eight lane slots of 21 pin steps (4.03 um), 33.3 um,
       and a 2.0 um gap
   * - Adaptation
     - 90 um
     - Channelizer, correlators, accumulators, update unit, tap store, the
       flops of pass-through data bits 134 to 511
     - The rest, with the other 378 pass-through pins (72.6 um) on its upper
       side edges
   * - SRAM
     - 85 um
     - Six SRAMs, three channels, 1.08 um halo around the macros
     - 84 um macro height and the halo

The pass-through needs 513 east-west nets. Split as 293 on M4 (48 nm pitch) and
220 on M6 (64 nm pitch), each on every second track, they would need 293 x 0.096
= 28.1 um and 220 x 0.128 = 28.2 um of one band. The pins themselves cannot be
that dense. At 0.064 um the pass-through pins left 5,511 global-route overflows
at the west corner, where the port buffers and the hold buffers of the first
flop column crowd the pins, and at 0.192 um they route cleanly but need 98.5 um
of each side edge. The first 135 pins of each side (the valid and data bits 0 to
133) therefore fill the edge beside the control band, and the other 378 continue
below the pre-filter lanes, beside the adaptation band. No pass-through net
crosses the pre-filter band, and the mirror exchange runs north-south inside
that band only.

The ``sc_in`` and ``iq_out`` pins are ordered by pair, (0,7), (1,6), (2,5),
(3,4), so the two lanes of a pair are neighbours and the exchange between them
is short. Taps go north from the tap store to the pre-filter, and the SRAM
reads go north from the channels to the adaptation band.

SRAM band
---------

The six SRAMs stand upright along the south edge in three mirrored pairs, one
pair per bank (Rb with Lb). In each pair the west SRAM is mirrored about its
vertical axis (MY), so that the pin edges of both face a shared channel. The
pairs stand back to back, from the west core edge, in the order R0, channel,
L0, R1, channel, L1, R2, channel, L2. The six macros take 6 x 16.72 = 100.3 um
of the 148.3 um core width, and the rest is split equally between the three
channels on the site grid, 16.0 um from macro to macro. The 1.08 um halos take
2.2 um of that, which leaves 13.8 um for cells. A channel holds its two SRAMs'
write and read registers and their hold buffers, about 520 um2 of cells over
3 x 13.8 x 84 = 3,500 um2 in all. The ``lb_in`` pins enter the south edge
through the channels, 43 to a channel in bit order (``lb_in_valid`` last),
centred in each channel at 0.192 um steps.

The SRAMs' 50 ps hold requirement is met partly by useful skew. Their clock
gates are taken off the register tree before CTS and joined to it early, so that
the SRAMs are clocked about 50 ps ahead of the flops that write them. At the fast
corner this skew shrinks to about 29 ps, so hold buffers are still needed in
the channels. In the final database of run 017 the SRAM clock pins arrive from
23 ps ahead of to 2 ps after the register mean at SS (an estimate, since the
SRAM has a typical view only), less than the 50 ps aimed at, because the tap is
chosen before the hold buffers and the routed wires are known.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 48 16 24

   * - Edge
     - Ports
     - Pins
     - Layers
   * - West
     - ``sc_in_*`` (pre-filter band), ``pt_in_*`` (control band and upper
       adaptation band)
     - 642
     - M4, M6
   * - East
     - ``iq_out_*`` (pre-filter band), ``pt_out_*`` (control band and upper
       adaptation band)
     - 674
     - M4, M6
   * - South
     - ``lb_in_*``, in the three channels
     - 129
     - M5, M7
   * - North
     - ``ahb_*``, ``irq``, ``hresetn``, ``clk``, ``hclk``, ``rst_n``, ``scan_*``
     - 124
     - M5, M7

On each edge the pins alternate between the two layers. The side pins stand at
0.192 um steps, and each stream's ``sc_in`` and ``iq_out`` pins share one lane
slot, in the pair order 0, 7, 1, 6, 2, 5, 3, 4 from north to south. The north
pins are centred at 0.768 um steps with the clocks and ``rst_n`` near the
middle, in the order ``scan_in``, ``scan_en``, ``hresetn``, the AHB-Lite inputs,
``hclk``, ``clk``, ``rst_n``, the AHB-Lite outputs, ``irq`` and ``scan_out``.

Signals route on M2 to M7 and clocks on M4 to M7, inside the M1 to M7 that the
requirement allows. M8 and M9 carry power only.

Power grid
----------

The grid uses the M1 and M2 followpins of the standard-cell rows, with M9 straps
across the core, M8 straps over the SRAMs only, and via stacks down to the rails
and to the SRAMs' M4 supply stripes. The ``VDD`` and ``VSS`` pins are the M9
straps. Every channel gets its own M9 strap of each net, and the stacks to the
SRAM stripes are no more than about 60 um apart.

The static IR drop must stay within 3% of the supply on each rail, which is
21 mV at the typical 0.7 V. Each SRAM is taken as 4 mW. The block is one level,
so the whole 3% belongs to it.

Cells
-----

SLVT cells may make up at most 32% of the cells, and LVT is unrestricted. P4 at
``TAPS`` = 3 needs LVT or faster. The RVT INVBUF library is loaded in every flow
session only to model the port drivers, with its cells marked dont_use.

Verification
============

The specification and a bit-exact Python model come before the RTL. The
self-checking testbench is written from this specification and the ABOMEY-IQP
interface, reads vectors that the model generates, and keeps every run under
40 seconds on RTL.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it applies and checks
   * - workload
     - Sustained random traffic on all eight streams and the pass-through, with
       the loopback closed and a run active. Every output is compared with the
       model, and the run gives the activity for power.
   * - converge
     - All eight streams random and fresh in every iteration, the verification
       loopback with ``DELAY`` = 56 (``OFFSET`` = 63), a sub-clock delay with
       r odd and a loop phase beyond 90 degrees. Every tap component stays
       within one LSB of the model's settled value over the last 10
       iterations.
   * - prefilter
     - Random taps loaded with ``SWAP``, saturation at both ends, valid gaps,
       and swaps under traffic with no mixed tap set.
   * - adapt
     - Bit-exact channelizer and update against the model for single
       iterations. It includes the full-scale blocks for bins 1, 3, 5 and 7,
       the alternating block for bin 4, ``STEP`` = 7 with a tap 64 LSB from its
       target, an update beyond the shadow range at ``STEP`` = 0 (one part
       capped, one shifted left), and a shadow write without ``SWAP`` before a
       trigger.
   * - tone
     - A tone on stream 1 and random data on stream 6, with a front-end image
       on band 6 only. Lane 6's taps settle at the model's value, lane 1's stay
       within one LSB of zero, and the silent bands are flagged
       ``LOW_SIGNAL``. The single iteration with the tone and stream 6 also
       carries hand-built sums on bands 0, 2 and 4 that reach both ends of the
       update's scaling: a capped quotient from 32768 to 65535, capped parts
       applied on the far side of zero in both directions, an uncapped left
       shift from 16384 to 32767, a zero quotient at a scale shift of 0, and a
       scale shift of -37.
   * - abort
     - ``STOP`` before and during a capture, and valid drops inside and
       outside both capture windows.
   * - offset
     - Several loop delays with the matching ``OFFSET``, including 0, 20 and 56
       clocks.
   * - core reset
     - ``rst_n`` alone in mid-traffic and mid-run, then an access in the first
       cycle after it ends. Taps read zero, the output is four times the input,
       and no event is raised.
   * - fabric reset
     - ``hresetn`` alone in mid-traffic and mid-run. The iteration finishes
       without an event, a ``TRIGGER`` while it finishes gets ERROR, and an
       ``OFFSET`` write in the first cycle after the reset is read back.
       ``hresetn`` also falls just after the edge that sends a ``TRIGGER``,
       at both ``clk`` phases of that edge, with the loopback valid only in
       the window of the programmed ``OFFSET``. Either no run starts, or the
       run ends with ``ITERATIONS_DONE`` 1 and shadow and active taps equal to
       the model's for the programmed ``OFFSET`` and ``STEP``.
   * - AHB errors
     - Every ERROR case of the response table, ``IRQ_STATUS`` clears racing an
       event, and commands written back to back.
   * - low signal
     - A dark loopback and an unused subcarrier. ``LOW_SIGNAL`` is set and
       those lanes' taps are unchanged while the other bands adapt.
   * - handshake phases
     - Each reset alone at 16 phase offsets during a core-side write and read.
       Only issued writes appear, reads return the true value with OKAY or end
       with ERROR, and the next access completes.

Verification loopback
---------------------

The model and the testbench close the loop through the same loopback, which is
not part of the design. A case gives, for each stream k, a gain ``G_k``
(complex, Q14 integers), images ``H_kt`` for t < 3 (complex, Q16 integers) and
one ``DELAY`` in clocks from 0 to 56. ``y_k[n]`` is stream k of the n-th valid
``iq_out`` sample (10-bit complex), and ``y_m[n-t]`` are earlier valid outputs of
the mirror stream, taken as zero before the first. Then, in exact integer
complex arithmetic,

.. code-block:: text

   a_k[n]  = 2^16 y_k[n] + sum over t < 3 of H_kt conj(y_m[n-t])
   z_k[n]  = G_k a_k[n]
   c_j[n]  = sum over k of z_k[n] T[(j k) mod 8]          for j = 0 to 7
   lb_j[n] = sat8( rne(c_j[n] / 2^46) )                  per component

   T = (16384, 0), (11585, 11585), (0, 16384), (-11585, 11585),
       (-16384, 0), (-11585, -11585), (0, -16384), (11585, -11585)

``lb_j[n]`` is composite sample j of the ``lb_in`` word for output n. It is
presented ``DELAY`` clocks after ``iq_out`` presents output n, and
``lb_in_valid`` follows ``iq_out_valid`` with the same delay. The matching
``OFFSET`` is therefore 7 + ``DELAY``. A loop delay of r/8 of a clock is modelled
by the factor ``exp(-2 pi i (k - 3.5) r / 8)`` inside ``G_k``, since the
loopback receiver aligns its blocks and only a whole-clock delay reaches
``OFFSET``. The settled tap of lane k is about ``-H_kt / 128`` tap LSBs. The
testbench checks the taps against the model's own closed-loop result, within
one LSB.

Figures
-------

The testbench prints these lines, which the sign-off limits name with the
prefix ``bench_``.

.. list-table::
   :header-rows: 1
   :widths: 32 12 40 16

   * - Line
     - Run
     - Meaning
     - Limit
   * - ``FIGURE samples_per_clock``
     - workload
     - Output samples per clock over the sustained window
     - at least 8
   * - ``FIGURE latency_cycles``
     - workload
     - ``sc_in`` to ``iq_out`` latency, the same for every stream
     - at most 7
   * - ``FIGURE iteration_cycles``
     - converge
     - Longest iteration in ``clk`` cycles at ``OFFSET`` = 63, from the
       ``TRIGGER`` write to the first swap and from each swap to the next
     - at most 1,700
   * - ``FIGURE converge_cycles``
     - converge
     - ``clk`` cycles from the ``TRIGGER`` write until every tap stays within
       one LSB of the model's settled value
     - at most 40,000

The testbench sees a swap at the ports as the first ``iq_out`` sample computed
with the new taps, seven clocks after it enters. That sample is the one taken
at the ``clk`` edge at which the active taps change, so with ``sc_in_valid``
held high the figure counts to the swap exactly.

The project's own scripts measure what the sign-off command does not: the
pre-filter fanout, the SLVT share, utilization, pin sides, macro orientation,
routing layers, a chain flush through all 16 chains in ``shift``, a four-state
reset simulation in Icarus in which no control output is unknown after reset.
The skew of the port registers is judged by the sign-off command's clock check
(within 30 ps of the mean arrival at every corner), so no script of the project
repeats it. The checks are described in the ABOMEY-IQP own checks document.

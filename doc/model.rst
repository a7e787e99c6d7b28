Reference model
===============

The reference model is a bit-exact Python description of the pre-filter, the channelizer, the correlation
sums, the normalized tap update and the swap, together with the verification loopback that closes the
adaptation loop around them. It uses Python 3 and NumPy only. Every integer result of the design is
computed exactly, so you can compare the RTL against it word for word. The closed loop and the studies
built on it are not part of the design. They show that the update rule settles, and they give the
testbench the settled taps that it checks.

The model is split into four modules in ``model/``:

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``iqp_model.py``
     - Pre-filter, channelizer, sums, update, swap and verification loopback (exact integers)
   * - ``closed_loop.py``
     - Stimulus, closed-loop iterations, fractional block misalignment and the settling measure
   * - ``vectors.py``
     - Writes every vector file in ``tests/cases/``
   * - ``studies.py``
     - Closed-loop studies and their pass criteria

Running the model
-----------------

You run the model from the repository root::

    python3 model/run_all.py

It checks the channelizer against a floating-point DFT, writes every vector file in ``tests/cases/``,
runs the closed-loop studies below on four processes and prints its progress as it goes. A full run
takes about two minutes. The output is deterministic because every random source has a fixed seed, so a
clean run leaves ``git status`` unchanged. The command exits with a non-zero status if any check or
study fails its criterion.

.. list-table::
   :header-rows: 1

   * - Option
     - Effect
   * - ``--check``
     - Writes the vectors to a scratch folder and fails if any committed file differs from them
   * - ``--no-studies``
     - Skips the closed-loop studies (a few seconds)
   * - ``--fault image-sign``
     - Inverts the front-end image in the studies, which must then fail

The channelizer's rounding keeps every band within 2 LSB of the exact DFT per component. Three
rounding stages and the 91/128 twiddle account for the bound, and the check applies it to 100,000 random
blocks and every full-scale block of the vector set.

Vector files
------------

Every file is plain hexadecimal text that ``$readmemh`` reads directly. The first lines are ``//``
comments that name the generator and restate the format. Data entries are numbered from the first data
line. Signed fields are two's complement in the stated width, and a complex sample packs I in the low
half and Q in the high half, as on the ports. The files are generated for TAPS = 1, 2 and 3, and the name
carries the value (``_taps2``).

Channelizer
^^^^^^^^^^^

``channelizer_blocks.hex`` holds one block per entry as 68 hex digits, ``{bands[143:0], block[127:0]}``.
The block is packed like ``lb_in_data`` and the bands like ``out_bands`` of the channelizer (band k at
``[18k+8:18k]`` for re and ``[18k+17:18k+9]`` for im). The set starts with the full-scale block that
reaches X = 154 and its versions for bins 3, 5 and 7 at all eight starting phases. The alternating blocks
for bin 4, constant blocks, impulses, edge values and random blocks follow.

Pre-filter
^^^^^^^^^^

``prefilter_random_tapsN.hex`` holds one clock per entry as 73 hex digits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [291:290]
     - Tap set in use (0 to 3)
   * - [289]
     - Check, 1 where the expected output is defined
   * - [288]
     - ``sc_in_valid``
   * - [287:160]
     - ``sc_in_data``
   * - [159:0]
     - Expected ``iq_out_data`` for this input, seen 7 clocks later

``prefilter_coef_tapsN.hex`` holds the four tap sets, one ``active_taps`` word per entry (lane k, tap t
at ``[(k*TAPS+t)*16 +: 16]``, wr in the low byte). Set 0 is random with many -128 taps, set 1 is every tap
at -128, set 2 mixes the extreme and small values, and set 3 is all zero, which is the state after reset.
Inputs are random over the full range, with some samples forced to -128 or 127, so the output saturates
often.

A new set starts after 16 clocks with ``sc_in_valid`` low, and the set field changes in the middle of
that gap. You must load the new taps when the field changes. The samples of the old set have then left
the pipeline, and the new taps are in place before the first sample that uses them. Check is 0 for the
first TAPS-1 valid samples after reset because the mirror delay line has no reset value.

Open-loop adaptation
^^^^^^^^^^^^^^^^^^^^

``adapt_openloop_CASE_tapsN.hex`` describes one iteration in 256-bit entries (64 hex digits):

.. list-table::
   :header-rows: 1

   * - Entry
     - Contents
   * - 0
     - [7:0] TAPS, [15:8] STEP, [23:16] OFFSET, [31:24] expected LOW_SIGNAL, [47:32] block count (768),
       [63:48] first block entry (49)
   * - 1 to 8
     - Starting active taps of lanes 0 to 7, tap t at ``[32t +: 32]`` in the active tap read format
   * - 9 to 16
     - Expected shadow taps after the update, in the shadow tap read format
   * - 17 to 24
     - Expected active taps after the swap
   * - 25 to 32
     - Band k sums: [39:0] D.re, [79:40] D.im, [119:80] P
   * - 33 to 40
     - Band k: C_kt at ``[80t +: 80]``, re in the low 40 bits
   * - 41 to 48
     - Band k: B_kt in the same layout
   * - 49 to 816
     - Block n: [127:0] ``sc_in_data``, [255:128] ``lb_in_data``

You load the starting taps through shadow writes (value times 128) and a SWAP, then trigger a run of one
iteration with the file's STEP and OFFSET. Hold ``sc_in_valid`` low until the run has started, present
the 768 reference blocks on consecutive clocks, and present loopback block n exactly OFFSET clocks after
reference block n. The sums start at block 2 and read nothing captured before block 0, so no earlier
samples are needed. Then compare LOW_SIGNAL, every shadow tap and every active tap.

.. list-table::
   :header-rows: 1

   * - Case
     - STEP
     - OFFSET
     - Stimulus
     - Expected LOW_SIGNAL
   * - ``dr4``
     - 0
     - 0
     - Random reference and looped-back blocks, a quarter of them replaced by full-scale channelizer blocks.
       Stream 2 reaches the front end at 1/8 of its level, and band 2 takes an image of stream 5 at 20000/65536
       of its level, with a gain of 0.5
     - 0x00
   * - ``random``
     - 2
     - 63
     - Random reference, loopback through a random front end, random starting taps
     - 0x00
   * - ``dr3``
     - 1
     - 20
     - Tone on stream 1, random stream 6, front-end image into band 6 only, and hand-built sums on
       bands 0, 2 and 4 through streams 0, 2, 3, 4, 5 and 7
     - 0xA8
   * - ``dr3alone``
     - 1
     - 20
     - Tone on stream 1 alone, random starting taps
     - 0xFF
   * - ``dark``
     - 0
     - 5
     - Random reference, loopback of plus or minus 1 LSB noise, random starting taps
     - 0xFF
   * - ``zero``
     - 3
     - 40
     - Stream 3 zero, other streams random, random starting taps
     - 0x18
   * - ``step7``
     - 7
     - 10
     - Random reference, a front end whose tap 0 (re) needs +64 in every lane, starting taps zero
     - 0x00

In ``dr3`` lane 6 takes the image of the tone. Lane 1 stays at zero in its active taps, while its shadow taps
move by a fraction of an LSB. Bands 0, 2 and 4 carry hand-built sums that take the tap update to both ends of
its scaling at ``STEP`` 1 (``range_bands`` in ``model/vectors.py``); bands 3, 5 and 7, whose loopback is
silent, are flagged. The streams of these bands are zero outside the blocks named below, their loopback bands
are otherwise zero, and every loopback value added is even, so the channelizer passes it exactly:

- Band 0: stream 0 is 32 in blocks 2 to 257 and stream 7 is 10 in blocks 258 to 513; loopback band 0 is 4 and
  2 in the same blocks. P_0 = 262,144, D_0 = 32,768, P_7 = 25,600, C_00 = 5,120 and B_00 = 0. The real part
  has a scale shift of 0 and a quotient of 52,428, which is capped at 32768 and subtracted from a starting
  shadow tap of +16,256, on the far side of zero: the tap saturates at -16,384, where a cap of 16384 or the
  quotient's low 15 bits would leave it at -128 or -3,404. The imaginary part's quotient is 0.
- Band 2: streams 2 and 5 in the same blocks and levels, loopback band 2 of 4 in blocks 2 to 257, -4 + 2j in
  blocks 258 to 369 and -4 in blocks 370 to 513. The scale shift is +1. The real part is capped and added to
  a starting shadow tap of -16,384, which saturates at +16,383; the imaginary part, shifted left to 22,936
  without the cap, is subtracted from +16,256 and ends at -6,680.
- Band 4: rows of stream 4, stream 3 and loopback band 4 in blocks 514 to 717 give P_4 = 19,999,
  D_4 = 20,000, C_40 = 20,002 and B_40 = 20,001, each exact in 15 bits, so the numerator is -2. Stream 3 at
  127 + 127j in blocks 2 to 257 makes P_3 = 8,278,055. The scale shift is -37 and the tap stays at zero; a
  shift count of five bits would wrap to 5 and move it by 1,700.

At ``TAPS`` 2 and 3 the later taps of bands 0 and 2 are updated in the same way, and those of band 4 have
scale shifts of -22 and -21. ``model/vectors.py`` stops with an error unless, at every ``TAPS``, ``dr3`` has
each of these with a shadow tap that another result would change: a quotient of 0 at a scale shift of 0 or
more, a capped left shift from 32768 to 65535, an uncapped left shift from 16384 to 32767, a capped part
subtracted and one added where a cap of 16384 would end short of saturation, and a scale shift below -31.

No legal input reaches a scale shift of 16 or more. The band conditions give ``|D_k|`` >= ``P_k``/32 and
``|D_k|`` >= 512, and with 8-bit references and 9-bit bands over 766 blocks ``|C_kt|``/``P_m`` is at most 87
and ``|B_kt|``/``P_m`` at most 88, so ``|E_kt|`` < 2^11.5 and the update before the cap is below 2^27.5
shadow LSBs. A scale shift of 16 therefore needs a quotient below 2^11.5 for the larger part, that is a
product ``u`` below 2^10.5 in magnitude. Since ``d`` is at least 512, the numerator ``n`` is then at most 3
at an exponent that the sums bound, and the update is at most 73 shadow LSBs, which puts the scale shift at
5 or below. At a scale shift of exactly 0 a quotient above 32768 saturates every shadow tap whether it is
capped or not, so the shadow taps cannot show which of the two is applied there.

In ``dr3alone``, in ``dark`` and in the
lanes flagged by ``zero`` the shadow and active taps must equal the starting taps. In ``step7`` the
shadow taps move by about 64, half a tap LSB, which only the seven fraction bits can hold. In ``dr4`` band 2's
image is about 2.4 times its direct path, so its tap 0 update at ``STEP`` 0 exceeds the shadow range: the scale
shift eu - ew - STEP is +1 (+2 at ``TAPS`` 3), the real part is capped at 32768, and the imaginary part is the
quotient shifted left without the cap. At ``TAPS`` 1 the imaginary part's shadow tap ends at 9480, inside the
shadow range, so the left shift shows in its value. Apart from ``dr3`` and ``dr4``, every case keeps the scale
shift from -15 to -4. ``model/vectors.py`` stops with an error if ``dr4`` no longer has both a capped and a left-shifted component with
a scale shift above zero. Because the run
start copies the active taps to the shadow taps, a shadow write without ``SWAP`` before the trigger must
not change any expected value.

Closed-loop convergence
^^^^^^^^^^^^^^^^^^^^^^^

``converge_CASE_tapsN.hex`` gives the testbench a loop to close around the design and the taps that the
model settled at. Its entries are 32-bit words:

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0 to 4
     - TAPS, STEP, DELAY, OFFSET (DELAY + 7), ITERATIONS to run
   * - 5, 6
     - Iterations and clocks the model needed to settle (1,650 clocks per iteration)
   * - 8 to 15
     - G_k in Q14, [15:0] re and [31:16] im
   * - 16 to 39
     - H_kt in Q16 at word 16 + 3k + t, same layout
   * - 40 to 47
     - Stimulus of stream k: [7:0] kind (0 zero, 1 random, 2 tone), [15:8] amplitude (unsigned),
       [31:16] tone frequency in cycles per 65,536 samples (signed)
   * - 48 onward
     - Settled active tap of lane k, tap t at word 48 + TAPS k + t, in the active tap read format

The settled taps are the mean shadow taps of iterations 34 to 200 of the model's own loop, rounded to
the nearest tap value. A long mean is used because a lane with no image to cancel (lane 1 of the tone
case) wanders by up to half an LSB, and a single run would fix the wrong side of it.

A random stream draws I and Q independently and uniformly from [-amplitude, amplitude-1], fresh on every
clock. A tone stream sends ``round(A cos(2 pi f n / 65536))`` and the matching sine, saturated to 8 bits,
where n counts the stream's valid samples. You form ``lb_in`` from ``iq_out`` by the verification
loopback below and delay it by DELAY clocks, with ``lb_in_valid`` following ``iq_out_valid``. Every tap
component must then stay within 1 LSB of the settled value from the reported clock count on.

Verification loopback
---------------------

The loopback models the optical front end and the loopback receiver in exact integers. For the n-th
valid output y of stream k, with m = 7 - k and earlier outputs of stream m taken as zero before the
first:

.. code-block:: text

   a_k[n]  = y_k[n] * 2^16 + sum over t < 3 of H_kt * conj(y_m[n-t])
   z_k[n]  = a_k[n] * G_k
   c_j[n]  = sum over k of z_k[n] * T[(j k) mod 8],   T[p] = round(2^14 exp(2 pi i p / 8))
   lb_j[n] = sat8(rne(c_j[n] / 2^46))

The table T is exactly (16384, 0), (11585, 11585), (0, 16384), (-11585, 11585) and its negatives. Band k
of the loopback then carries stream k with gain G_k, and the image of stream m with H_kt. The taps that
cancel the image are about -H_kt / 128 in tap LSB. A sub-clock loop delay of r/8 clock appears only as
the phase exp(-2 pi i (k - 3.5) r / 8) inside G_k, because the loopback receiver must align blocks to
the transmit block boundaries.

Results
-------

Every study below runs the closed loop with fresh data in every iteration, the verification loopback
aligned to the capture, and the taps starting at zero unless stated. A tap has settled when it stays
within 1 LSB of its settled value from that iteration on, which is the testbench's criterion. The
budget is 24 iterations (40,000 clocks at 1,650 clocks per iteration). The distance is that of the
mean active tap over the last 10 iterations from the target, which is -H_kt/128 for random data and
the image's projection on the tone for a tone reference, in tap LSB and for the worst tap component.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 8 12 12 14

   * - Study
     - Case
     - TAPS
     - STEP
     - Settled after (iterations)
     - Distance (LSB)
     - Result
   * - DR-1
     - All streams random at amplitude 96
     - 1, 2, 3
     - 2
     - 14, 14, 13
     - 0.33 to 0.41
     - pass
   * - DR-1
     - All streams random at full scale
     - 1, 2, 3
     - 2
     - 14, 14, 14
     - 0.97 to 1.13
     - pass (within 2)
   * - DR-2
     - r = 0 to 7 at 0, 90, 180 and 270 degrees, 32 cases
     - 1, 2, 3
     - 2
     - 23 at most, mostly 12 to 15
     - 0.60 at most
     - 96 of 96 pass
   * - DR-3
     - Tone on stream 1, random stream 6, image into band 6
     - 1, 2, 3
     - 2
     - 11, 5, 2
     - 0.15 to 0.31
     - pass
   * - DR-3
     - Tone on stream 1 alone
     - 1, 2, 3
     - 2
     - no lane moves
     - 0
     - pass
   * - DR-4
     - Full-scale tone on stream 1, tone on stream 6, bands up to 149
     - 1, 2, 3
     - 2
     - 10, 5, 2
     - 0.71 to 1.28
     - pass (within 2)
   * - Case 1
     - Dark loopback (plus or minus 1 LSB noise)
     - 1, 2, 3
     - 0
     - taps held, 0xFF flagged
     - 0
     - pass
   * - Case 1
     - Stream 3 zero, lanes 3 and 4 flagged and held
     - 1, 2, 3
     - 2
     - 15, 14, 14
     - 0.27 to 0.32
     - pass
   * - Case 2
     - Tap 0 needs +64
     - 1, 2, 3
     - 0
     - does not hold within 1 LSB
     - 0.42 to 0.62
     - pass (distance)
   * - Case 2
     - Tap 0 needs +64
     - 1, 2, 3
     - 3
     - 30, 30, 30
     - 0.20 to 0.40
     - pass
   * - Case 2
     - Tap 0 needs +64
     - 1, 2, 3
     - 7
     - 479, 480, 478
     - 0.24 to 0.35
     - pass
   * - Case 5
     - Block misalignment up to 0.02 composite sample, both signs
     - 1, 2, 3
     - 2
     - 19 at most
     - 0.56 at most
     - pass

The full-scale rows are judged within 2 LSB of the target. With full-scale random input about 2% of the pre-filter
output components saturate, and the full-scale tone clips the loopback. The loop removes the image that
actually reaches the loopback, so it settles up to 1.3 LSB beyond the linear target. This is the
correct result for the design and the testbench compares against the model, not against the target.

At STEP 0 the taps reach the true image on average but jitter by 2 to 3 LSB between iterations, so STEP
0 cannot meet the settling criterion. STEP 1 has the same problem to a smaller degree. STEP 3 and above
hold within 1 LSB but take 30 or more iterations for a 47 LSB image, so STEP 2 is the only value that
meets both the criterion and the budget. Every converge case uses it.

Testbench converge cases
^^^^^^^^^^^^^^^^^^^^^^^^

Each ``converge_*`` file was checked by eight further runs of the model with other random data, judged
against the taps in the file exactly as the testbench judges the design.

.. list-table::
   :header-rows: 1

   * - Case
     - G_k
     - Stimulus
     - Worst settling, TAPS = 1, 2, 3
   * - ``converge_random``
     - 0.16 to 0.22, 157.5 degrees, r = 3
     - All streams random at amplitude 96
     - 23,100, 26,400 and 28,050 clocks
   * - ``converge_tone``
     - 0.5, 135 degrees, r = 5
     - Tone on stream 1 (amplitude 100), stream 6 random at 96
     - 18,150, 6,600 and 3,300 clocks
   * - ``converge_fullscale``
     - 1.41 on band 1, 1.0 elsewhere, 202.5 degrees, r = 1
     - Tone on stream 1 at 127, tone on stream 6 at 32
     - 16,500, 8,250 and 3,300 clocks

Every case uses STEP 2 and DELAY 56 (OFFSET 63), so the same run also gives the iteration length at the
largest offset. The images of ``converge_random`` reach 47 LSB.

Block alignment
^^^^^^^^^^^^^^^

The misalignment study delays the composite loopback stream by a fraction of a composite sample with a
windowed-sinc interpolator, so every loopback block takes part of its neighbour. The taps still average
within 1 LSB of the target up to about 0.1 composite sample. The leakage adds noise to the edge bands 0
and 7 first, and beyond 0.02 composite sample the taps no longer hold within 1 LSB inside the budget.

.. list-table::
   :header-rows: 1

   * - Misalignment (composite samples)
     - Cases that settle
     - Worst settling (iterations)
     - Worst distance (LSB)
   * - 0 to 0.02
     - 15 of 15
     - 19
     - 0.56
   * - 0.03
     - 5 of 6
     - 27
     - 0.61
   * - 0.05
     - 2 of 6
     - 31
     - 1.06
   * - 0.1
     - 0 of 6
     - never
     - 1.19
   * - 0.2
     - 0 of 6
     - never
     - 2.44

Each case is the worst of three random front ends. The loopback receiver must therefore align composite
sample 0 of every ``lb_in`` word to a transmit block boundary within 0.02 composite sample, which is
2.5 ps at the 1.0 GHz core clock.

Checking the checks
^^^^^^^^^^^^^^^^^^^

``python3 model/run_all.py --fault image-sign`` runs every study with the sign of the front-end image
inverted in the loopback, while the targets keep the true sign. The taps then settle about 2 H_kt/128
away from the target, and the command reports 0 of 96 DR-2 cases, 0 of 9 testbench cases and 0 of 6
DR-1 cases passing and exits with status 1. Only the cases in which no lane may move still pass.

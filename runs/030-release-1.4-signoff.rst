Release 1.4 sign-off: both ends of the tap update's scaling in the bench vectors
=================================================================================

This run is ``make signoff`` on a clean checkout of commit ``aa2a39a`` with an empty build folder, at 8 threads,
beside the specification's lock folder: synthesis to GDS with the ECO and the threshold-voltage ECO, the hand-off
views, one whole ``signoff run --record``, the project's own checks and ``signoff run --release``. The target
started at 19:12 and ended at 21:18, 126 minutes in all.

Against release 1.3 (run 029, commit ``8495d08``) the RTL, the testbench, the constraints and the flow are
unchanged. The commit changes the model's vector writer, the trace of its update, the three
``adapt_openloop_dr3_taps*.hex`` files and the documents that describe them:

- ``dr3`` now carries hand-built sums on its silent bands 0, 2 and 4 (mirrors 7, 5 and 3) at ``STEP`` 1. Band 0
  reaches a scale shift of 0 with a quotient of 52,428, capped at 32768 and subtracted from a starting shadow tap
  of +16,256, which saturates at -16,384; its imaginary quotient is 0. Band 2 reaches a scale shift of +1: its
  real part is capped and added to -16,384, which saturates at +16,383, and its imaginary part is shifted left to
  22,936 and subtracted from +16,256, ending at -6,680. Band 4's sums are exact in 15 bits (P 19,999, D 20,000,
  C 20,002, B 20,001), so its numerator is -2 and its scale shift -37. Every loopback value added is even, so the
  channelizer passes it exactly. Lanes 1 and 6 of ``dr3`` and every other case file are unchanged, and the
  expected ``LOW_SIGNAL`` of ``dr3`` is 0xA8 instead of 0xBD.
- Before the change only ``dr4`` reached a scale shift of zero or more (the model, traced over all seven
  open-loop cases at ``TAPS`` 1 to 3). Its capped part was applied on the near side of zero and its uncapped
  part stayed below 16384, so neither the cap's threshold nor its value showed in a tap read. No case reached a
  quotient of 0 at a scale shift of 0 or more, or a scale shift below -19.
- ``model/vectors.py`` stops with an error unless ``dr3`` has, at every ``TAPS``, each of these corners with a
  shadow tap that another result would change. It was seen to fail with lane 0 starting at zero, with stream 3
  silent in blocks 2 to 257, and with no +2j blocks in band 2.

Faults at the ports
-------------------

Copies of the project, each with one line of ``rtl/iqp_adapt_update.sv`` changed, ran ``signoff run --only
design,bench`` with the new vectors. Each fault below failed the offset and tone runs on ``dr3``; the first line
of each failure::

    line 498, |left[33:15] to |left[33:16]:  dr3: shadow lane 0 tap 0 reads 0x0000f2b4, model 0x0000c000
    line 498, |left[33:15] to |left[33:17]:  dr3: shadow lane 0 tap 0 reads 0x0000f2b4, model 0x0000c000
    line 499, 18'd32768 to 18'd16384:        dr3: shadow lane 0 tap 0 reads 0x0000ff80, model 0x0000c000
    line 498, |left[33:15] to |left[33:14]:  dr3: shadow lane 2 tap 0 reads 0xc0003fff, model 0xe5e83fff
    line 497, '0 to 18'd1:                   dr3: shadow lane 0 tap 0 reads 0xffffc000, model 0x0000c000
    line 491, shift count without its limit: dr3: shadow lane 4 tap 0 reads 0x000006a4, model 0x00000000
    line 490, << to >>:                      adapt and offset fail on dr4 as in run 029, tone on dr3

With ``TAPS`` set to 3 in a further copy, the unchanged RTL passed all 16 bench items and the faults of lines 498
(bit 16) and 499 failed the offset and tone runs with the same reads. Three other one-line changes passed every
run, and no output can show them: ``s > 0`` in place of ``s >= 0`` (at a scale shift of 0, a quotient above
32768 saturates every shadow tap whether it is capped or not), and removing the zero-quotient test or the
``s >= 16`` test (no legal input reaches a scale shift of 16; doc/model.rst, Open-loop adaptation, gives the
bound).

The unchanged RTL with the new vectors passed ``lock``, ``design``, ``bench`` (16 of 16), ``coverage`` and
``mutants`` (``make bench``): lines 99.509% and branches 99.571%, from 99.264% and 99.142% in run 029, with no
uncovered line left in ``iqp_adapt_update.sv``; mutants 30 of 30 and 20 of 20 caught.

Stages and sign-off
-------------------

Every stage repeated run 029 to the cell and to 0.1 ps; only the ECO's detailed route took longer::

    place: setup_wns_ps 0.9, setup_tns_ps 0.0, hold_wns_ps -6.4, cells 81262
    global_route: setup_wns_ps 1.9, setup_tns_ps 0.0, hold_wns_ps 5.5, cells 85798
    eco: 21 resized cells legalized with the new cells
    eco: router violations 0, route 1195 s
    eco: setup_wns_SS_ps 31.6, setup_tns_SS_ps 0.0, hold_wns_SS_ps 23.1, ..., hold_wns_FF_ps 8.5
    eco_vt: setup 31.6 ps, nothing to swap
    shift: nothing to repair
    final: internal net scan_out[1] renamed scan_out[1]_inner

``signoff run --record`` gave SIGNOFF PASS with 28 checks passed, ``lock`` among them, and six not applicable
(frozen, antenna, rebuilt, levels, faults, record). The project's own checks passed: the scan flush (16 chains),
the four-state check on RTL and netlist, the floorplan check (outline 1.6001, 59.9% now), the view readback and
the census (86,006 cells, 2,394 hold buffers, with the same warning on ten ``clkbuf_leaf_*_clk_regs`` buffers that
have the hang-back role). ``signoff run --release`` then gave::

    PASS  gatesim      24 of 24 items passed, 255 s
    PASS  slack        33 of 33 items passed, 540 s
    PASS  clocks       16 of 16 items passed, 1326 s
    PASS  routing      6 of 6 items passed, 1484 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS abomey_iqp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record left runs/signoff.csv unchanged. Every sign-off figure equals run 029's: setup +31.6 ps at SS, hold
+8.5 ps at FF, 86,006 routed cells, ``clk`` insertion 316.0 ps and skew 53.4 ps at SS, port registers 23.6 ps
from the mean, clock-pin slew 36.1 ps, 54.7 mW on the workload, IR drop 1.54%, 567,002 um of signal wire. Coverage
in the whole run read 99.509% of lines and 99.571% of branches, and mutants 100%. The routed netlist's converge
runs in gatesim settled after 15,991 to 21,319 clocks, as in run 029, and its tone runs, which now include the
new ``dr3`` sums, passed from all four starts. ``make picture`` on this run's final database drew a picture equal
to run 029's byte for byte. The whole target took 126 minutes against run 029's 113, with the ECO's route at
1,195 s against 1,131 s on the same database; the cause of the difference was not traced.

Not done
--------

The open items of release 1.3 stand unchanged: the placed-cell miss, the ECO's full detailed reroute (1,195 s
here), the worst setup paths in the RTL, the ungated pass-through registers, the uncorrected global-route
estimate and the scan chains' rising link at each window boundary. No further DRC draw was run.

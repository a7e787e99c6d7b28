Release 1.3 sign-off: the update beyond the shadow range in the bench vectors
=============================================================================

This run is ``make signoff`` on a clean checkout of commit ``8495d08`` with an empty build folder, at 8 threads,
beside the specification's lock folder: synthesis to GDS with the ECO and the threshold-voltage ECO, the hand-off
views, one whole ``signoff run --record``, the project's own checks and ``signoff run --release``. The target
started at 15:19 and ended at 17:12, 113 minutes in all.

Against release 1.2 (run 028, commit ``9541c4b``) the RTL, the testbench, the constraints and the flow are
unchanged. The commit changes the model's vector writer and the three ``adapt_openloop_dr4_taps*.hex`` files:

- In ``dr4`` stream 2 reaches the verification front end at 1/8 of its level, and band 2 takes an image of
  stream 5 at 20000/65536 with a gain of 0.5, so band 2's image is about 2.4 times its direct path. At ``STEP``
  0 the tap 0 update of band 2 then has a scale shift eu - ew - STEP of +1 (+2 at ``TAPS`` 3): its real part is
  capped at 32768 and its imaginary part is the quotient shifted left without the cap. At ``TAPS`` 1 that
  imaginary shadow tap ends at 9480, inside the shadow range. The other streams, the full-scale channelizer blocks
  and every random draw of the case are as before, and no other case file changed.
- Before the change no committed case reached a scale shift of zero or above (the model, traced over all seven
  open-loop cases at ``TAPS`` 1 to 3). Line coverage did reach the positive branch of the scale function, with
  99.264% of lines and 99.142% of branches before and after the change (``signoff run --only
  design,bench,coverage`` on ``911f579`` and the CI run of ``8495d08``), but a right shift in place of the left
  shift passed every run.
- ``model/vectors.py`` stops with an error when ``dr4`` has no component above zero scale shift that is capped
  and none that is shifted left below the cap. It was seen to fail with ``DR4_WEAK_BITS`` set to 0.

Fault at the ports
------------------

A copy of the project with ``rtl/iqp_adapt_update.sv`` line 490 changed from ``left = 34'(r) << s[3:0];`` to
``left = 34'(r) >> s[3:0];`` ran ``signoff run --only design,bench``::

    FAIL  bench        14 of 16 items passed, 15 s
            fail run/test=adapt: BENCH FAIL adapt: dr4: shadow lane 2 tap 0 reads 0x0102c000, model 0x2508c000
            fail run/test=offset: BENCH FAIL offset: dr4: shadow lane 2 tap 0 reads 0x0102c000, model 0x2508c000

The unchanged RTL passed all 16 bench items with the new vectors, and ``.ci/run`` on a clean checkout of
``8495d08`` with an empty HOME passed its five steps (mutants 30 of 30 and 20 of 20 caught, as in run 028).

Stages and sign-off
-------------------

Every stage repeated run 028 to the cell and to 0.1 ps::

    place: setup_wns_ps 0.9, setup_tns_ps 0.0, hold_wns_ps -6.4, cells 81262
    eco: 21 resized cells legalized with the new cells
    eco: router violations 0, route 1131 s
    eco: setup_wns_SS_ps 31.6, setup_tns_SS_ps 0.0, hold_wns_SS_ps 23.1, ..., hold_wns_FF_ps 8.5
    eco_vt: setup 31.6 ps, nothing to swap
    shift: nothing to repair
    final: internal net scan_out[1] renamed scan_out[1]_inner

``signoff run --record`` gave SIGNOFF PASS with 28 checks passed, ``lock`` among them, and six not applicable
(frozen, antenna, rebuilt, levels, faults, record). The project's own checks passed: the scan flush (16 chains),
the four-state check on RTL and netlist, the floorplan check (outline 1.6001, 59.9% now), the view readback and
the census (86,006 cells, 2,394 hold buffers, 1,089 clock buffers, 628 clock gates, with the same warning on ten
``clkbuf_leaf_*_clk_regs`` buffers that have the hang-back role). ``signoff run --release`` then gave::

    PASS  gatesim      24 of 24 items passed, 272 s
    PASS  slack        33 of 33 items passed, 452 s
    PASS  clocks       16 of 16 items passed, 1093 s
    PASS  routing      6 of 6 items passed, 1228 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS abomey_iqp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record left runs/signoff.csv unchanged. Every sign-off figure equals run 028's: setup +31.6 ps at SS, hold
+8.5 ps at FF, 86,006 routed cells, ``clk`` insertion 316.0 ps and skew 53.4 ps at SS, port registers 23.6 ps
from the mean, clock-pin slew 36.1 ps, 54.7 mW on the workload, IR drop 1.54%, 567,002 um of signal wire. The
routed netlist's converge runs in gatesim settled after 15,991 to 21,319 clocks, as in run 028. ``make picture``
on this run's final database drew a picture equal to run 028's byte for byte. No further DRC draw was run.

Not done
--------

The open items of release 1.2 stand unchanged: the placed-cell miss, the ECO's full detailed reroute (1,131 s
here), the worst setup paths in the RTL, the ungated pass-through registers, the uncorrected global-route
estimate and the scan chains' rising link at each window boundary.

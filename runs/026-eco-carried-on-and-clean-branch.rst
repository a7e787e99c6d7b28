ECO carried on from run 025, the clean-database branch, and a port net name
==========================================================================

Run 025 stopped at the finish stage on an overlap that the ECO left. Commit ``b4d09a8`` changed only
``flow/eco.tcl``, and every stage before the ECO is deterministic at 8 threads, so this run carried run 025's
build on from its ``route.odb`` with the scripts of ``b4d09a8``: the ECO, the threshold-voltage ECO, the shift
session and the finish stage, then sign-off's layout checks on the result. A clean ``make signoff`` at
``b4d09a8``, started beside it, reproduced run 025 up to the route stage to the cell and to 0.1 ps (+1.9 ps at
global route, 85,864 cells and +10.0 ps of hold after the route stage's repair) and was stopped in its ECO once
this run had shown the structure failure below.

ECO
---

::

    eco: 21 resized cells legalized with the new cells
    eco: router violations 0, route 2034 s
    eco: setup_wns_SS_ps 31.6, hold_wns_SS_ps 23.1, setup_wns_FF_ps 277.8, hold_wns_FF_ps 8.5
    eco_vt: setup 31.6 ps, nothing to swap
    eco_vt_apply: no swap listed, the database is kept as the ECO wrote it
    shift: eco hold 6.1 ps before repair, margin 5 ps
    shift: nothing to repair

The placement check at the end of the ECO's repair and the finish stage's check both passed. With the resized
cells legalized the route ended at +31.6 ps of setup at SS, against +29.8 ps in run 025, so no threshold-voltage
swap was needed.

Clean-database branch of the ECO
--------------------------------

The ECO's final database meets both of its margins (+31.6 ps of setup at SS, +8.5 ps of hold at FF on its own
extraction), so it served as the routed input of the ECO stage, once with ``flow/eco.tcl`` of release 1.1
(``cd88620``) and once with that of ``b4d09a8``. Each session ran in a folder of its own with the database copied
in as ``route.odb``, and sign-off's ``routing`` check ran on the ``eco.odb`` it wrote
(``signoff run signoff/abomey_iqp.toml --only routing -D flow=FOLDER -D stage=eco``).

=====================  =============================  ===================================================
``flow/eco.tcl`` of    Written ``eco.odb``            ``routing``
=====================  =============================  ===================================================
``cd88620`` (1.1)      written after the extraction   FAIL: 17,552 M2, 706 M3, 894 M4 and 575 M5
                                                      minimum-area markers and end-of-line markers on M3;
                                                      "no wire has a patch"
``b4d09a8``            ``route.odb``, byte for byte   PASS, 6 of 6 items
=====================  =============================  ===================================================

Both sessions read +31.6 ps and +8.5 ps and printed ``eco: nothing to repair``, in 216 s and 211 s.

Structure
---------

Sign-off's layout checks on the finished database passed, except ``structure``::

    FAIL  structure    6 of 7 items passed, 65 s
            fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[1]

The netlist written from the database drove ``scan_out[1]`` twice, once through ``assign scan_out[1] =
\scan_out[1]10566`` from the output buffer and once from ``wire7524``. The stage databases show the cause. After
placement the port sits on the net ``scan_out[1]``, driven by the repair buffer ``wire7524``. The tree stage's
repair buffered the port and moved it to the new net ``scan_out[1]7549``, and the old net kept its name inside
the block. The route stage's output buffer then put the port on ``scan_out[1]10566``. Run 024's database
passed ``structure``, so no such net was left there.

Commit ``ef45379`` renames, in the finish stage, every net that has a port's name but is not that port's net.
The finish stage rerun on this run's ECO database renamed the one net (``final: internal net scan_out[1]
renamed scan_out[1]_inner``), and ``structure`` then passed 7 of 7.

Sign-off on the renamed database
--------------------------------

A whole ``signoff run`` without ``--record`` then ran on the renamed database (``-D flow=FOLDER``, ``-j 6``). The
synthesized netlist was copied into the folder after the run had started, so ``size``, ``equiv`` and the
synthesized half of ``gatesim`` stopped with "there is no file ... synth.v". They were not run again on this
database. ``gatesim`` passed its 12 items on the final netlist, and ``size`` and ``equiv`` had passed on the
unrenamed database before. ``record`` failed because ``synth_cells`` was not measured and because 1,660 excepted
endpoints differ from run 024's recorded 1,652. Every other check passed::

    PASS  structure    7 of 7      PASS  crossings    8 of 8      PASS  slack        33 of 33
    PASS  lvs          7 of 7      PASS  drc          3 of 3      PASS  ir           2 of 2
    PASS  clocks       16 of 16    PASS  sdc          21 of 21    PASS  mutants      2 of 2
    SIGNOFF FAIL abomey_iqp (not signed off): 25 passed; failed: gatesim, size, equiv, record

Setup at SS is +31.6 ps, hold at FF +8.5 ps in func and shift, ``clk`` skew 53.4 ps, port registers 23.6 ps from
the mean, clock-pin slew 36.1 ps, power 54.7 mW on the workload and IR drop 1.54%. The project's scan flush (16
chains), four-state check and floorplan check passed on the same database, and the census counted 86,006 cells,
2,394 hold buffers, 1,089 clock buffers and 628 clock gates, within the release goals. This is not a sign-off,
because the database was not built by ``make signoff`` from a clean checkout.

``make signoff`` at ``ef45379`` (run 027) started at 07:29 and reproduced every stage up to the route stage to
the cell and to 0.1 ps. It was stopped with the session before its ECO had finished, so release 1.2 has no
sign-off run yet.

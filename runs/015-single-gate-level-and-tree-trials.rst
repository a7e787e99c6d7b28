Single gate level and tree trials
=================================

This run takes the RTL of commit ``43a1f81`` through the floorplan of run 014 to a routed database and an
incremental ECO. Two RTL changes came first. The channelizer now runs on ``clk`` with a register enable, so that no
clock gate sits behind another (221 gates, none nested, against a double gate on 1,131 channelizer flops before).
The band level check in ``iqp_adapt_update`` compares each gain part with a limit registered with the power, and
``tests/proofs/band_check.sh`` proves it equal to the ratio rule for every input. The bench passed 16 of 16 items,
with ``bench_iteration_cycles`` 1,339 as before.

Clock tree trials
-----------------

The tree was built five ways on the same placement, each in a scratch folder with the tree alone (no repair). The
figures are the spread of all 11,815 ``clk`` register arrivals at SS on placement estimates:

=================================================================== =========== ========== =========
Tree                                                                Mean (ps)   Skew (ps)  Cells
=================================================================== =========== ========== =========
Builder defaults with clustering (kept)                             431.2       91.6       88,604
Clusters of 24 within 40 um, gates moved to their flops' centre     439.4       102.5      87,720
``-delay_buffer_derate 0.5``                                        431.2       91.6       88,604
``-no_insertion_delay``                                             423.3       160.4      88,687
One BUFx4 at the clock pin ahead of both trees                      473.7       116.6      --
=================================================================== =========== ========== =========

The tree of run 009 had 526 ps of insertion, so the single gate level took about 95 ps off it. The latest flop's
clock path shows where the rest goes:

::

     2   21.8   90.3   90.3 ^ clk (in)
     2   11.4   59.6  149.9 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
     2    9.8   37.7  187.6 ^ clkbuf_1_0_0_clk/Y (BUFx12_ASAP7_75t_L)
     4   27.5   39.2  226.7 ^ clkbuf_2_0_0_clk/Y (BUFx12_ASAP7_75t_L)
     3   10.1   44.9  271.7 ^ delaybuf_30_clk/Y (BUFx12_ASAP7_75t_L)
     2    9.5   32.5  304.2 ^ delaybuf_29_clk/Y (BUFx12_ASAP7_75t_L)
     3   15.6   34.5  338.7 ^ delaybuf_28_clk/Y (BUFx12_ASAP7_75t_L)
     4   15.3   37.8  376.5 ^ delaybuf_27_clk/Y (BUFx12_ASAP7_75t_L)
     4   12.9   41.1  417.6 ^ clkbuf_leaf_41_clk/Y (BUFx8_ASAP7_75t_L)
     1    1.3   24.9  442.5 ^ _113214_/GCLK (ICGx1_ASAP7_75t_L)
     2    2.9   27.7  470.2 ^ clkbuf_0__047241_/Y (BUFx12_ASAP7_75t_L)
     5    2.8   25.1  495.2 ^ clkbuf_1_1__f__047241_/Y (BUFx12_ASAP7_75t_L)

Four delay buffers (150 ps) balance the gates with small groups against the channelizer's four gates of about 280
flops, whose subtrees are two levels deep. None of the options above removes them. Smaller gate groups would, but
cloning gates after synthesis needs an equivalence model of the gate, so it was not tried.

Hold buffers
------------

With the tree kept, the clock-tree stage inserted 10,600 hold buffers. The hold paths with less than 10 ps of
slack before repair were counted by kind:

=========================================== ========
Path                                        Count
=========================================== ========
Flop to the next flop's SI in a chain       2,447
``pt_in_data`` to its register              512
``sc_in_data`` to its register              128
``lb_in_data`` to its register              128
=========================================== ========

The chains were stitched by location before the tree, so a link often runs from an early leaf to a late one.
Reordering each chain after the tree, in windows of 32 neighbours from the latest arrival to the earliest, cut the
chain links under 10 ps to 779 on the same tree (scratch run on the tree alone). This went into run 016.

Route and ECO
-------------

======================================== ================ ================
Figure                                   Run 014          Run 015
======================================== ================ ================
Placed cells (no taps)                   81,658           81,217
Cells after the tree stage               --               94,722
Hold buffers at the tree stage           --               10,600
Cells at global route                    100,072          95,599
Global-route overflow                    0                0
Router violations                        0                0
Setup WNS at SS, extracted (ps)          +17.1            +18.6
Hold WNS at FF, extracted (ps)           -15.8            -11.5
======================================== ================ ================

The ``band_ok_reg`` path has no lent skew in this run, and setup was met on extracted wires with 18.6 ps.

Incremental ECO
---------------

The ECO stage was run on this route with the incremental scheme: every cell's master recorded, setup and hold
repaired with buffer removal off (108 hold endpoints at FF, 23 buffers), the wires of the 213 nets of new and
resized cells destroyed, and those nets routed globally between ``global_route -start_incremental`` and
``-end_incremental``. The global part worked. The detailed route did not:

::

    eco: 213 nets to route again
    [INFO DRT-0157] Number of guides:     832012
        Completing 20% with 0 violations.
        Completing 30% with 885063 violations.
        Completing 100% with 2297519 violations.
    Error2: bp.y() >= ep.y()( 47385 240183 ) ( 47385 240183 )
    Error: checkConnectivity break, net lb_in_data[123]
    Error: net7539 19 pin not visited #guides = 133

The router read the guides of all 96,268 nets, not those of the 213 changed ones, and routed every net again
over its existing wires. The markers jump as soon as the workers reach routed regions, and the zero-length segments
that it then reads back break the connectivity check on 10,415 nets. This is the failure of run 014 (2.3 million
markers, ``checkConnectivity break`` on ``ahb_hwdata[8]``), seen a second time with the global route incremental.
The ECO stage therefore routes the whole design again, as in run 014. To make a later ECO unlikely, hold is now
repaired on the global routes, in both modes, with a 12 ps margin ahead of the detailed route, because the
extracted hold at FF came out 11.3 ps worse than the global-route estimate in this run (-0.2 against -11.5 ps).
A third attempt removed the guides of every unchanged net after the incremental global route, so that the router
read only the changed nets' guides. It failed the same way, which shows that the markers come from the existing
wires as the router reads them back, not from routing the other nets again:

::

    eco3: dropped 830709 guides
    [INFO DRT-0157] Number of guides:     1303
        Completing 20% with 0 violations.
        Completing 30% with 885057 violations.
        Completing 60% with 1421695 violations.

It was stopped at 60%. The incremental ECO stays open after these three attempts.

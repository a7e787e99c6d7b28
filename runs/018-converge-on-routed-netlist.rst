Capture and converge on the routed netlist
==========================================

The hand-off asks for a run that shows the taps settling within 40,000 core clocks against the reference model on
the routed netlist. ``signoff``'s ``gatesim`` check runs every bench test on the synthesized netlist and on the
final netlist of the layout, and ``converge`` is one of them. This record reads the ``converge`` runs of the whole
sign-off run of run 017 on the final netlist.

The netlist is the one that ``signoff`` writes from ``build/flow/final.odb`` of run 017 (commit ``5b8fac2``, a
clean build with ``make finish``, 93,801 routed cells). It was flattened and compiled with Verilator together with
the bench, the SRAM model and the cells' functions from Liberty. The run was repeated from four starting states:
every flop, memory and uninitialised variable at one (``ones``), and three random draws (``seed1`` to ``seed3``).

The test programs ``DELAY`` 56, ``OFFSET`` 63 and ``STEP`` 2 with a random imbalance and skew. The model, run on
the same stimulus, settles after 13 iterations, and its settled taps are the reference. After every iteration the
test reads all taps through the AHB port and takes the largest distance of any tap component from the model's
settled value. The taps count as settled once that distance stays at most 1 LSB, and the test fails if that
happens later than 40,000 clocks after ``TRIGGER``.

========= =================== ==================== ==================== =========================
Start     ``converge_cycles`` ``iteration_cycles`` Settled at iteration Distance at the last read
========= =================== ==================== ==================== =========================
``ones``  21,319              1,339                16                   1 LSB
``seed1`` 17,323              1,339                13                   1 LSB
``seed2`` 18,655              1,339                14                   1 LSB
``seed3`` 15,991              1,339                12                   0 LSB
========= =================== ==================== ==================== =========================

::

    435.413 ns  loop random: DELAY 56, OFFSET 63, STEP 2; model settled after 13 iterations
  32737.913 ns  loop random settled 17323 clocks after TRIGGER, at iteration 13
    FIGURE iteration_cycles 1339
    FIGURE converge_cycles 17323
  31417.913 ns  iteration 23: 1332 clocks, largest distance to the settled taps 1 LSB
    BENCH PASS

Every run ends in ``BENCH PASS``, and the slowest settles at 21,319 clocks, 53% of the 40,000 allowed. The
iteration takes 1,339 clocks from ``TRIGGER`` to the swap, against 1,700 at ``OFFSET`` 63. The runs on the
synthesized netlist gave the same four figures, and the bench's one run on the RTL gave 17,323 clocks.

The simulation has no delays. Every cell switches at the clock edge, as in the RTL, so it shows that the routed
netlist computes what the RTL does, including the scan flops in their functional mode and the clock gates, and not
when its signals arrive. Arrival is covered by static timing on the same database: ``signoff``'s ``slack`` check
passed setup and hold in both modes at SS, TT and FF with extracted parasitics and 5% derates, and ``clocks``
checked the tree. The two crossings between ``clk`` and ``hclk`` are covered by the ``crossings`` check and by the
bench's own reset and handshake tests, since a zero-delay run cannot show a synchronizer resolving late.

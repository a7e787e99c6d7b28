First synthesis
===============

This run is the first synthesis of the complete RTL with the default ``TAPS = 2``. You can repeat it with
``make synth``. The per-unit table lands in ``build/flow/reports/synth_modules.txt``. The other two rows were
synthesized from the same sources into scratch folders with ``TAPS`` set on the command line.

Result
------

The block has 139,326 cells and 27,585 um2 at the slow corner. That area holds the six SRAMs at their Liberty
area of 8,260 um2, so the standard cells take 19,325 um2. The placed block is larger still, because scan, the
clock tree and repair buffers come on top.

================== ========= ========= ========= =========== =========== ===========
Unit               Cells     um2       Cells     um2         Cells       um2
                   TAPS = 2  TAPS = 2  TAPS = 1  TAPS = 1    TAPS = 3    TAPS = 3
================== ========= ========= ========= =========== =========== ===========
iqp_adapt          102,755   13,807    67,496    8,977       138,554     18,642
iqp_prefilter      22,434    3,329     13,425    2,041       32,450      4,694
iqp_channelizer    4,608     686       4,601     684         4,578       683
iqp_capture        3,575     8,844     3,574     8,844       3,575       8,844
iqp_taps           3,256     476       1,874     268         4,603       686
iqp_passthrough    2,054     344       2,054     344         2,054       344
iqp_cdc_handshake  327       51        323       51          323         51
iqp_ahb_regs       308       46        316       47          318         47
iqp_reset_sync     5         1         5         1           5           1
Total              139,326   27,585    93,672    21,256      186,464     33,991
================== ========= ========= ========= =========== =========== ===========

The capture area is almost all SRAM. Inside the adaptation engine the carry-save compressors take 44,000 cells,
the multiply-accumulate units 26,900 and the Booth encoders 17,100, so the correlators dominate the block.

::

    iqp_adapt_compress                 162    43972     6011.0
    iqp_adapt_mac                       80    26868     3758.3
    iqp_prefilter_lane                   8    20496     3009.3
    iqp_adapt_booth                    164    17080     2230.2

Every flop maps to ``DFFHQNx1_ASAP7_75t_L`` (16,353 at ``TAPS = 2``), and ``clockgate`` inserts 342
``ICGx1_ASAP7_75t_L`` gates. ABC picks no SLVT cell at a 1,000 ps target.

Diagnosis
---------

The plan expected about 50,000 synthesized cells for ``TAPS = 2``. The adaptation engine alone is four times
its estimate of 26,000 cells, and the pre-filter is 1.7 times its 13,000. The sign-off ceiling of 102,000
synthesized cells is therefore exceeded at ``TAPS = 2`` and ``TAPS = 3``. Only ``TAPS = 1`` fits under it, and
it is also the value whose count comes nearest the planned 51,000.

Open points
-----------

- The choice of ``TAPS`` belongs to the architecture and has not been changed here. The flow and the
  floorplan follow whatever value the RTL carries.
- The outline grows with the area. At ``TAPS = 2`` the floorplan gives a die of 182.8 by 292.4 um, against
  the 136 by 218 um in the plan.
- Synthesis keeps the unit hierarchy until mapping and flattens afterwards, so no logic is shared across units.
  A flat run was not tried.

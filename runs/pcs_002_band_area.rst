Top level, band area and keep-outs
==================================

This run answers the first placement (``pcs_001_first_place.rst``), where the band's rows were 71 to 76% full
and the global route overflowed east-west in the band. It changed the outline, the keep-outs and the
placement density, and added a kept global-route stage (``make pcs-groute``, ``5_1_grt.odb``). It was run as
``make -o pcs-synth NUM_CORES=5 pcs-groute`` on the first synthesis of the top, because the top's RTL was
being changed at the time. The partition was placed again with its new outline first (4 minutes), then the
top (11 minutes).

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - top starting utilization 52% to 47%
     - The top's cells all sit in the band, and the channels and the strip hold almost none. At 47% the die
       stays at 6:1 and 8 um wider, and the band grows from 22.68 to 26.46 um.
   * - partition channel setting 2.16 to 0.576 um
     - The channels carry no cells and no routes that need them. The partition takes the width and grows
       flatter at the same 58%, from 51.264 x 47.520 to 53.568 x 45.360 um, which gives the band 2 more um.
       The grid snapping leaves channels of 1.152 to 2.304 um.
   * - halos and hard blockages on every partition and SRAM
     - The floorplan check requires them. North of the partitions 1.08 um is kept for their pin escapes,
       south 0.54 um, and the channels are blocked whole. South of the SRAMs 1.08 um is kept for the 150 pins
       that face the band. Rows inside the keep-outs are cut in the floorplan, because the legalizer rejected
       the power stage's end caps inside a blockage (DPL-0004, 81 cells).
   * - placement density 0.60 to 0.55
     - The band's rows start about 55% full. The target at that fill spreads the cells evenly along the
       band rather than packing the centre.
   * - lane floorplan: clock pins fixed by ``place_pin``
     - With the wider outline the pin placer gave the middle of the south edge to the SerDes word's group and
       stopped with PPL-0107 (``lane_clk`` outside its interval).

.. code-block:: text

   floorplan: partitions 8 x 53.568 x 45.360 um
   floorplan: die 32029.4 um2 at 6:1, 442.368 x 73.980 um
   floorplan: SerDes pitch 55.296 um, channel 1.728 um
   floorplan: south strip 2.16 um, top band 26.460 um
   floorplan: band rows outside the keep-outs 8259.3 um2, 44.4% filled by the synthesized cells
   [INFO GPL-1002] Placed Cell Area             4804.4874
   [INFO GPL-1003] Available Free Area          8714.5389

Result
------

The global route still overflowed, less than before but on the same three layers (M2 1,433, M4 1,885, M6
3,753 after 3 rounds). The cell map of the band showed the modules still stretched along it, and the
control-symbol queue again at the west end, where the free full-height area is: with every module of the
centre larger than the 48 um between the SRAM rows, moving modules alone does not shorten their own buses.
The SRAM rows were moved later (``pcs_005_sram_ends.rst``). The next run (``pcs_003_m6_capacity.rst``) found
why M6 over the partitions stayed idle.

The floorplan check now passes its keep-out, outline, pin, macro and layer items and fails on the starting
utilization, 46.5% against 52 +/- 2%.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - pcs_001
     - pcs_002
   * - die (um), aspect
     - 433.152 x 72.360, 5.986
     - 442.368 x 73.980, 5.980
   * - partition (um), channel (um)
     - 51.264 x 47.520, 2.880
     - 53.568 x 45.360, 1.728
   * - band height (um)
     - 22.68
     - 26.46
   * - starting utilization, top region (check)
     - 52.3%
     - 46.5%
   * - placed cells in the placer's free rows
     - 4,770 of 6,679 um2 (71%)
     - 4,804 of 8,715 um2 (55%)
   * - cells, standard cell area
     - 31,209, 4,426 um2
     - 31,558, 4,470 um2
   * - ``core_clk`` WNS, failing endpoints
     - -1559.1 ps, 302
     - -1572.0 ps, 299
   * - ``core_rst_n`` bound (300 ps)
     - +26.7 ps
     - -5.6 ps
   * - lane clocks, ``ahb_clk`` WNS
     - +1660.6, +1713.3 ps
     - +1660.9, +1673.9 ps
   * - overflow after 3 rounds (M2, M4, M6)
     - 15,732 (2,385, 5,319, 7,973)
     - 7,082 (1,433, 1,885, 3,753)
   * - floorplan check
     - 16 missing halos
     - starting utilization only

Not checked
-----------

The global route with 50 rounds was stopped in round 14 after 12 minutes to make room for the next run, so this
run has only the 3-round figure. Timing is that of the first synthesis, whose ``core_clk`` paths the RTL change
addresses.

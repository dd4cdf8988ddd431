Top level, starting utilization against the band
================================================

Once M6 over the partitions was whole (``pcs_003_m6_capacity.rst``), the departure from the 52% starting
utilization had to be tested again, because part of the first run's overflow came from M6 and not from the
band's fill. Three runs compared the band heights that the die grid allows. Each was run through global
placement and the kept global route. Run 4 used the first synthesis of the top. Runs 5 and 6 used the new top
RTL, which registers the lane status and splits the CRC-32 and decoder paths: its synthesized cell area is
3,254.7 um2 against 3,670.5, so ``TOP_CELL_AREA_BUDGET`` follows it at 3,255. Runs 5 and 6 ran in a copy of
the tree, so that the partition directory that other work reads stayed as it was.

.. code-block:: text

   run 4  floorplan: die 30838.7 um2 at 6:1, 433.152 x 72.360 um      top band 24.300 um
   run 5  floorplan: die 30261.5 um2 at 6:1, 428.544 x 71.820 um      top band 23.220 um
   run 6  floorplan: die 31164.7 um2 at 6:1, 433.152 x 72.360 um      top band 24.300 um

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - run 3 (pcs_003)
     - run 4
     - run 5
     - run 6
   * - top RTL
     - first
     - first
     - new
     - new
   * - ``TOP_UTILIZATION``, check's starting utilization
     - 0.47, 46.5%
     - 0.52, 52%
     - 0.51, 51.1%
     - 0.47, 48.5%
   * - partition (um), die (um)
     - 53.568 x 45.360, 442.368 x 73.980
     - 52.992 x 45.900, 433.152 x 72.360
     - 52.416 x 46.440, 428.544 x 71.820
     - 52.992 x 45.900, 433.152 x 72.360
   * - band (um)
     - 26.46
     - 24.30
     - 23.22
     - 24.30
   * - placed cells in the placer's free rows
     - 55%
     - 65%
     - 59%
     - 55%
   * - ``core_clk`` WNS placed, at global route
     - -1572.0, -1655.4 ps
     - -1641.2, -1798.9 ps
     - +1.7, -181.4 ps
     - -35.0, -262.6 ps
   * - ``core_rst_n`` bound placed, at global route
     - -5.6, -35.8 ps
     - -25.8, -127.4 ps
     - -20.4, -71.5 ps
     - -45.4, -255.5 ps
   * - overflow after 3 rounds
     - 849
     - 2,193
     - 4,892
     - 6,337
   * - full global route: overflow, time, wire length
     - 0, 5 min, 482,778 um
     - 0, 25 min, 524,796 um
     - 13, 34 min, 494,040 um
     - 8, 36 min, 495,951 um
   * - busiest cut (nets)
     - 1,018 at the centre
     - 942 at 162 um
     - 1,049 at 161 um
     - 1,033 at 162 um

With the new RTL the placed design meets ``core_clk`` (+1.7 ps in run 5, no SLVT cell) and the lane and AHB
clocks keep over 1.6 ns of slack. Routing is what fails: the band of run 6, as tall as that of run 4, took
the global router 36 minutes and still overflowed, and the detours cost ``core_clk`` 183 to 228 ps between
placement and global route. The busiest cut moved west of the centre. There the compactor alone puts 303
nets across the cut at 161 um, because it is stretched over 200 um under the west SRAMs, and the
control-symbol queue and the decoder sit west of it.

The band height alone no longer decides: run 6, one um taller than run 5, routed no better. The starting
utilization stays at the specification's figure (run 5 passes the floorplan check), and the arrangement of the
band is changed instead (``pcs_005_sram_ends.rst``).

Not checked
-----------

Run 6's reset path at global route has a final wire of 325 ps and 973 ps slew: the placement's repair sized
it for a shorter route. No repair was run after global routing in these runs.

Top level, SRAM rows at the ends of the band
============================================

The SRAMs sat in two rows of four beside the 48 um central port region, so the band's logic had its full
height only there and 13 um under the SRAMs elsewhere. In run 5 (``pcs_004_target_utilization.rst``) the
compactor, the output queue, the decoder and the control-symbol queue were each stretched along the band, and
their own buses made the busiest cut. This run moves each SRAM row to its end of the die, flush with the core,
and keeps everything else of run 5: the new top RTL, ``TOP_UTILIZATION`` 0.51, the same outline and keep-outs.
The central region between the rows is now 149 um wide at the band's full height. It was run in a copy of the
tree on 3 threads (13 minutes to global route, 4 minutes of global routing).

.. code-block:: text

   floorplan: die 30261.5 um2 at 6:1, 428.544 x 71.820 um
   floorplan: SerDes pitch 53.568 um, channel 1.152 um
   floorplan: u_pkt_buffer.u_bank_3_west.u_macro R90 at (1.224, 62.64) to (34.824, 71.0)
   floorplan: u_pkt_buffer.u_bank_0_west.u_macro R90 at (105.48, 62.64) to (139.08, 71.0)
   floorplan: u_pkt_buffer.u_bank_0_east.u_macro MXR90 at (289.488, 62.64) to (323.088, 71.0)
   floorplan: u_pkt_buffer.u_bank_3_east.u_macro MXR90 at (393.744, 62.64) to (427.344, 71.0)
   floorplan: band rows outside the keep-outs 6530.9 um2, 49.8% filled by the synthesized cells

The placer now keeps the compactor, the CRC-32, the decoder and the descriptor queue in compact blocks in the
central region, the AHB registers under the east row and the control-symbol queue under the west row. The
busiest cut carries 917 nets, against 1,049 in run 5 on the same outline.

.. code-block:: text

   M6              521551        180298           34.57%             0 /  0 /  0
   Total          2075346        665743           32.08%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 445090 um
   [INFO GRT-0303] Global routing runtime = 00:03:23

   cut_um    M6_partitions      M2_band            M4_band            M6_band             total
   107.1     214/726 (29%)      185/602 (31%)      211/483 (44%)      193/362 (53%)         803
   160.7     109/726 (15%)      337/602 (56%)      268/483 (55%)      203/362 (56%)         917
   190.3     63/726 (9%)        283/602 (47%)      286/483 (59%)      206/362 (57%)         838
   214.3     34/726 (5%)        265/602 (44%)      287/483 (59%)      202/362 (56%)         788

The same settings were then run in the working tree with ``make NUM_CORES=5 pcs-groute`` in 16 minutes, the
partition included, and gave the same figures. The floorplan check passes on that database, and the
partition's own check passes at 57.4% starting utilization.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - run 5, SRAMs beside the centre
     - run 7, SRAMs at the ends
   * - cells, standard cell area
     - 25,193, 3,790.9 um2
     - 25,113, 3,783.2 um2
   * - placed cells in the placer's free rows
     - 4,080 of 6,957 um2 (59%)
     - 4,065 of 6,970 um2 (58%)
   * - ``core_clk`` WNS placed, at global route
     - +1.7, -181.4 ps
     - +10.5, -97.2 ps
   * - lane clocks, ``ahb_clk`` WNS placed
     - +1659.9, +1752.3 ps
     - +1643.6, +1743.7 ps
   * - ``core_rst_n`` bound placed, at global route
     - -20.4, -71.5 ps
     - -27.8, -35.4 ps
   * - overflow after 3 rounds (M2, M4, M6)
     - 4,892 (804, 1,482, 2,572)
     - 190 (32, 95, 63)
   * - full global route: overflow, time, wire length
     - 13, 34 min, 494,040 um
     - 0, 3 min 23 s, 445,090 um
   * - busiest cut
     - 1,049 nets at 161 um
     - 917 nets at 161 um
   * - most used M6 over the partitions
     - 47%
     - 29%
   * - floorplan check
     - pass
     - pass (starting utilization 51.1%, aspect 5.967:1, channels 1.152 um)

Open items
----------

``core_clk`` loses 107 ps between placement and global route. The reset bound misses 300 ps by 35 ps at global
route: the reset reaches ``u_lane_7`` through four ``BUFx6f`` stages that the placement repair sized. Neither
was repaired after global routing, which is the next stage's work. Inside the partition the reset reaches its
synchronizers in 83 ps of the 600 ps allowed to it, so a split of 400 ps at the top and 500 ps in the
partition would keep the flat 900 ps with margin on both sides.

The SRAM read and write buses now run from the central region to the ends, up to 200 um. Their timing was
met at placement (``core_clk`` +10.5 ps), and the SRAM pins' hold buffers come with the clock tree.

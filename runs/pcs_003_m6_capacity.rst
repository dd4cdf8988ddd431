Top level, M6 over the partitions
=================================

The plan carries the east-west buses on M6 over the partitions (DR-6), yet in the first two runs that layer
took under 30% of its tracks there while the band overflowed. The global router's congestion report gave a
gcell over a partition a horizontal capacity of 3 (2,629 such cells), against 20 to 24 in the band, though M6
alone has 8.9 tracks in a 0.57 um cell.

The partition abstract obstructs M1 to M5 and leaves M6 and M7 free, as it should. The router's resource
table on the placed top, with the power grid removed in a scratch copy, isolates the cause:

.. list-table::
   :header-rows: 1

   * - Scratch case
     - M5 resources
     - M6 resources
   * - abstract as written
     - 431,817
     - 604,252
   * - partitions removed
     - 1,137,348
     - 895,900
   * - abstract without its M5 obstruction, M5 blocked by a design obstruction over each partition
     - 433,737
     - 895,900

The router halves the layer above a block's topmost obstructed layer. A design obstruction blocks M5 the same
way without that cut. The top floorplan therefore reads a copy of the abstract without its M5 obstruction
(``build/unimak_pcs/unimak_lane_top.lef``) and places an M5 obstruction of the same size over each partition.
No top M5 strap lands over a partition, as before. The placement is unchanged from ``pcs_002_band_area.rst``.

.. code-block:: text

   M6              551562        185913           33.71%             0 /  0 /  0
   Total          2345643        709439           30.24%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:05:08

East-west use after the full global route (``reports/5_1_cuts.txt``), nets over tracks on each cut:

.. code-block:: text

   cut_um    M6_partitions      M2_band            M4_band            M6_band             total
   55.0      56/709 (8%)        251/686 (37%)      164/551 (30%)      72/413 (17%)          543
   110.6     196/709 (28%)      252/686 (37%)      230/551 (42%)      186/413 (45%)         864
   166.2     191/709 (27%)      260/686 (38%)      235/551 (43%)      204/413 (49%)         890
   197.2     134/709 (19%)      218/686 (32%)      273/551 (50%)      216/413 (52%)         841
   221.5     105/709 (15%)      383/686 (56%)      320/551 (58%)      210/413 (51%)        1018
   245.2     173/709 (24%)      286/686 (42%)      276/551 (50%)      222/413 (54%)         957
   276.5     187/709 (26%)      276/686 (40%)      217/551 (39%)      192/413 (46%)         872
   331.5     56/709 (8%)        202/686 (29%)      198/551 (36%)      154/413 (37%)         610
   386.8     11/709 (2%)        240/686 (35%)      137/551 (25%)      40/413 (10%)          428

No cut uses more than 28% of M6 over the partitions, well under the plan's 70% limit, so the macro paths stay
where they are. The busiest cut is the centre, where the band's M4 reaches 58%.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - pcs_002
     - pcs_003
   * - router's M6 resources
     - 378,168
     - 551,562
   * - overflow after 3 rounds (M2, M4, M6)
     - 7,082 (1,433, 1,885, 3,753)
     - 849 (214, 387, 246)
   * - full global route
     - stopped in round 14
     - 0 overflow, 5 min 08 s
   * - ``core_clk`` WNS at global route
     -
     - -1655.4 ps
   * - ``core_rst_n`` bound at global route (300 ps)
     -
     - -35.8 ps (arrival 306.0 ps at ``u_lane_0``, setup 29.7 ps)

Reset bound
-----------

At global route the reset reaches the far partitions through three buffers, the last driving 47 fF with a
162 ps slew, and misses 300 ps by 35.8 ps. A repair aimed at this path alone (the ``core_clk`` paths set aside
in a scratch session) met it by 7.3 ps, but with a 493 ps slew at the pin of ``u_lane_0``. Inside the partition
``core_rst_n`` reaches its reset synchronizers in 83 ps of its 600 ps. The flat 900 ps holds with a wide
margin, and a split of 400 ps at the top and 500 ps in the partition would hold with the flow's own buffering.

Not checked
-----------

The detailed router was not run, so the M6 capacity that the design obstruction restores is the global
router's view. The same substitution must be kept in the top's later stages, which read the floorplan's
database.

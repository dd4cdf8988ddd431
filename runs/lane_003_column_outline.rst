Lane partition on the outline beside the SRAM columns
=====================================================

The SRAMs now stand in the partition row, one column of at most 12.0 um in each pitch segment, so the partition
takes the rest of the pitch. The floorplan stage derives the width from the pitch less the column, rounded up to the
0.576 um grid so that the column stays within its limit, and the height from the same core area. The partition was
taken from floorplan to GDS and views with ``make lane-views NUM_CORES=8`` on the working tree after commit 5c3882a
(synthesis unchanged, its netlist kept).

.. code-block:: text

   floorplan: top region (3255 + 2247.2) / 0.52 = 10581.1 um2
   floorplan: SerDes pitch 53.568 um, SRAM column 11.520 um
   floorplan: partition outline 42.048 x 57.780 um, core 0.54 0.54 41.508 57.240
   floorplan: 14 strap pairs kept clear of pins
   floorplan: lane_rxd from 17.1 to 25.5 um on the south edge

The detailed router reached 0 violations in its sixth pass (4,255, 546, 461, 8, 5, 0).

The views stage now corrects the fast view's clock-to-output arcs. ``write_timing_model`` writes one arc for each
output, from the late arrival with the partition's late derate in it, and the top then derates that arc again, early,
for hold. On ``evt_lock_loss`` at FF the view held 117.0 ps against an early arrival without derates of 104.7 ps,
which made the top's hold check 9.4 ps optimistic against flat timing (run pcs_009: -2.3 ps through the views,
-11.7 ps flat). In the fast view every clocked output arc now moves to the earliest arrival without derates, and the
top applies its own derate once. On the views of run lane_002 the fast view then reads this path at -13.9 ps against
-11.7 ps flat, 2.2 ps on the safe side, and every one of the 608 core-clock outputs reads 1.4 to 9.2 ps on the safe
side at FF (before: 2.5 to 10.8 ps optimistic). The slow and typical views keep the late arcs. The script stops with
an error when a clock-to-output table has no measured arrival, which was seen once with one arrival dropped.

Sign-off
--------

``signoff run signoff/unimak_lane.toml --out build/signoff/unimak_lane -j 4 --record``: SIGNOFF PASS, 27 checks
pass, and ``runs/signoff.csv`` holds its figures.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - lane_002
     - lane_003
   * - outline
     - 52.416 x 46.440 um
     - 42.048 x 57.780 um
   * - die area (goal at most 2,460 um2)
     - 2,434.2 um2
     - 2,429.5 um2
   * - setup slack, SS, func / shift
     - +94.3 ps / +111.2 ps
     - +98.6 ps / +108.4 ps
   * - hold slack, FF
     - +5.8 ps
     - +8.0 ps
   * - core clock arrival, mean at SS
     - 78.5 ps
     - 94.0 ps
   * - lane clock arrival, mean at SS
     - 180.5 ps
     - 191.2 ps
   * - clock skew at SS
     - 19.7 ps
     - 16.6 ps
   * - placed cells, cell area
     - 8,814, 1,681.6 um2
     - 8,680, 1,669.0 um2
   * - wire length
     - 47,166 um
     - 47,667 um
   * - power (workload, TT)
     - 1.632 mW
     - 1.646 mW
   * - static IR drop
     - 0.147%
     - 0.187%

Not checked in this run: the partition's own flat figures are part of the top's flat timing, which needs the top's
routed database on the new floorplan.

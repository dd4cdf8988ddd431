Top with the band grown north, routed to GDS
============================================

Four placements of the 6:1 floorplan at 52% did not route (runs pcs_010 to pcs_014). This run keeps the pitch, the
partitions of run lane_003 and the SRAM columns, and grows the die north until the top region starts 45% full
(``BAND_UTILIZATION``), which gives the band 13.5 um of rows instead of 9.72 um. It was built with ``make -o
lane-views pcs-final NUM_CORES=7`` in a clean clone of commit d8706a8 with its own build folder, on the partition's
database and views of run lane_003 (views written by the script of commit 431bfc2). The chains are stitched after
placement, and the route stage keeps a reserve of 15% on the band's layers and 10% on M6 over the partitions.

.. code-block:: text

   floorplan: die 428.544 x 75.060 um (32166.5 um2), 5.709:1
   floorplan: top region 12187.5 um2, starting 45.28% full
   floorplan: CONFLICT the aspect ratio 5.709:1 is off 6:1
   place report: core_clk wns -54.8 ps, tns -356.2 ps, 20 failing endpoints
   place report: region utilization 50.6%
   cts: setup met at SS after the tree and repair (tns 0)

Global route. With the platform's reserve of 25% on every layer the route stage's global route ended with 440
overflowed edges after 30 iterations (M2 22, M4 75, M6 341) and ``GRT-0116``, and the router proposed a reserve of
12%. At 15% on the band's layers it ended with 0 overflowed edges, M6 at 28% of its tracks.

Detailed route. The router's passes ended with 22,078, 6,188 and 5,505 violations, against 11,561, 1,780 and 1,364
in run pcs_009, whose route reached 0 in its seventh pass. It was in its fourth pass when this state was committed,
so the stages after it (the ECO, the partition abstract's restore, the final database and GDS) had not run. The
global route had left M2 at 47.6% and M4 at 43.0% of their tracks over the die. Where the markers lie and why they
fall more slowly than in run pcs_009 was not analysed in that state.

Detailed route, completed later. The run's saved global route (``5_1_grt.odb``) was routed again in a session of its
own with the route stage's detailed-route commands and six threads, with a marker report after every pass. The
passes ended with 22,347, 6,421, 5,612, 1,297, 456, 225, 115, 84, 77, 77, 45, 39, 39, 12, 1, 1 and 0 violations (97
minutes, load and pin access included). After the third pass 5,038 of the 5,612 markers lay in the band above
segments 1 to 5 and 3,690 of them above segments 2 and 3, just west of the centre. The last 39 lay in the band between x = 126 and 186 um. The route is clean, so the slow start is the cost of the dense centre-west band and
not a fault.

ECO stage on this route. The ECO stage (``flow/scripts/eco.tcl`` of commit 19b8f13) found 45 slew pins and the hold
paths from the partitions, added 13 buffers and resized 6 cells for slew, took up the wires of 236 nets and stopped
in the router's first pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_slots.g_lane\[4\].codeword\[62\]$_DFF_P_/SE does not have access point

The pin's net (scan enable) was not touched. Its old wire left the pin no access point once a neighbouring cell had
moved. The ECO stage now takes up the wires of every net on such a cell and routes again (commit 3763c3b).

Sign-off
--------

No sign-off run and none of the project's own scripts on the routed database were run in this state. The floorplan
check on the database after the clock tree fails two items and passes the others:

.. code-block:: text

   FAIL starting utilization 45.3% (synthesized cells and macros 5518.5 um2 over 12187.5 um2 of core less the partition outlines), target 52% +/- 2
   FAIL die aspect ratio 5.709:1 (428.544 x 75.060 um), target 6:1 +/- 2%

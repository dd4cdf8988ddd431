More rows in the band: a two-row strip and north keep-out
==========================================================

This is the second arrangement of the 6:1 outline (``TOP_PLAN=tracks``, commit 7337c33, ``BUILD=build/a2``, seven
threads to placement). It keeps the placement flow of run pcs_021 and gives the band the rows that the strip and the
partitions' north keep-out did not need (DR-21, DR-23): the strip keeps two rows for the lane port buffers (run pcs_020
used 12.5% of its four) and the keep-out above the partitions' M5 pins two rows instead of four. The pin columns keep
their row of hold buffers and the partition its outline, since run pcs_020's pin columns were 21.7% full (DR-22). The
power grid's M6 keeps its 7.4% of the tracks across each cut, because the top's static drop (1.39%) is close to its
1.5% share.

.. code-block:: text

   floorplan: south strip 1.62 um, top band 11.880 um
   floorplan: rows of the band 4665.7 um2, of the teeth and pin columns 2506.4 um2, of the south strip 236.7 um2
   place report: core_clk wns 6.2 ps, tns 0.0 ps, 0 failing endpoints
   place report: region utilization 60.2%
   global route: core_clk wns -670.6 ps

The band gained 412.5 um2 of rows (9.7%) and about 20 tracks on each of M2 and M4 across a cut, but the global route at
placement ended with 10,378 overflowed edges (M6 25,923 units, M4 6,396, M2 2,977), all between x 20 and 260 um and
most between 70 and 160 um. The placer again took the control-symbol queue to the west end (median x 41 um) and spread
the compaction network from x 42 to 313 um (median 135 um, against 161 in run pcs_021), so the cuts between x 50 and
150 um carried 1,067 to 1,510 nets:

.. code-block:: text

   cut_um   nets  M6 partitions   M2 band        M4 band        M6 band
   90.0     1224  617/832 (74%)  256/266 (96%)  278/247 (113%) 186/176 (106%)
   110.0    1510  446/832 (54%)  263/265 (99%)  253/247 (102%) 142/176 (81%)
   130.0    1254  637/832 (77%)  255/266 (96%)  281/247 (114%) 181/176 (103%)
   214.3     906  349/832 (42%)  216/267 (81%)  216/247 (87%)  129/176 (73%)

.. image:: images/pcs_024_congestion.png

Against run pcs_021 the wider band changes where the timing-driven placer puts the cluster, not how many wires cross
the cuts: the tracks gained are a few percent of the crossing demand, as DR-23 counted, and a placement whose
compaction network spreads west overflows whatever the band's height. The arrangement was not taken further alone.
Its rows are kept by the third arrangement (run pcs_025). Not run: clock tree and route stage on this placement.

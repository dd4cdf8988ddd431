Top level, first placement
==========================

The first placement of ``unimak_pcs`` ran ``make pcs-place`` on 8 threads in 14 minutes (global placement
287 s, repair 167 s, detailed placement 102 s, report 96 s). It used the first synthesis of the top and the
placed lane abstract. The floorplan derived the outline from the top's synthesized area at 52% and the
partition's at 58%:

.. code-block:: text

   floorplan: top region (3670.5 + 2247.2) / 0.52 = 11380.0 um2
   floorplan: partitions 8 x 51.264 x 47.520 um
   floorplan: die 30868.6 um2 at 6:1, 433.152 x 72.360 um
   floorplan: SerDes pitch 54.144 um, channel 2.880 um
   floorplan: south strip 2.16 um, top band 22.680 um

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - cells, standard cell area
     - 31,209 cells, 4,426 um2, 8.1% SLVT
   * - region utilization (core less partitions, as placed)
     - 59.9%
   * - ``core_clk`` WNS, TNS
     - -1559.1 ps, -186,071 ps (302 endpoints)
   * - lane clocks, ``ahb_clk`` WNS
     - +1660.6 ps or better, +1713.3 ps
   * - ``core_rst_n`` to the partitions' reset pins (300 ps)
     - +26.7 ps
   * - global route overflow, 3 rounds
     - 15,732 (M2 2,385, M4 5,319, M6 7,973)
   * - floorplan check
     - fails: no halo on the 8 macros and the 8 partitions

The global placer found far less room than the region figure suggests, because the channels and the south
strip hold almost no rows and the band carries all of the top's cells:

.. code-block:: text

   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   [INFO GPL-0110] Timing-driven: new target density: 0.7286495
   [INFO GPL-1002] Placed Cell Area             4770.1144
   [INFO GPL-1003] Available Free Area          6679.4188

Diagnosis
---------

The band's rows were 71 to 76% full, depending on whether the placer's repair buffers are counted. The
modules of the centre (compactor, output queue, CRC-32, control-symbol queue) are each stretched over 100 to
180 um of a band 13 um high under the SRAMs, so their own buses run east-west. At the cut 200 um from the west
edge, 828 nets cross, and the largest groups are internal nets of the output queue (136) and of the compactor
(120). Counted from the pin boxes, 750 to 920 nets cross every cut between 80 and 300 um. The control-symbol
queue sits at the west end, where the only full-height free area was. The timing-driven placer added 12%
of area in repair buffers (137 long wires, 545 slew violations), which the long nets cause.

M7 carried 9% of its capacity and M5 20%, so the shortage is east-west only. M6 over the partitions, which
the plan budgets for the east-west buses (DR-6), took 30 to 204 nets per cut of about 740 tracks. The global
router gives it only 3 tracks a 0.57 um cell over a partition, against 6 in the band. The cause was found in
the second run: the router halves the capacity of the layer above a block's topmost obstructed layer, and the
abstract obstructs M5.

A global route with 50 rounds on this placement was stopped after 40 minutes in round 40 without finishing, so
the 3-round figure is the only one for this run.

Fixes
-----

The next run (``pcs_002_band_area.rst``) widens the band at 6:1 by lowering the top's starting utilization and
narrowing the channels, adds halos and blockages on every macro and partition, lowers the placement density to
the band's fill, and adds a kept global-route stage.

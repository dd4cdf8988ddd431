Top at 6:1 with the chains stitched after placement
===================================================

The chains are now stitched on the flops where the timing-driven placement leaves them (``STITCH_AFTER_PLACEMENT``),
with the module plan, the registered SRAM read enable and the 10% M6 reserve over the partitions. The run went to the
route stage with ``make -o lane-views pcs-final NUM_CORES=8`` in a clean clone of commit 926f134 with its own build
folder and the partition of run lane_003.

.. code-block:: text

   place report: core_clk wns -42.3 ps, tns -851.1 ps, 110 failing endpoints
   place report: region utilization 58.4%
   cts: setup met at SS after the tree and repair (tns 0)

A global route of the placement with three congestion iterations left 3,271 overflowed edges with 627,338 units of
demand, against 935,450 in run pcs_013: stitching after placement took a third of the wire demand away. All of the
overflow lies between x 80 and 270 um, at the centre and west of it, in the band and on M6 over the partitions.

The route stage's global route ran its 30 congestion iterations and stopped with 1,830 overflowed edges (M2 37, M4
181, M6 1,608) and ``GRT-0116 Global routing finished with congestion``. A second route stage with a 15% reserve on
the band's layers (``flow/unimak_pcs/route_layers.tcl``) was stopped in its third iteration, because the run of the
taller band (pcs_015) needed the machine and had far less overflow to remove.

This is the fourth placement of the 6:1 floorplan at 52% (runs pcs_010 to pcs_014: the module plan as hints, a
higher density, the plan before stitching, stitching after placement) and none routed. The band has 9.72 um of rows,
and the east-west nets that meet at the centre (codewords of four lanes, each half's macro write and read buses, the
queues and the compaction network) need more M2, M4 and M6 tracks across the cuts beside the centre than the band and
the partition row offer. The aspect ratio and the top's starting utilization are listed in ``signoff/pending`` with
this cause, and the routed top uses the taller band of run pcs_015.

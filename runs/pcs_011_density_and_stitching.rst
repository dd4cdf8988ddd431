Top placement at a higher density, and why the queue left its teeth
=====================================================================

Run pcs_010 had spread the centre's modules and put the control-symbol queue at the die's west end. This run raised
the placer's target density from 0.62 to 0.75, so that it need not fill every row, with ``make pcs-groute
NUM_CORES=8`` on the working tree after commit 5c3882a (views of run lane_003).

.. code-block:: text

   place report: core_clk wns -50.2 ps, tns -197.8 ps, 4 failing endpoints
   place report: region utilization 58.3%

   group          flops  x 10%   x 50%   x 90%  (um)
   u_csym_queue    1131    5.5    46.3    81.5
   u_compactor      719   73.7   161.7   300.9
   u_output         682  100.9   177.9   258.4

A global route of this placement with three congestion iterations left 2,231 overflowed edges (M2 370, M4 585, M6
1,249), against 2,947 in run pcs_010. The stage's own route was stopped in its third overflow iteration.

The queue stayed at the west end at either density, so density was not its cause. The scan chains were. The
stitching stage places the design by wirelength alone, without the module plan, assigns the flops to chains by
location and gives each chain the scan ports above its slice of the band. The queue's 1,131 flops lay at the west
end in that placement, so their four chains took the ports there. The placement hints then moved the flops into the
teeth nearest the centre, but their scan nets still ran to the west end, and the timing-driven placement pulled them
back along those nets.

The worst paths after placement ran from the bank select registers (``u_pkt_buffer.read_bank_late``) at the centre
out to the AND-OR multiplexers beside the far macros and back to the output queue, 919 ps of arrival against 869 ps
required, through a wire buffer chain of seven stages. With the macros in the partition row every bank has a macro
half on each side of the centre, so one select register serves two points up to 420 um apart.

Fixes for the next run (pcs_012):

* The scan stitching applies the module plan (``flow/unimak_pcs/module_plan.tcl``) after its wirelength placement
  and before it forms the chains, so each chain takes the flops of its own planned area and its ports lie above
  them. The placement hints apply the same plan again before the timing-driven placement.
* Each SRAM wrapper registers its read enable beside its macro and passes its data only in the cycle after a read,
  so each half's bank multiplexer is an OR and the select no longer crosses the die (DR-16). The testbench gives the
  same figures on the changed RTL: ``cycles_per_group`` 4.016, ``first_beat_cycles`` 13.
* The target density returns to 0.62.

Top with the module plan applied before scan stitching
=======================================================

The fixes of run pcs_011 went in: the stitching stage applied the module plan after its wirelength placement and
before it formed the chains, the SRAM wrappers register their read enable, the target density was 0.62 again, and
the queue entries were split between the two teeth nearest the centre by index. ``make pcs-groute NUM_CORES=8`` on
commit 0100bfa.

.. code-block:: text

   place report: core_clk wns -41.8 ps, tns -355.7 ps, 16 failing endpoints
   place report: region utilization 59.7%

   group          flops  x 10%   x 50%   x 90%  (um)
   u_csym_queue    1131    4.4    35.5   107.8
   u_compactor      719   73.4   145.5   305.8
   u_output         682   58.6   167.7   265.5

A global route with three congestion iterations left 30,499 overflowed edges (M2 4,235, M4 10,542, M6 14,093) and
63% use of M6, against 2,947 and 46% in run pcs_010. The timing-driven placement again moved the queue to the die's
west end, where the band had room because the plan left it empty, but the chains had been formed in the planned
areas, so every chain that the placer pulled apart now ran back and forth along the band. The plan cannot be held
against the placer without a region, and the placer diverges with one (run pcs_010), so this run put the scan chains
at odds with the placement and nothing in their place.

The bank multiplexer paths are shorter with the registered read enable, but synthesis merged the wrappers' gates
with the OR into AO22 and AO221 cells that each join two banks, so a term still runs between two teeth (worst
-41.8 ps after placement, from ``u_bank_0_west.read_taken`` into the output queue). The other failing path runs from
``u_lane_0/cw_ctrl`` at the west end to ``u_slots.group_slow``, which the plan had left out and the placer put at
x 266 to 320 um.

Fixes for the next run (pcs_013): the stitching stage no longer applies the plan; the slot registers that serve all
lanes (``u_slots.group_*``, ``u_slots.slot_*``) join the centre's area; and M6 over the partition row keeps a
reserve of 10% of its tracks for the global router instead of the platform's 25%, because no pin or via of the top
lies there (``flow/unimak_pcs/route_layers.tcl``).

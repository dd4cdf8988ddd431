Top with the chains stitched on the wirelength placement again
================================================================

The stitching stage went back to forming the chains on its wirelength placement, without the plan, as in run
pcs_010, with the registered SRAM read enable and the 10% M6 reserve over the partitions. ``make -o lane-views
pcs-groute NUM_CORES=8`` on the working tree after commit 146b861.

The stage's own script was edited while the global placement ran, and the session failed at the end
(``invalid command name "ns.tcl]"``), after it had saved ``3_2_global_place.odb``. Stage scripts are not edited
during a run since.

A global route of that saved placement, before repair and legalization, with three congestion iterations and the
M6 reserve, left 26,863 overflowed edges, with 935,450 units of demand against 744,569 for the placement of run
pcs_010 routed the same way. The difference lies in the scan chains: formed on a placement that the timing-driven
placement then changes, they are stretched along the band by every flop that moves.

Fix for the next runs: the chains are stitched after the timing-driven placement, on the flops where they end up
(``STITCH_AFTER_PLACEMENT``, ``flow/scripts/scan_chains.tcl``), as the specification's test section plans.

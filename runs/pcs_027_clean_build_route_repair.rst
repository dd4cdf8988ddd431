Clean build at commit 56d7f45: the route stage's violation repair
=================================================================

This is ``make signoff`` in a clean clone of commit 56d7f45 with an empty build folder and eight threads, started at
09:57. The partition's stages ran again and the top's placement and tree reproduced run pcs_026 (the same
``5_1_grt.odb`` size, 38,388,596 bytes against 38,388,612, and the same violation at the same place).

.. code-block:: text

   detailed route: 1 violation from iteration 21, ended at iteration 30 (ROUTE_END_ITERATION)
   repair round 1: net u_compactor.low_next[52] ripped up and routed again: 1 violation, same place
   repair round 2: the same (that commit's second round ripped the net again)
   route: 1 router DRC violations -> 5_route_failed.odb, stage failed

The violation (``reports/5_route_drc.rpt``): Metal Spacing on M3 between VDD and ``u_compactor.low_next[52]`` at
(151.977, 64.513) to (151.992, 64.547) um. The VDD shape is the M3 landing of the grid's via stack from the M2 rail
at y 64.530 um to the M5 strap at x 151.872 to 151.992 um. The net's load is the D pin of
``u_compactor.beat_low[52]`` (SDFHx2, x 151.578 um), whose pin lies at x 152.0 um, 0.01 um from the stack's M3 edge.

The same rip-up in a fresh session from ``5_route_failed.odb`` (a one-off script that runs the repair rounds of
``flow/scripts/detail_route.tcl``, commit c2ebbc9) routed the net with 0 violations in 1 minute. Why the rip-up in
the route session itself returns the same shape was not found. Commit c2ebbc9 makes the second round move the cells
next to a violation by four sites away from it, legalize them with every other cell held, and route their nets again
through an incremental global route. That round has not run on any database yet.

The build was moved to commit c2ebbc9 and ``make signoff`` started again at 15:42; it reruns the route stage. Its
results were not in when this record was written.

The machine that ran this build was replaced before its results were read: the route stage of that second start at
c2ebbc9, and the ECO rounds of run pcs_026's resumed build, have no recorded figures. Run pcs_028 is the next clean
build.

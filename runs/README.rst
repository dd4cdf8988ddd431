====
Runs
====

Each row is one run of the flow that decided something. Slack is at the SS corner with the functional constraints,
from the stage's own report: estimated parasitics at placement and global route, extracted after routing. Hold is
given only where a clock tree exists. Area is the standard cell area without fill, taps and macros. A record of each
run with its diagnosis and fix is in the file named in the first column.

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 14 10 10 8 10 6 10

   * - Run
     - Level
     - Commit
     - Stage reached
     - ``core_clk`` WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - lane placement
     - unimak_lane
     - 229b582
     - placement
     - +190.8
     - 0
     - 
     - 0 (3 rounds)
     - 
     - 1,515
   * - lane_001_first_route.rst
     - unimak_lane
     - working tree after 7675657
     - detailed route (6 markers), final, GDS, views, whole sign-off run (OPEN)
     - +85.7
     - 0
     - +5.6 (FF)
     - 0
     - 6
     - 1,689
   * - lane_002_pins_clear.rst
     - unimak_lane
     - 0e53009
     - GDS, views, two whole sign-off runs (26 checks pass; pending rows then removed)
     - +94.3
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 1,682
   * - pcs_001_first_place.rst
     - unimak_pcs
     - 229b582
     - placement, 3-round global route
     - -1559.1
     - -186,071
     - 
     - 15,732
     - 
     - 4,426
   * - pcs_002_band_area.rst
     - unimak_pcs
     - 7675657
     - placement, 3-round global route
     - -1572.0
     - -156,934
     - 
     - 7,082
     - 
     - 4,470
   * - pcs_003_m6_capacity.rst
     - unimak_pcs
     - 7675657
     - global route
     - -1655.4
     - 
     - 
     - 0
     - 
     - 4,470

   * - pcs_004_target_utilization.rst
     - unimak_pcs
     - working tree after 7675657
     - global route
     - -1799
     - 
     - 
     - 0 (full route)
     - 
     - 
   * - pcs_005_sram_ends.rst
     - unimak_pcs
     - ada6443
     - placement +10.5 ps; global route
     - -97.2
     - 
     - 
     - 0 (full route)
     - 
     - 
   * - pcs_006_first_tree.rst
     - unimak_pcs
     - 49f1b45
     - placement, clock tree; hold repair stopped
     - +20.4 after repair
     - 
     - 1,446 endpoints failing
     - 
     - 
     - 
   * - pcs_007_clone_gates.rst
     - unimak_pcs
     - 0525fde
     - placement, clock tree and repair; route stopped at pin access (DRT-0073)
     - +11.1 after repair (placed +11.2)
     - 0
     - +10.0 (SS and FF, estimated)
     - 
     - 
     - 
   * - pcs_008_standing_srams.rst
     - unimak_pcs
     - 9f0c1fb
     - SRAMs standing; detailed route (0 markers), GDS, whole sign-off run (six checks open)
     - -18.3 (extracted)
     - -41.1
     - +2.9 (FF)
     - 0
     - 0
     - 4,134
   * - pcs_009_first_clean_route.rst
     - unimak_pcs
     - 6a2e735
     - detailed route (0 markers), GDS, whole sign-off run with --record (26 checks pass)
     - +22.4 (sign-off)
     - 0
     - -2.3 (FF, one path)
     - 0
     - 0
     - 4,221

   * - lane_003_column_outline.rst
     - unimak_lane
     - 431bfc2
     - outline beside the SRAM column; GDS, views, whole sign-off run with --record (SIGNOFF PASS), release run (PASS)
     - +98.6 (sign-off)
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 1,669
   * - pcs_010_partition_row_srams.rst
     - unimak_pcs
     - working tree after 5c3882a
     - 6:1 with the SRAMs in the partition row; placement, global route stopped
     - -13.3 (placement)
     - -73.6
     - 
     - 2,947 (3 iterations)
     - 
     - 
   * - pcs_011_density_and_stitching.rst
     - unimak_pcs
     - working tree after 5c3882a
     - placement at density 0.75, global route stopped
     - -50.2 (placement)
     - -197.8
     - 
     - 2,231 (3 iterations)
     - 
     - 
   * - pcs_012_plan_before_stitching.rst
     - unimak_pcs
     - 0100bfa
     - placement with the plan before stitching
     - -41.8 (placement)
     - -355.7
     - 
     - 30,499 (3 iterations)
     - 
     - 
   * - pcs_013_stitch_on_wirelength.rst
     - unimak_pcs
     - working tree after 146b861
     - global placement (stage failed at its end)
     - 
     - 
     - 
     - 26,863 (3 iterations, before legalization)
     - 
     - 
   * - pcs_014_stitch_after_placement.rst
     - unimak_pcs
     - 926f134
     - placement, clock tree, route stage's global route (failed)
     - -42.3 (placement); met after the tree
     - 0 (tree)
     - 
     - 1,830 (30 iterations)
     - 
     - 
   * - pcs_015_taller_band.rst
     - unimak_pcs
     - d8706a8
     - band grown north to 45%; placement, clock tree, global route (0 overflow); detailed route completed later from its global route (0 markers after 17 passes); its ECO stopped on DRT-1231
     - -54.8 (placement); met after the tree
     - 0 (tree)
     - 
     - 0 (15% reserve)
     - 
     - 
   * - eco_001_routed_repair.rst
     - unimak_pcs
     - 926f134
     - ECO stage on a copy of the routed database of run pcs_009 (57 nets rerouted, 0 markers)
     - +21.3 (sign-off)
     - 0
     - +5.28 (FF)
     - 0
     - 0
     - 

   * - pcs_016_trunk_global_route.rst
     - unimak_pcs
     - 19b8f13
     - scripted trunk through global route; stopped there (310 ps of core skew at SS from one detoured trunk net)
     - -234.6 (global route)
     - 
     - -114.1 (repair)
     - 0
     - 
     - 
   * - pcs_017_clean_build_trunk.rst
     - unimak_pcs
     - 19b8f13 to ba9a2ca
     - clean ``make signoff``: GDS of both levels, ECO with the trunk balanced on the extraction, whole sign-off runs (partition PASS, top FAIL)
     - -25.9 (sign-off)
     - -429.5
     - +4.9 (sign-off)
     - 0
     - 0
     - 4,261
   * - pcs_018_causes_of_pcs_017.rst
     - unimak_pcs
     - 0897736 to bbd3df7
     - clean ``make signoff`` with run pcs_017's misses fixed at their causes: VSS drop, scan port buffers, trunk names; ECO estimate trials; global route reserve 12% (partition PASS, top FAIL)
     - -12.1 (sign-off)
     - -106.3
     - -20.0 (sign-off, FF)
     - 0 (12% reserve)
     - 0
     - 4,269
   * - pcs_019_eco_rounds.rst
     - unimak_pcs
     - 980b83b to 8d32034
     - top's ECO with the constraints read after the extraction, then in three rounds with repeaters (top FAIL, then
       OPEN on the die-area goal only)
     - +5.6 (sign-off)
     - 0
     - +5.6 (sign-off, FF)
     - 0 (12% reserve)
     - 0
     - 4,270
   * - pcs_020_clean_build.rst
     - unimak_pcs
     - 8d32034, 1bf986c
     - clean ``make signoff`` of release 1.2 (partition PASS, top OPEN on the die-area goal only)
     - +4.2 (sign-off)
     - 0
     - +5.8 (sign-off, FF)
     - 0 (12% reserve)
     - 0
     - 4,270
   * - pcs_021_six_to_one_cuts.rst
     - unimak_pcs
     - abdcba4
     - 6:1 outline at 52%: placement, global route, cut table; route stage stopped at its global route (GRT-0116)
     - -20.8 (placed)
     - -2,488
     -
     - 0 at placement; 8 edges after the tree (12% reserve)
     -
     -
   * - pcs_022_balanced_halves.rst
     - unimak_pcs
     - abdcba4
     - balanced arrangement (queues in teeth 3 and 4): placement, global route
     - -24.3 (placed)
     - -1,029
     -
     - 6,968 edges
     -
     -
   * - pcs_022_balanced_halves.rst (pcs_023)
     - unimak_pcs
     - abdcba4 and the queue's read by bank
     - balanced arrangement with the queue's bank read last: placement, global route
     - -52.9 (placed), -353.2 (global route)
     - -423 (placed)
     -
     - 2,699 edges
     -
     -
   * - pcs_024_tracks.rst
     - unimak_pcs
     - 7337c33
     - tracks arrangement (two-row strip and north keep-out): placement, global route
     - +6.2 (placed), -670.6 (global route)
     - 0 (placed)
     -
     - 10,378 edges
     -
     -
   * - pcs_025_shared_path.rst
     - unimak_pcs
     - 7337c33 and the shared codeword path
     - shared codeword path with the tracks settings: placement, global route, route stage stopped in repair
     - -5.5 (placed), -188.0 (global route)
     - -47 (placed)
     -
     - 0 at placement; 0 after the tree (80 iterations)
     -
     -
   * - eco_002_untouched_nets.rst
     - unimak_pcs
     - 1bf986c, 6916b13
     - the top's second ECO round again on run pcs_020's input, with each script (1,037 and 352 nets rerouted)
     - -9.2, -5.6 (the round's own)
     -
     - +2.7, +5.7 (the round's own, FF)
     -
     - 0
     -
   * - pcs_026_six_to_one_build.rst
     - unimak_pcs
     - a176fa0, f6c06f1, 28e6545
     - clean ``make signoff`` of the 6:1 outline: route stage, detailed route at 1 violation when recorded
     - -10.7 after repair (40 ps margin, estimate)
     -
     -
     - 0 (80 iterations)
     - 1 at iteration 60 (session ended); 0 when resumed at 56d7f45
     -
   * - pcs_027_clean_build_route_repair.rst
     - unimak_pcs
     - 56d7f45, c2ebbc9
     - clean ``make signoff``: route stage failed at 1 violation after two rip-up rounds; started again at c2ebbc9
     -
     -
     -
     - 0
     - 1 (failed); 0 by the rip-up from the failed database
     -
   * - pcs_028_clean_build_redesign.rst
     - unimak_pcs
     - 45f0284, 5f0b498, 237b03c
     - clean ``make signoff`` on a new machine: route (0 violations after 20 passes), ECO rounds 1 and 2 (-200.5 and -122.4 ps setup, -38.5 and -13.5 ps hold after them); third round running when recorded
     - -106.4 (estimate, after repair); -135.3 routed, extracted before the ECO
     - -1,634.9 (estimate)
     - -52.3 (FF, routed, extracted)
     - 0 (80 iterations)
     - 0
     -
   * - pcs_029_clean_build_compaction.rst
     - both
     - f085651, 8e1c363, a2c49b4, 23420e1
     - clean build to GDS with three top ECO rounds; partition SIGNOFF PASS, top SIGNOFF FAIL on the die-area goal
       alone (its pending row had the wrong key)
     - +40.7 (sign-off; -30.2 after ECO round 2)
     - 0
     - +5.2 (FF)
     - 0 (11 extra iterations)
     - 0
     - 4,218.5 (top)
   * - pcs_030_eco_mend_signoff.rst
     - both
     - 028ea3f
     - ECO rounds again with the mended script (same databases), final, GDS, sign-off: partition SIGNOFF PASS, top
       SIGNOFF OPEN on the die-area goal
     - +40.7 (sign-off); partition +83.4
     - 0
     - +5.2 (FF); partition +7.4
     - 0
     - 0
     - 4,218.5 (top); 1,681.7 (partition)
   * - pcs_034_clock_slew_split.rst
     - both
     - 928903a, a424dd3
     - clean build to GDS with a fifth top ECO round for clock slew at TT (one leaf buffer split); partition SIGNOFF
       PASS, top SIGNOFF OPEN on the die-area goal
     - +37.1 (sign-off); partition +87.3
     - 0
     - +5.5 (FF); partition +6.4
     - 0
     - 0
     - 4,221.2 (top); 1,667.5 (partition)

Empty cells were not measured in that run. The partition's global route and tree figures come from its stage reports
(``reports/4_cts_clocks.rpt``, ``reports/5_1_grt_slack.rpt``). The top's runs pcs_002 and pcs_003 were made on the
first synthesis of the top, before the RTL change of commit 7675657 that shortens its core paths. Run pcs_005 is the
first on that RTL. Its core_clk figure is -97.2 ps at global route and +10.5 ps after placement, with no repair after
global route.

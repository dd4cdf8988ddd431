SerDes pitch from one derivation: partition and top to GDS and sign-off at fe5674a
==================================================================================

This is the layout and sign-off of the floorplan change of commit fe5674a, with the RTL of run pcs_031 (commit
4d9dd0a) unchanged. It ran in the project's checkout on the build of run pcs_032 (``NUM_CORES=8``): ``make
lane-views`` and ``make pcs-final``, which redid every stage from synthesis on because ``flow/common.mk`` and
``flow/scripts/stage_common.tcl`` are inputs of every stage, then the partition's and the top's sign-off as ``make
signoff`` runs them, and ``make signoff-own``.

The fault
---------

Run pcs_031's partition took the SerDes pitch from the top's cell area budget, ``TOP_CELL_AREA_BUDGET`` = 3,255 um2,
while the synthesized top has 3,276.4 um2 of cells. On the budget the partition derived 52.992 um and a 41.472 um
outline. The top derived its own pitch from its own area and that outline, 53.008 um before rounding, so 53.568 um,
whose SRAM column would have been 12.096 um. Commit 9d9df95 then narrowed the top's pitch to 52.992 um, and the
released plan, which grows the die north until the top region starts 45% full, made the narrower die taller:
423.936 x 75.600 um, 5.608:1, where runs pcs_020, pcs_029 and pcs_030 had 5.71:1.

The budget was not the only disagreement. The partition found its pitch by a fixed-point iteration of 20 steps over
its outline's area. A wider partition is shorter in whole rows, so its area falls as the pitch grows: on the top's
real area the iteration alternates between 52.992 um (41.472 x 58.320 um, which asks for 53.008 um) and 53.568 um
(42.048 x 57.240 um, which asks for 52.924 um), and its result depended on the step count.

The mend
--------

* ``serdes_pitch`` (``flow/scripts/stage_common.tcl``), shared by both levels, searches upward on the 0.576 um grid
  for the smallest pitch whose eight segments are at least as wide as a 6:1 strip of the die area that the pitch
  itself implies (the partition at that pitch plus the top region). The partition's floorplan uses it in place of the
  iteration.
* ``TOP_CELL_AREA_BUDGET`` is 3,300 um2, which covers the top's synthesized area.
* The top's floorplan no longer derives or narrows the pitch. It takes the partition's (the partition's width plus
  the widest column on the grid within 12 um) and stops with an error where its synthesized area exceeds the budget,
  where that pitch is narrower than a 6:1 strip of the top's own areas, or where the SRAM column leaves its limits.
  The aspect-ratio conflict of the released outline stays a printed note, as before.

The stop was run on run pcs_031's partition views (41.472 x 58.320 um) and the top's synthesized netlist, in a
scratch copy of the checkout at fe5674a:

.. code-block:: text

   TOP_CELL_AREA_BUDGET=3255 (the old budget)
   floorplan: top cell area 3276.4 um2 against the partition's budget of 3255 um2
   Error: floorplan.tcl, 124 floorplan: the top's synthesized cell area 3276.4 um2 exceeds TOP_CELL_AREA_BUDGET
     (3255 um2), from which the partition's outline was derived

   TOP_CELL_AREA_BUDGET=3300, the same partition
   floorplan: die 29971.4 um2 on the top's areas, whose 6:1 strip is 424.062 um wide; the partition's pitch
     52.992 um gives 423.936 um
   Error: floorplan.tcl, 128 floorplan: the partition's pitch 52.992 um is narrower than the 53.008 um that the
     top's areas give

Floorplan, before and after
---------------------------

Before, run pcs_031's top floorplan stage (commit 9d9df95) and the floorplan check on run pcs_032's final database:

.. code-block:: text

   floorplan: the areas give a 53.568 um pitch, whose SRAM column would be 12.096 um; pitch 52.992 um
   floorplan: partitions 8 x 41.472 x 58.320 um
   floorplan: die 423.936 x 75.600 um (32049.6 um2), 5.608:1
   floorplan: top region 12162.1 um2, starting 45.42% full

   FAIL starting utilization 45.4% (synthesized cells and macros 5523.6 um2 over 12159.4 um2 of core less the
     partition outlines), target 52% +/- 2
   FAIL die aspect ratio 5.608:1 (423.936 x 75.600 um), target 6:1 +/- 2%

After, this run's partition and top floorplan stages, and the floorplan check on this run's placed top:

.. code-block:: text

   floorplan: top region (3300 + 2247.2) / 0.52 = 10667.6 um2
   floorplan: die 29922.3 um2, whose 6:1 strip is 423.714 um wide; eight pitches 428.544 um
   floorplan: SerDes pitch 53.568 um, SRAM column 11.520 um
   floorplan: partition outline 42.048 x 57.240 um, core 0.54 0.54 41.508 56.700

   floorplan: top cell area 3276.4 um2 against the partition's budget of 3300 um2
   floorplan: die 29876.8 um2 on the top's areas, whose 6:1 strip is 423.392 um wide; the partition's pitch
     53.568 um gives 428.544 um
   floorplan: partitions 8 x 42.048 x 57.240 um
   floorplan: die 428.544 x 74.520 um (31935.1 um2), 5.751:1
   floorplan: top region 12138.3 um2, starting 45.51% full
   floorplan: SerDes pitch 53.568 um, SRAM column 11.520 um
   floorplan: south strip 2.16 um, top band 15.120 um

   FAIL starting utilization 45.5% (synthesized cells and macros 5523.6 um2 over 12138.3 um2 of core less the
     partition outlines), target 52% +/- 2
   FAIL die aspect ratio 5.751:1 (428.544 x 74.520 um), target 6:1 +/- 2%

The released outline is 5.751:1 against the listed 5.71:1, 31,935.1 um2 against 32,166.5 um2, and its top region
starts 45.5% full against 45.3%; every SRAM column is 11.520 um. It still misses the floorplan check's 52% and 6:1
targets, as the released outline always has. On the same areas the 6:1 outline would be 428.544 x 70.740 um
(6.06:1, 30,315.2 um2, 52.5%); it was not built.

Partition
---------

``make lane-views`` (``NUM_CORES=8``) took about 17 minutes: route 569 s with 0 violations, an ECO round with 0
edits, +87.4 ps setup at SS and +6.4 ps hold at FF on the round's extraction. Sign-off ran with ``-j 4`` beside the
top's back end:

.. code-block:: text

   SIGNOFF PASS unimak_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +87.3 ps at SS (shift +111.4 ps), hold +6.4 ps at FF, IR drop 0.202% (1.42 mV), 1.644 mW on the workload
at TT, 2,406.8 um2 (placed cells 73.2% of the core), clock skew 22.6 ps and clock slew 20.3 ps, coverage 100% and
98.7%, mutants 26 of 30 and 19 of 20 (survivors 5, 6, 24, 26, 105, as before). The scan chains are those of run
pcs_031: nine lane chains of 268 or 269 flops and one core chain of 183.

Top back end
------------

Placement (``NUM_CORES=8``) read +12.6 ps at SS on its estimate (run pcs_031: -0.5 ps), and the tree's report
+21.3 ps. The first route stage ended at the router's 30th iteration with one M3 spacing violation between
``net15048`` and a VDD via stack where an M5 strap meets a rail (x 189.42 um, y 66.69 um), which stood from the 15th
iteration on. Its rip-up round and its four-site nudge round (which moved the register 0.162 um east and the hold
buffer 0.216 um west, both still on either side of the strap) each ran 30 more iterations and left it, and the stage
failed after 94 minutes (``5_route_failed.odb``).

Commit 1cd5d48 moves the cells of such a violation's signal net to one side of it, to the nearest free sites of
their own rows, inside an incremental global route, and ends the top's route at 20 iterations and a repair round at
10. Tried first on a scratch copy of the failed route's unrepaired database, it moved the register 2.862 um and the
hold buffer 8.748 um east and reached 0 violations at the router's 10th iteration. The route stage then ran again
from the tree with ``NUM_CORES=14`` (4,674 s): its global route had 0 overflowed edges and read +24.7 ps setup at SS
and -17.3 ps hold at FF (a scan input) on the estimate; detailed routing reached iteration 0 with 19,590 violations,
as at 8 threads, and ended at its 20th with the same one violation, which the repair round cleared (0 violations).

Top ECO
-------

Round 1 (946 s) balanced the trunk with 11 delay buffers (taps 345.9 to 401.0 ps of mean register arrival at SS)
and repaired slew: 138 nets rerouted (43 touched, 95 moved by the router), -68.2 ps setup at SS and -7.4 ps hold at
FF on its extraction (run pcs_031: -46.5 ps and -3.6 ps). Round 2 stopped in its setup repair with RSZ-0074: the
resizer could not build ``net13132`` (driven by ``place13140/Y``, 17 pins) from its global route, which reached one
pin. It had reached -18.2 ps by 13 resizes and 2 pin swaps, with no buffer yet. The second round now repairs by
sizing only (commit 7658496), and ``make pcs-final`` went on from round 2 with ``NUM_CORES=14``. Round 2 (1,368 s)
resized 36 cells for setup (+5.2 ps on its own timing) and added 18 hold buffers: 337 nets rerouted (134 touched,
208 moved by the router), 0 router violations, -6.8 ps setup at SS and +5.4 ps hold at FF on its extraction. Round
3, which still repaired with buffering, crashed in its setup repair, in the resizer's buffer removal (signal 11 in
``stitchTrees``). Commit 495700d makes round 3 size only as well, and ``make pcs-final`` went on from round 3.

Round 3 by sizing (1,415 s) resized 110 cells: 511 nets rerouted (306 touched, 226 moved by the router, 224 of
them nets left without wires by the incremental global route), +25.8 ps setup at SS and +5.5 ps hold at FF on its
extraction. Round 4 (955 s) added 2 buffers for 2 slew misses: 35 nets rerouted (4 touched, 31 moved), +36.1 ps and
+5.5 ps. The restore, final database and GDS followed.

Top sign-off
------------

``signoff run signoff/unimak_pcs.toml --out build/signoff/unimak_pcs -j 12 --record``, beside ``make
signoff-own``. The verdict:

.. code-block:: text

   SIGNOFF FAIL unimak_pcs (not signed off): 27 passed; failed: clocks; open: goals; not applicable: frozen,
     antenna, rebuilt, faults, record

The open goal is the die area (31,935 um2 against at most 31,000 um2, pending list).

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  electrical   13 of 13 items passed
   PASS  corners, parasitics, constrained, sdc, exceptions, crossings, macros, equiv, bench, coverage,
         design, structure, grid, power, ir
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 60.339 ps (at most 60), u_pkt_buffer.write_data[52]$_DFF_P_/CLK; 1 of 5119 pins over
         fail slew/shift/TT: 60.339 ps (at most 60), u_pkt_buffer.write_data[52]$_DFF_P_/CLK; 1 of 5119 pins over

So the top is not signed off: one clock pin is 0.34 ps over the clock slew limit at TT. No ECO for it was run.
The own flat timing passes at SS and FF: func setup +33.5 ps at SS and +173.8 ps at FF, hold +5.5 ps at FF and
+33.3 ps at SS; core skew 51.4 ps (SS) and 59.2 ps (FF), insertion 456.0 ps and 308.5 ps; lane clock skew 17.9 ps
and insertion at most 217.3 ps at SS. The four-state and scan shift simulations and the Gray-bus report pass on
both levels. The rest of the own scripts, the lane pin table, the port budgets and ``make handoff`` had not run
or had not reported.

Lock-loss purge: partition and top to GDS and sign-off at 9d9df95
=================================================================

This is the layout and sign-off of the lane RTL of commit 4d9dd0a, in which a lock loss starts the same purge of the
elastic buffer as a dropped write, with the top floorplan of commit 9d9df95. It ran in the project's checkout with an
empty build folder (``NUM_CORES=8``): ``make lane-views``, ``make pcs-final`` and ``make signoff``. The documents
changed after 9d9df95 do not touch the build.

The fault and the test
----------------------

A lane that lost lock just after writing an ALIGN held that ALIGN at the head through its lock search. Nothing was
written behind it until the relock, so the stale count never reached its limit, and when ``lane_up`` returned a few
codewords after the relock the top could start on it while the other lanes held a later ALIGN. Every group up to the
next ALIGN then paired the lane's codewords with codewords of other slots.

The mend drives the purge of ``unimak_lane_eb_read`` from ``evt_overflow | evt_lock_loss``. The ``realign`` run adds
three lock losses of the leading lane, each placed by the generator from the block lock rules so that the lane comes up
while the other lanes hold a later ALIGN and its held ALIGN is not yet stale (*Unimak-PCS specification*,
"Verification").

.. list-table::
   :header-rows: 1

   * - Lane RTL
     - ``EB_DEPTH`` 28 (committed cases)
     - 24
     - 16
   * - commit 2ce410e (no purge on a lock loss)
     - ``realign`` fails, 748 mismatches
     - fails, 785
     - fails, 759
   * - commit 4d9dd0a
     - twelve runs pass
     - twelve runs pass
     - twelve runs pass

Depths 24 and 16 ran in scratch copies with the cases generated for each depth (``signoff run --only
design,bench``); there the other eleven runs pass with the old lane RTL. A variant that also held the purge while
``lane_up`` was 0 failed ``lockloss``: it purged the ALIGN written just ahead of the relock's first SEED, which the
link sends right behind each ALIGN, and so realigned an ALIGN period late. It was not kept.

Floorplan
---------

The mended lane synthesizes to 1,333.6 um2 of cells, and its floorplan derives a 41.472 x 58.320 um outline at a
52.992 um pitch from the top's cell area budget of 3,255 um2 (run pcs_030's partition was 42.048 x 57.780 um at
53.568 um). The top's own synthesized area, 3,276.4 um2, gave a 53.568 um pitch, and the first top floorplan of this
run had an SRAM column of 12.096 um, over the 12.0 um limit (``floorplan: CONFLICT``). That run was stopped at
global placement. Commit 9d9df95 clamps the top's pitch to the widest on the grid that keeps the column within the
limit:

.. code-block:: text

   floorplan: the areas give a 53.568 um pitch, whose SRAM column would be 12.096 um; pitch 52.992 um
   floorplan: partitions 8 x 41.472 x 58.320 um
   floorplan: die 423.936 x 75.600 um (32049.6 um2), 5.608:1
   floorplan: top region 12162.1 um2, starting 45.42% full
   floorplan: SerDes pitch 52.992 um, SRAM column 11.520 um
   floorplan: south strip 2.16 um, top band 15.120 um

The band is 15.120 um tall, as in run pcs_030, and the die 4.608 um narrower. The east end macro ends at x =
423.368 um, 8 nm past the last row at 423.360 um (the rows end on a whole site), and 0.568 um inside the die.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Outcome
   * - partition, synthesis to views (about 17 minutes)
     - route 671 s with 0 violations; ECO with 0 edits; +91.9 ps setup at SS, +5.4 ps hold at FF
   * - top placement (global placement 530 s)
     - core_clk -0.5 ps at SS on the placement estimate
   * - top tree and route (210 s, 3,965 s)
     - 0 overflowed edges; 0 router violations
   * - top ECO round 1 (1,387 s)
     - 131 nets rerouted (56 touched, 75 moved by the router); -46.5 ps setup, -3.6 ps hold; the trunk balance
       put 16 delay buffers ahead of seven taps (343.0 to 408.7 ps of mean register arrival at SS)
   * - top ECO round 2 (1,340 s)
     - 209 nets rerouted (105 touched, 108 moved); +5.9 ps setup, +4.9 ps hold
   * - top ECO round 3 (1,449 s)
     - 1 net without wires added to the router; 217 nets rerouted (118 touched, 100 moved); +15.6 ps setup, +5.3
       ps hold on the round's own extraction
   * - restore, final, GDS (33, 206, 19 s)
     -

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS unimak_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL unimak_pcs (not signed off): 27 passed; failed: electrical; open: goals; not applicable: frozen,
     antenna, rebuilt, faults, record
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst place13065/A 0.3236 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst place13065/A 0.3236 ns (at most 0.32)
   OPEN  goals        2 of 3 items passed
         fail die_area_um2: 32050 (at most 31000) [open: the released outline ...]

The slew miss is the one that the third ECO round reported after its repairs (``eco: after 1 slew, 0 capacitance
and 0 fanout violations``): its design repair runs ahead of its setup repair, which left this pin. The lock check
passes in this checkout.

.. list-table::
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - setup, func, SS
     - +91.9 ps (``rd_aligned``)
     - +15.6 ps (``u_output.alloc_ptr[2]`` to a clock gate's enable)
   * - hold, func, FF
     - +5.4 ps
     - +5.3 ps (``u_pkt_buffer.write_data[16]`` to a macro's data pin)
   * - setup, shift, SS
     - +130.6 ps
     - +52.5 ps
   * - control-symbol outputs, SS
     -
     - +65.1 ps
   * - clock slew, TT
     - 20.4 ps
     - 40.1 ps
   * - IR drop, worst rail
     - 0.120% (VDD)
     - 0.855% (VSS, 5.99 mV)
   * - power, workload, TT
     - 1.651 mW
     - 38.07 mW (estimate)
   * - coverage, lines and branches
     - 100%, 98.7%
     - 99.3%, 97.7%
   * - mutants, control mutants
     - 26 of 30, 19 of 20
     - 27 of 30, 18 of 20

Mutant survivors: top 13, 16, 29, 107, 110; partition 5, 6, 24, 26, 105. ``make handoff`` was started on this build
and stopped before it packed, to free the cores for the ECO that mends the slew pin; no hand-off was built from this
run.

The project's own scripts on the same databases: the four-state and scan shift simulations of both levels pass;
the Gray-bus report passes (largest 462.4 ps, AHB held read data at SS; widest spread 38.0 ps, the lane write
pointers at SS; AHB request 163.4 ps and held address and write 211.8 ps at SS, against 600 ps); flat timing passes
in both modes at SS and FF (func setup +15.6 ps at SS, hold +5.3 ps at FF and +17.2 ps at SS; shift setup +52.5 ps at
SS; core skew 49.9 ps at SS and 45.5 ps at FF across the hierarchy, 8.5 ps and 8.4 ps inside each partition;
insertion 449.2 ps at SS and 298.7 ps at FF; lane clock skew 31.1 ps and insertion at most 213.4 ps from the
partition's pin at SS); the port budgets pass (closest ``csym_*`` setup +41.2 ps at SS, ``pkt_*`` +91.0 ps). The
floorplan check passes the partition (starting utilization 57.7%) and every channel of the top (11.520 um), and fails
the top's starting utilization (45.4%) and aspect ratio (5.608:1). The lane pin table fails lanes 4 to 7, which stand
11.520 um west of lane 0's offsets. Both are the released outline's known misses (pending list).

SLVT cells, counted on the final databases without taps, fill and decaps: 488 of 8,708 in the partition (5.6%), 1,611
of 27,253 in the top (5.9%).

``make pictures``, ``make port-budgets`` and ``make lane-pins`` wrote the layout pictures, ``doc/port_budgets.rst``
and ``doc/lane_pins.csv`` from this build; ``make lane-pins`` fails, as it must on this outline.

CI
--

``.ci/run`` on a clean clone of 9d9df95 with an empty HOME and ``NUM_CORES=4``: 10 passed, 0 failed. Coverage and
mutants: top 99.3% of lines, 97.7% of branches, 27 of 30 mutants and 18 of 20 control mutants (survivors 13, 16, 29,
107, 110); partition 100%, 98.7%, 26 of 30 and 19 of 20 (survivors 5, 6, 24, 26, 105).

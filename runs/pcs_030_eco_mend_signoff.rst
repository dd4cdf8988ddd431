ECO rounds and sign-off at 028ea3f
==================================

This is ``make signoff`` (``NUM_CORES=8``) at commit 028ea3f in the clone of run pcs_029. Commit 028ea3f mends the
ECO script for a round whose only edits are threshold-voltage swaps: every signal net that has pins to join and no
wire after the incremental global route now goes to the detailed router. The script is an input of every ECO stage,
so the ECO rounds of both levels ran again, and every stage ahead of them kept its inputs.

The mend
--------

The sizing-only third round of run pcs_029 swapped ``_29523_`` and ``place14162`` to SLVT. The incremental global
route took up the wires of their five nets, no net counted as touched, and the round stopped with the nets unrouted.
The same round, run on pcs_029's second-round database with the mended script (``ECO_SETUP_MOVES=sizing``, 5 ps
margin, four threads, outside the build):

.. code-block:: text

   eco: 2 cells resized
   eco: 5 nets without wires after the global route added to the router's nets
   eco: 4 nets rerouted, 5 of them touched by the edits and 1 moved by the router
   eco: 0 router DRC violations
   worst slack max 5.2      (SS, on the round's own extraction; -30.2 before)
   worst slack min 5.0      (FF)

The flow keeps the third round with every move and a 40 ps margin, which ends at +40.7 ps.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Outcome
   * - partition ECO
     - 0 nets without wires, 0 edits, 0 nets rerouted; the database equals run pcs_029's, so the partition's final
       database, GDS and views were kept
   * - top ECO round 1 (1,442 s)
     - 0 nets without wires; 158 nets rerouted (53, 105); -52.1 ps setup, +0.6 ps hold, as in run pcs_029
   * - top ECO round 2 (913 s)
     - -30.2 ps setup, +5.0 ps hold, as in run pcs_029
   * - top ECO round 3 (1,334 s)
     - +40.7 ps setup at SS, +5.2 ps hold at FF; the database equals run pcs_029's, so the restore, final database
       and GDS were kept

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS unimak_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN unimak_pcs (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt,
     faults, record
   OPEN  goals        2 of 3 items passed
         fail die_area_um2: 32167 (at most 31000) [open: the released outline ...]

Every figure of both reports equals run pcs_029's sign-off at 23420e1 but the simulators' run time. Lock is not
applicable in this clone, which has no locked set beside it; ``signoff lock`` passes in the project's own checkout.

.. list-table::
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - setup, func, SS
     - +83.4 ps (``rd_aligned``)
     - +40.7 ps (``u_csym_queue.group_room[0]`` to a clock gate's enable)
   * - hold, func, FF
     - +7.4 ps
     - +5.2 ps (``u_pkt_buffer.write_data[32]`` to a macro's data pin)
   * - setup, shift, SS
     - +129.3 ps
     - +47.1 ps
   * - clock slew, TT
     - 20.2 ps
     - 45.0 ps
   * - IR drop, worst rail
     - 0.209% (VSS)
     - 1.33% (VSS, 9.33 mV)
   * - power, workload, TT
     - 1.640 mW
     - 38.00 mW (estimate)
   * - mutants, control mutants
     - 26 of 30, 19 of 20
     - 27 of 30, 17 of 20

The top's ``rtl`` check notes that 32 of its 17,263 compare points (``u_crc32.term``) rest on 20,000 random cycles and
not on a proof. Mutant survivors: top 13, 16, 29, 106, 109, 110; partition 5, 6, 24, 26, 105.

The project's own scripts on the same databases: the four-state and scan shift simulations, the Gray-bus report
(AHB request 164.6 ps and held address and write 213.2 ps at SS with clock latency, against 600 ps), flat timing in
both modes at SS and FF (core skew 47.3 ps at SS and 41.4 ps at FF, insertion 440.3 ps and 291.1 ps) and the port
budgets (closest ``csym_data[57]`` setup +47.7 ps at SS) pass. The floorplan check fails the top's starting
utilization (45.3%) and aspect ratio (5.71:1), and the lane pin table fails lanes 4 to 7 (11.520 um west), which
are the released outline's known figures (pending list).

``make pictures``, ``make port-budgets`` and ``make lane-pins`` wrote the layout pictures, ``doc/port_budgets.rst``
and ``doc/lane_pins.csv`` from this build. The ``--release`` runs on the same databases
(commit ac30a73, which changes only the hand-off target) give SIGNOFF PASS for the partition (27 checks) and SIGNOFF
FAIL for the top (28 checks pass; the release bars count the open die-area goal as a failure). ``make handoff`` at
ac30a73 wrote the top's views at SS, TT and FF, the SDC of each mode for both levels and the Gray-bus report, and
packed them with the lane pin table, whose four failures its README.txt lists (``handoff: packed, with the lane pin
table's failures in README.txt``); the target then fails, as it must on this outline.

Depths 16 and 24
----------------

With ``EB_DEPTH`` set to 16 and to 24 in scratch copies of 028ea3f and the cases generated for each depth, the
twelve testbench runs pass (``signoff run --only design,bench``: 24 of 24 items at each depth,
``first_beat_cycles`` 15, ``cycles_per_group`` 4.016). These depths are not built or signed off. The bursts that
commits 541d555 and 8405829 add to ``realign`` also pass at both depths; the reset that commit 5db6f64 adds to
``reset_lane`` was tried at depth 28 only.

Testbench after this run
------------------------

Commits 541d555 to 5db6f64 change only the testbench, its generator and cases, and the specification's verification
section, so they do not touch this build. ``make ci`` on a clean clone of 5db6f64 with an empty HOME passed (10
passed, 0 failed), with the same coverage and mutant figures as the sign-off runs above (top 99.3% of lines, 97.7% of
branches, 27 of 30 and 17 of 20 mutants; partition 100%, 98.7%, 26 of 30 and 19 of 20) and the same survivors.

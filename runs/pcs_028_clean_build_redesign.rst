Clean build of the 6:1 outline with slew repair after setup repair
==================================================================

This is ``make signoff`` of the 6:1 outline (the default) in a clean clone with an empty build folder and eight
threads (``NUM_CORES=8``), on a new machine whose cache held no earlier build. It was started at commit 45f0284 at
16:55; its synthesis ran at that commit. At 16:58, during the partition's global placement, it was stopped, the clone
moved to commit 5f0b498, and ``make signoff`` started again. The stages kept from the first start (the syntheses and
the partition's floorplan and scan stitching) have the same inputs at both commits, so every stage up to the top's
route has the inputs of a clean build of 5f0b498. Commits 53cf865 and 5f0b498 changed the route stage only:

* ``ROUTE_REDESIGN``: on the top's 6:1 plans slew, capacitance and fanout are repaired again after setup repair and
  before hold repair, because the routed database of run pcs_026 had 165 slew violations on its extraction and its
  worst path ran through an AO21x1 with 594 ps of slew.
* The repair rounds of the detailed router's last violations run in a session of their own
  (``flow/scripts/route_repair.tcl``) on the database that the route session saves, because in run pcs_027 the
  rip-up in the route session left the same violation twice where the same rip-up in a fresh session cleared it.

Partition and top placement
---------------------------

The partition was built again from its RTL to its views. Its sign-off run comes after the top's final database in
``make signoff`` and had not run when this was recorded. The top's global placement took 975 s, its tree 260 s.

Top route stage
---------------

.. code-block:: text

   global route after the tree: 0 overflowed edges after 64 of 80 extra iterations (as in run pcs_026)
   repair_design (20% margin): 275 slew violations, 82 resized, 445 buffers in 252 nets (as in run pcs_026)
   repair_timing -setup (40 ps margin): 1,830 endpoints, WNS -178.2 ps at the start, -10.7 ps at the end;
     65 buffers, 417 cells resized (144 up, 273 threshold-voltage swaps), 14 pin swaps, 1 clone
   after setup repair: 88 slew, 0 capacitance and 0 fanout violations (no margin)
   second repair_design (20% margin): 59 slew violations, 8 resized, 87 buffers in 57 nets;
     after it 1 slew violation (no margin)
   repair_timing -hold (10 ps margin): 308 endpoints, WNS -71.0 ps at the start, -42.7 ps at the end
     (u_slots.g_lane[4].codeword[24] SI), 17 hold buffers
   detailed route: 28,061 violations after the first pass, 1 from the 17th, 0 after the 20th (1 h 26 min,
     8 threads); no repair round ran; the stage took 12,794 s in all
   after hold repair and legalization, global-route estimate at SS:
     core_clk setup WNS -106.4 ps (u_output.pkt_data[110] D), TNS -1,634.9 ps
     core_clk insertion 299.8 to 508.2 ps, skew 208.4 ps (before the ECO's trunk balance)

The second slew repair found 88 violations that the first had not left: they came with setup repair and with the
incremental global route and legalization after the first repair. It cleared all but one.

Hold delay cells on the worst setup paths
-----------------------------------------

The stage's saved global-route database (``5_1_grt.odb``) was read in one-off OpenROAD sessions at commit 5f0b498
with a placement estimate (setup WNS -120.7 ps, TNS -826.7 ps, hold -1.9 ps on that estimate):

.. code-block:: text

   u_output.head_ptr[1] -> u_output.pkt_data[122] D, slack +26.7 ps on the placement estimate:
     ... OAI21x1 _28303_ -> HB4xp67 hold17004 (108.6 ps) -> AO21x1 _28310_ -> HB4xp67 hold17005 (169.8 ps) -> D
     hold slack through hold17005: +131.5 ps at FF, +302.6 ps at SS
   u_pkt_buffer.read_row[4] -> u_pkt_buffer.u_bank_3_west.u_macro raddr_in[4], slack -120.7 ps:
     HB4xp67 hold16919 and hold16920 on the path, hold slack through them +100.6 and +202.7 ps at FF
   hold cells: 368 after the tree stage, 682 in 5_1_grt.odb

So the worst setup paths carry hold delay cells that no hold check needs on this database. The route stage's hold
repair reports 17 hold buffers, yet the hold cells grew from 368 after the tree stage to 682 in the stage, and why it
left cells with this much hold slack was not found. A one-off procedure that takes out, one at a time with the slack
read again, every hold cell with at least 100 ps of hold slack at FF and at SS took out 99 of the 682 and moved
setup on the placement estimate from -120.7 to -74.8 ps and TNS from -826.7 to -179.0 ps, with hold unchanged at
-1.9 ps. A first trial that took out all 117 cells over 100 ps at once left hold at -7.6 ps.

Commit a193ffe ran that procedure in the route stage before setup repair. Its route stage, started from this run's
tree database with four threads in a one-off session, took out 20 of 368 hold cells there and left setup at
-178.2 ps before repair, as without it: the cells on the worst paths come from the stage's own hold repair, which
runs after setup repair. The session was stopped in setup repair, and commit df86773 took the change out again, so
the flow is the one that this run builds. Where such a removal belongs (after hold repair, with hold repaired again)
was not tried.

Repair session test on the partition
------------------------------------

``flow/scripts/route_repair.tcl`` was run on the partition's ``5_1_grt.odb`` of this build in one-off sessions, with
the detailed router stopped after its first iteration to leave violations (4 threads):

.. code-block:: text

   detailed route to iteration 1: 546 violations, saved
   repair session, round 1 (rip-up of 259 nets, router to iteration 3): 2,558, 207, 127, 0 violations; 5_route.odb written
   second test, router to iteration 0 in the repair: round 1 left 2,558 violations; round 2 moved cells next to
     2,554 of them and stopped at u_eb_write.wr_onehot[25], which legalization put back on its old site
     ("could not be moved off its violation")

The rip-up round works in a fresh session. The cell-moving round ran, moved cells and failed on its own check in a
case with thousands of violations; on the top's case of one violation it has not run.

Routed database, before the ECO
-------------------------------

The first ECO round's own extraction of the routed database (``5_eco_before.spef``), with the functional constraints
and the ECO's port constraints, from the round's log:

.. code-block:: text

   setup core_clk at SS: WNS -135.3 ps, u_output.pkt_data[110] D  (run pcs_026: -185.6 ps)
   hold core_clk at FF: WNS -52.3 ps, u_slots.g_lane[4].codeword[24] SI  (run pcs_026: -43.5 ps at SS)
   111 slew violations, up to 583.5 ps against 320 ps  (run pcs_026: 165)

The hold path is a scan connection: ``u_compactor.group_codeword[296]`` QN drives the SI pin directly, and the two
registers sit under different clock gates (``u_compactor.u_group_gate`` clone 3 from tap 4, ``u_slots.g_lane[4]``
from tap 3). On the placement estimate of the global-route database it reads +29.9 ps at FF; the route stage's hold
repair ended at -42.7 ps on this endpoint on its estimate.

ECO
---

The first ECO round stopped in its long-wire repeater insertion after two repeaters (``invalid command name
"NULL"``): a load pin of the slew report, printed with bare brackets, was looked up by that name in the database,
which escapes them. Commit 237b03c takes the pins and nets from the timer's objects; in a one-off session on the
round's input database and extraction it inserted 35 repeaters. The clone moved to 237b03c and ``make signoff``
started again at 21:50. That ran the partition's ECO again (its database came out the same, so nothing after it ran
again) and then the top's first ECO round. So every stage of this build has the inputs of a clean build of 237b03c.

.. code-block:: text

   round 1 (1,912 s): trunk balance on the extraction, taps at 353.7 to 502.0 ps at SS
     (run pcs_020: 350.2 to 445.0 ps), 0 to 7 delay buffers of 20.4 ps a tap; slew repair; 15 cells resized,
     7 moved; wires of 155 nets taken up, 685 rerouted (531 moved by the router), 0 router violations
   after round 1, on its own extraction: setup -200.5 ps at SS (u_compactor.pending_codeword[31] D),
     hold -38.5 ps (u_output.pkt_sop D), 15 slew violations, the worst 750.6 ps at place14211/A

The taps spread 148 ps on the extraction, against 95 ps in run pcs_020, and the first round's setup is worse than
the routed database's.

.. code-block:: text

   round 2 (1,951 s): slew repair, 7 repeaters; setup repair (5 ps margin) on 1,174 endpoints: 4 buffers,
     198 cells resized (49 up, 149 threshold-voltage swaps); hold repair on 47 endpoints, not all repaired
     (RSZ-0064); 633 nets rerouted (256 touched, 377 moved by the router), 0 router violations
   after round 2, on its own extraction: setup -122.4 ps at SS (u_csym_queue.g_entry[9].symbol[19] D),
     hold -13.5 ps (u_output.pkt_valid D), 8 slew and 1 capacitance violations, the worst slew 677.8 ps at
     hold17295/Y

The third round, which repairs setup by sizing only, was running when this was recorded; it cannot recover 122 ps
by sizing, so the 6:1 outline does not close timing with this flow.

Not run when this was recorded: the end of the top's third ECO round, its final database and GDS, both sign-off runs and the project's own
scripts on the 6:1 outline. The design is not signed off.

Clean build of the compaction and purge change
==============================================

This is ``make signoff`` of the released outline in a clean clone with an empty build folder and eight threads
(``NUM_CORES=8``), for the RTL changes of commits 07c2495 to aaf3a3c and the AHB crossing bound of commit 041ddc4.
It was started three times in the same clone. The stages that a later start kept have the same inputs at the later
commit, so every stage has the inputs of a clean build of the last one, a2c49b4 (and of the commits after it, which
change only the testbench, its cases and the documents).

RTL and constraint changes
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Commit
     - Change
     - Test that fails before it (testbench run)
   * - 07c2495
     - a packet's first beat needs two free descriptors, like its end beat
     - ``stalls``: the packet after 36 one-codeword packets was delivered as its first beat and an errored end
   * - 0f78f41, aaf3a3c
     - every group is compacted one lane pair per cycle; a full beat and the errored end after it go into the packet
       buffer in one write, and into the empty output queue together
     - ``latency``: beats valid after core edge 17 and 18 (RTL of 91f69e1) and 17 (RTL of 0f78f41);
       ``throughput``: ALIGN_LOSS 7 and OVERFLOW 7 at line rate with groups of ``D SOP D D SOP D D SOP``
   * - 0f4e5d8
     - a lane whose buffer dropped a write empties it in search mode before it reports an ALIGN again
     - ``realign``: a beat with lane 2's codeword of group 648 after lane 1's of group 647
   * - 041ddc4
     - the AHB request and its held address and write flag bounded at 600 ps, the Gray-bus report's AHB insertion
       estimate at 300 ps
     -

Each test was run on the RTL before its change and failed as the table gives, and passes on a2c49b4. The fault that
aaf3a3c mends came with 0f78f41: with a lane pair's full beat sent straight to the empty output queue and its errored
end stored, the beats behind it took the way through the macros, three cycles longer, and the last errored end of the
specification's six-beat example was valid 17 core cycles after its group.

Starts
------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Commit
     - Stages run
     - Outcome
   * - f085651
     - both syntheses, the partition to its views, the top to its route stage
     - partition routed with 0 violations, +83.3 ps setup at SS and +7.4 ps hold at FF on its ECO's extraction;
       the top's global route after the tree ended its 30 extra iterations with 3 edges over by one track on M2 and
       M4, all at x 122.6 um in the band above partition 2, and stopped (GRT-0116)
   * - 8e1c363
     - the top's route stage, with 80 extra iterations
     - global route 0 overflowed edges after 32 iterations; setup repair began at -174.5 ps (938 endpoints) and
       stopped when a move relocated the held register ``u_csym_queue.csym_data[46]`` (ODB-0359), as on the 6:1
       outline in run pcs_021
   * - a2c49b4
     - the top from synthesis (the RTL had changed in aaf3a3c), with the 6:1 outline's route settings (held cells
       free during repair, slew repair after setup repair, detailed router ended at 30 iterations)
     - see below

Top route stage
---------------

The top's synthesis, placement and tree on a2c49b4 took 65, about 700 and 235 s. The placement read core_clk -7.1 ps
at SS on its estimate (15 endpoints, -25.9 ps in all), the tree 0 failing endpoints. The route stage took 2,704 s:

.. code-block:: text

   global route after the tree: 0 overflowed edges after 11 of 80 extra iterations
   repair_design (20% margin): 163 slew violations, 48 resized, 265 buffers in 141 nets
   repair_timing -setup (40 ps margin): 1,346 endpoints, WNS -106.2 ps at the start (u_compactor.beat_low[34]),
     met within the margin at the end
   after setup repair: 0 slew, 0 capacitance and 0 fanout violations; second repair_design: 9 slew violations
     with its 20% margin, 16 buffers
   repair_timing -hold (10 ps margin): 159 endpoints, 8 hold buffers, -16.1 ps left at FF
     (u_compactor.group_codeword[408] SI, RSZ-0064)
   after legalization, global-route estimate: core_clk setup +36.3 ps at SS, hold -16.1 ps at FF, core skew
     116.7 ps at SS before the ECO's trunk balance
   detailed route: 19,561 violations after the first pass, 0 after the ninth (29 min 30 s, 8 threads);
     no repair round ran

Top ECO
-------

Each figure is the ECO's own, on the extraction of the database before or after the round.

.. list-table::
   :header-rows: 1

   * - Round
     - Edits
     - Setup, worst (ps, SS)
     - Hold, worst (ps, FF)
     - Slew pins
     - Nets rerouted (touched, moved by the router)
   * - routed database
     -
     - -16.5
     - -2.9
     - 12
     -
   * - 1: trunk balance (taps 353.1 to 392.1 ps at SS, 10 delay buffers of 20.3 ps), slew repair
     - 1 resized, buffers for slew
     - -52.1
     - +0.6
     - 0
     - 158 (53, 105)
   * - 2: setup and hold (5 ps margin)
     - 21 resized, 11 hold buffers
     - -30.2
     - +5.0
     - 0
     - 70 (56, 16)
   * - 3, sizing only (commit a2c49b4)
     - 2 threshold-voltage swaps
     - stopped
     -
     -
     - 5 (0, 5)
   * - 3: setup and hold with every move (40 ps margin, commit 23420e1)
     - 1 added, 51 resized
     - +40.7
     - +5.2
     - 0
     - 300 (59, 241)

The trunk's taps spread 39 ps at SS after the first round's balance (pcs_020: 95 ps). The second round's repair ended
at +5.0 ps on its own timing, and its extraction read -30.2 ps on this path:

.. code-block:: text

   u_output.head_ptr[0]$_SDFF_PN0_/QN (SDFHx4)     fanout 9    93.7 ps   489.9
   place14164/Y (BUFx5)                            fanout 14   65.6 ps   555.5
   load_slew15782/Y (BUFx6f)                       fanout 15   50.4 ps   605.9   slew 124.1
   place14163/Y (BUFx5)                            fanout 20  196.4 ps   802.3   slew 109.5
   place14162/Y (BUFx3)                            fanout 31  155.8 ps   958.0   slew 186.3
   _29523_/Y (AO21x1)                                         181.9 ps  1139.9   slew 222.8
   u_output.pkt_data[21]$_DFF_P_/D                                      1233.8   slack -30.2

The select of the output queue's four entries drives the multiplexer of every output bit, and the tree that the
repairs built for it ends in two stages of 186 and 223 ps of slew. The third round, by sizing only, swapped
``_29523_`` and ``place14162`` to SLVT and then stopped on its own check: the incremental global route had taken up
the wires of the five nets on the two cells, no net counted as touched, so the detailed router did not run, and the
nets were left unrouted (``eco: no net to route``, then ``nets left unrouted``). The third round now repairs with
every move and a 40 ps margin, which covers the 35 ps by which the second round's edited nets, timed as bare pins,
read better than their extraction (commit 23420e1, a change of the round's command only, so the first two rounds
were kept). ``flow/scripts/eco.tcl`` was mended for a round of swaps alone in commit 028ea3f (run pcs_030).

Sign-off at 23420e1
-------------------

The third ECO round of commit 23420e1 took 1,465 s and ends at +40.7 ps setup at SS and +5.2 ps hold at FF on its
own extraction, with 0 slew violations; the top's final database and GDS followed. The sign-off steps of that
``make signoff`` were cut off when the session that started them ended, and ran again in the same clone (every
earlier stage kept, inputs unchanged):

.. code-block:: text

   SIGNOFF PASS unimak_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL unimak_pcs (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt,
     faults, record
   FAIL  goals        2 of 3 items passed
         fail die_area_um2: 32167 (at most 31000)

The top's run failed rather than stayed open because the pending list of that commit named the die-area miss under a
key of the project's own, not under the sign-off item ``unimak_pcs:goals:die_area_um2`` (mended in commit 028ea3f).
Every other check of the top passed: setup +40.7 ps at SS (``u_csym_queue.group_room[0]`` to a clock gate's enable),
hold +5.2 ps at FF (``u_pkt_buffer.write_data[32]`` to a macro's data pin), 0 slew and capacitance violations, IR
drop 1.33% (VSS), drc, lvs, equiv, gatesim, crossings, clocks and power (38.0 mW, estimate).

The project's own scripts on the same databases: four-state simulation and scan shift simulation pass on both
levels, the Gray-bus report passes (AHB request 164.6 ps and held address 213.2 ps at SS, against 600 ps), flat
timing passes in both modes at SS and FF (func: setup +40.7 ps at SS, hold +5.2 ps at FF; core skew 47.3 ps at SS),
the port budgets pass at SS and FF (closest: ``csym_data[57]`` setup +47.7 ps at SS). The floorplan check fails on
the top's starting utilization (45.3%) and aspect ratio (5.71:1), and the lane pin table fails on lanes 4 to 7
(11.520 um west), both known figures of the released outline. Run pcs_030 is the same build's ECO rounds and sign-off
again at commit 028ea3f, with the ECO script mended for a round of swaps alone.

Function checks: the sign-off runs above include design, bench, coverage and mutants on both levels; the top
reads 99.3% of lines, 97.7% of branches, 27 of 30 mutants and 17 of 20 control mutants, the partition 100%, 98.7%,
26 of 30 and 19 of 20; ``first_beat_cycles`` 15 and ``cycles_per_group`` 4.016.

Review of the change
--------------------

Working the change through by hand and in a trial bench found the fault that aaf3a3c mends (the six-beat example at
17 cycles). No other fault was found in the two-beat pairs (every lane kind against every packet state), the full
rule with the new flag, refusal and skipping, the descriptor head, the CRC and counter events, or the purge at depth
28. Not checked then: the purge at depths 16 and 24 by simulation (run afterwards, see run pcs_030), a purge set in the cycle of a start decision, resets
during a purge, and the flag under a directed descriptor or data stall.

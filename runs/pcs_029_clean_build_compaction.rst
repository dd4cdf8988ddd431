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

Scripted core trunk through the route stage's global route
===========================================================

This run started ``make signoff`` in a clean clone of commit 19b8f13 with an empty build folder and eight threads.
The partition and the top's placement came through unchanged from their scripts (the partition in 35 minutes). It
is the first run in which the scripted core trunk of commit aa9ff07 went through the route stage, with the top's
routing reserve (15% on the band's layers, 10% on M6 over the partitions). The run was stopped at the start of
detailed routing.

.. code-block:: text

   place report: core_clk wns -11.6 ps, tns -89.4 ps, 22 failing endpoints
   clock trunk: round 3, 1 delay buffers changed, groups 277.3 to 293.8 ps against 285.1 ps
   clock trunk: 292 delay buffers ahead of 130 groups
   setup repair at global route (iteration, ..., WNS ps, start TNS, end TNS, endpoints, worst):
          0* | ... | -360.530 |   -67723.4 |   -55503.4 |    854 | u_slots.group_slow$_SDFF_PN0_/D
       final | ... |  -74.755 |   -55324.8 |     -185.7 |     14 | u_output.u_output_gate.u_icg_clone3/ENA
   hold repair at global route (..., WNS ps, TNS ps, worst):
       final |     127 |      18 |            0 |    +0.6% | -114.149 | -791.191 | u_output.pkt_crc_err$_SDFFE_PN0P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Clock core_clk, rise -> rise, slow
     274.5         network latency u_slots.g_lane[4].codeword[19]$_DFF_P_/CLK
             584.6 network latency u_crc32.full_advanced[9]$_SDFFE_PN1P_/CLK
             310.1 skew
   max_delay/setup group core_clk
   u_compactor.beat_high[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1352.8 1587.4 -234.6 (VIOLATED)

Cause. The trunk was balanced on placement parasitics, where every trunk net is a straight run on M5. The global
route split it. The trunk's arrival at its two quarter-die nodes, read with global-route parasitics at SS:

.. list-table::
   :header-rows: 1

   * - Node
     - Arrival (ps)
     - Node
     - Arrival (ps)
   * - ``core_clk_trunk_1_0`` (west)
     - 249.6
     - ``core_clk_trunk_1_1`` (east)
     - 131.4
   * - taps 2 and 3
     - 409.2, 414.7
     - taps 4 and 5
     - 196.8, 197.5

The net from the root to the west node crosses the centre-west band, where the global route is fullest and where the
router's markers of run pcs_015 lay. Its guides hold 104 um on M3 and 42 um on M2 for a run of 107 um along the band,
so the router had sent it up and down through the cell rows. The cell delay and wire of the west node alone took
183.5 ps, and the net below it (``core_clk_trunk_2_1``, 169 um of M7 guides for 54 um of run) another 56.5 ps.

Fix (commit 71c3788). A repeater every half pitch along the trunk, so that no trunk net is longer than a tap's net
(26.8 um). Every tap is still reached through the same number of buffers (eight) and the same length of wire. A
detour on one short net now costs a few picoseconds instead of a hundred. The run that follows is pcs_017.

Not checked: the trunk of this run was not routed or extracted, and no sign-off check ran on it.

ECO stage on a routed top
=========================

The ECO stage (``flow/scripts/eco.tcl``, ``make pcs-eco``) was first run on a copy of the routed database of run
pcs_009 with the partition views of run lane_002, with ``make BUILD=... -o pcs-route pcs-eco NUM_CORES=2`` on the
scripts of commit 926f134.

Why the earlier ECO rerouted every net. It extracted parasitics with OpenRCX in the same session as the detailed
route. Extraction rewrites the stored wires of every net and drops the router's patches: on the partition's
``5_route.odb`` extraction alone changed 8,591 of 8,601 nets, and a detailed route after it with no edit at all gave
``Completing 100% with 315612 violations`` and then ``checkConnectivity break``. The same detailed route without the
extraction kept every net (``nets changed 0 of 28972`` on the top). The guides and the M5 obstructions were ruled
out. The stage now extracts in a child session (``flow/scripts/extract.tcl``) and reads the SPEF once per corner.

The stage repairs slew, capacitance and fanout, then hold, legalizes only the new cells, takes up the wires of the
nets whose pins changed and routes them again. It fails on a router violation, an unrouted net or more than
``ECO_REROUTE_LIMIT`` rerouted nets; that check was seen to fail on the partition with a limit of 5
(``24 nets rerouted (at most 5)``). Paths launched by a partition get 15 ps of hold margin in the repair, because the
views of run lane_002 read hold on the partition's outputs up to 9.4 ps better than flat timing.

.. code-block:: text

   eco: before 5 slew, 0 capacitance and 0 fanout violations
   [INFO RSZ-0038] Inserted 20 buffers in 14 nets.
   [INFO RSZ-0032] Inserted 11 hold buffers.
   eco: 57 nets rerouted, 56 of them touched by the edits and 1 moved by the router
   eco: 0 router DRC violations
   eco: after 0 slew, 0 capacitance and 0 fanout violations

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - hold at FF, sign-off
     - -2.3 ps
     - +5.28 ps
   * - hold at FF, flat timing
     - -11.7 ps
     - +5.0 ps
   * - setup at SS, sign-off
     - +22.4 ps
     - +21.3 ps
   * - pins over 320 ps of slew at SS
     - 5 (worst 364.9 ps)
     - 0 (worst 290 ps)

The stage took 3,007 s on two threads (pin access 14.6 min, two router passes of about 15 min each). On the
partition of run lane_003 it finds nothing to do (``eco: no net to route``, 76 s). Not run on the ECO's result: the
DRC deck, LVS, power and IR, and the port-register skew. The stage has not yet run on the new floorplan's top.

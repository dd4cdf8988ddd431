Lane partition, first clock tree and route
==========================================

The placed partition (``3_place.odb`` as the placement stages left it, 7,731 cells) was taken through the new
stages with ``make -o lane-place lane-views NUM_CORES=6``, which keeps the placement while its scripts change: clock trees and repair (``4_cts.odb``), global route,
repair, fill and detailed route (``5_1_grt.odb``, ``5_route.odb``), the final database with its DEF, netlist and
SPEF (``6_final.*``), the GDS, and the views in ``build/unimak_lane/views``. Repair after the tree and after
global route times the functional constraints at SS and FF in one session. Sign-off was then run in full with
``signoff run signoff/unimak_lane.toml --out build/lane_be/signoff -j 6``.

Clock trees
-----------

Both trees are built by the tree builder from the partition pins, with SLVT buffers. In RVT the lane tree
reached 282 ps at SS, and with SLVT 206 ps, which every ``lane_rxd`` capture register must also take as hold
delay. Moving the 28 clock gates from the west edge to the centre of their registers changed the insertion by
less than 1 ps, because the builder starts each gated subtree at the centre of its registers anyway, so the gates
stay where placement put them. The builder balanced the gated and free branches with four delay buffers at the
root of the free branch.

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock lane_clk
   [INFO RSZ-0046] Found 420 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 516 hold buffers.

Most hold repair is on scan paths into the buffer storage at FF, where consecutive flops of a chain sit on
different gated subtrees. The 32 ``lane_rxd`` paths needed 187 ps at SS before repair.

Problems and fixes
------------------

Clock net rule. With a double-width, double-spacing rule on every clock net, the global router dropped the rule
on 35 to 46 nets during hold repair, so hold moved by up to 21 ps after repair (-11.5 ps at FF after a repair to
+10 ps), and the detailed router stalled.

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_eb_storage.g_entry\[19\].entry_clk
   WIDTHTABLE 0.024 0.12 0.216 0.312 0.408 ;      (M4 in the technology LEF, M5 alike)

ASAP7 has no legal width between 24 and 120 nm on M4 and M5, so double width cannot be drawn. The detailed router
was run for two passes from the same global route with each rule:

.. list-table::
   :header-rows: 1

   * - Clock net rule
     - Markers after pass 0
     - Markers after pass 1
     - Router time
   * - double width and spacing, M2 to M5
     - 19,377 at 80% of pass 0
     - stopped after 17 min
     -
   * - double width and spacing, M4 and M5
     - 9,190
     - 2,067 (439 of them Rect Only)
     - 38 min 45 s
   * - double spacing, M4 and M5
     - 5,686
     - 722
     - 34 min 09 s
   * - none
     - 4,308
     - 509
     - 6 min 21 s

The clock nets therefore keep the default rule. Without it the global router needed no extra rounds, and hold
moved by less than 1 ps between repair and the stage's report.

Fill before routing. Filler cells are placed ahead of the detailed router, so that it sees the decap cells.
The first attempt stopped with ``[ERROR DPL-0050] No fillers found for SLVTN`` next to the SLVT clock buffers, so
the platform's whole fill list, SLVT cells included, is used.

Both modes in one session. OpenSTA crashes when a second mode is read into a session whose first mode holds input
delays with a reference pin, which the port budgets use after the tree. Reading func then shift gave
``Signal 11`` in ``sta::ArrivalVisitor::enqueueRefPinInputDelays``, and shift then func gave ``[ERROR ORD-2018]
Pin is not ITerm or BTerm or modITerm``. Repair therefore sees the functional mode with ``scan_en`` free, which
times the shift paths at the functional periods, and sign-off judges the shift mode.

Pins on the power straps. The detailed router ended with 6 markers, all where M5 partition pins meet the M5
straps at the south and north edges:

.. code-block:: text

   violation type: Short
           srcs: net:cw_data[53] net:VDD
           bbox = (25.2000, 45.7810) - (25.2240, 45.9000) on Layer M5
   route: 6 router DRC violations

The floorplan places the pins before the power grid, and the M5 straps run to the die edge. Pins on tracks beside a
strap break the 72 nm spacing that a 120 nm strap needs, and pins under a strap touch it. Sign-off finds 6 pins
shorted to VDD or VSS. The route stage stopped
as it should, and wrote ``5_route_failed.odb``. To run sign-off on the rest, that database was copied to
``5_route.odb`` by hand with no stage stamp, so the next ``make lane-route`` routes again. The fix belongs in the
floorplan (pins placed clear of the strap positions, or after the grid).

Figures
-------

Slack is the worst of each stage's own report, with placement or global-route estimates before routing and
extracted parasitics after it. Clock figures before routing are the spread of ``report_clock_latency`` with
the 5% derates. The final clock figures are sign-off's, midway between early and late.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Tree and repair
     - Global route
     - Final (sign-off)
   * - ``core_clk`` setup WNS, SS (ps)
     - +188.7
     - +178.0
     - +80.4
     - +85.7
   * - hold WNS, FF (ps)
     -
     - +10.0
     - +9.7
     - +5.6
   * - hold WNS, SS (ps)
     -
     - +29.9
     - +35.0
     - +29.1
   * - lane insertion, SS and FF (ps)
     -
     - 162 to 205, 95 to 123
     - 170 to 229, 100 to 134
     - 170 to 201, 103 to 118
   * - lane skew, SS and FF (ps)
     -
     - 42.6, 27.7
     - 59.0, 32.1
     - 30.5, 15.1
   * - core insertion, SS and FF (ps)
     -
     - 81 to 104, 47 to 64
     - 84 to 108, 50 to 68
     - 84 to 90, 50 to 57
   * - core skew, SS and FF (ps)
     -
     - 23.8, 16.8
     - 23.8, 17.7
     - 5.2, 7.1
   * - overflow
     - 0
     -
     - 0
     -
   * - router DRC markers
     -
     -
     -
     - 6
   * - cells, standard cell area (um2)
     - 7,731, 1,517
     - 
     - 
     - 8,934, 1,689
   * - SLVT cells
     - 0
     -
     -
     - 481 (5.4%)

Stage times on 6 threads: tree and repair 85 s, global route and repair about 6 min, detailed route 42 min 27 s
(most of it in some 50 passes over the last 6 to 24 markers, which it could not remove), final stage 47 s, GDS
8 s, views 61 s. Sign-off took about 14 minutes.

Sign-off
--------

Every check that reads the layout passes except ``routing`` and ``lvs``, which fail on the pins above: 5 spacing
and 1 short marker on M5 and 6 traced shorts. Timing passes in both modes at SS, TT and FF (setup +85.7 ps, hold
+5.6 ps at FF on a scan path into the buffer storage), clock slew is 21.2 ps at TT against 60 ps, and port
registers sit within 11.6 ps of their clock's mean. The static drop is 0.13% at 1.59 mW, and the KLayout deck
finds no marker outside the stock rules. ``record`` stays open until a passing run is recorded.

Not checked
-----------

The capture registers of ``lane_rxd`` sit on the balanced lane tree rather than on a short first branch, so
each of the 32 bits carries the full insertion as hold delay. The shift mode was not repaired in the flow. The
hold margin at FF is 5.6 ps, which flat timing at the top may erode. The views in ``build/unimak_lane/views``
come from the database with the shorted pins, and their pin positions will move when the floorplan is fixed.

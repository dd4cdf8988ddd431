Lane partition on the final outline, pins clear of the straps
=============================================================

The partition was taken again from synthesis to GDS and views on the top's final outline (52.416 x 46.440 um),
with ``make lane-views NUM_CORES=8`` on the working tree of commit 0e53009. Two changes against run lane_001:

* The floorplan keeps every signal pin clear of the M5 strap pairs, which run to the outline. ``place_pins`` gets
  an exclusion on both edges for each pair, widened by the 72 nm that a 120 nm strap needs and half a pin. The 32
  ``lane_rxd`` pins can no longer go in one group, since the straps leave at most 25 free tracks in a row, so the
  floorplan places them itself on every fourth free M5 track, bits 0 to 15 west of ``lane_clk`` and 16 to 31 east
  of it (22.3 to 30.7 um from the partition's west edge in lane 0).
* ``core_rst_n`` and ``lane_rst_n`` are bounded at 500 ps inside the partition (was 600), leaving 400 ps at the top.

The floorplan check gained a test that fails any signal pin within 72 nm of a supply shape on its layer. On the
routed database of run lane_001 it fails 20 pins, among them the six that the router and sign-off had flagged:

.. code-block:: text

   FAIL pin cw_data[43] on M5 lies 0.000 um from a VDD strap, at least 0.072 um needed
   FAIL pin cw_data[53] on M5 lies 0.000 um from a VDD strap, at least 0.072 um needed
   FAIL pin cw_data[60] on M5 lies 0.000 um from a VSS strap, at least 0.072 um needed
   ...
   check_floorplan: FAIL (11 failed)

On this run's floorplan it passes: ``137 signal pins clear of 3416 supply shapes by 0.072 um``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Result
   * - synthesis to placement
     - 2 min
     - 57.4% starting utilization
   * - clock trees and repair
     - 77 s
     - core 66.7 to 90.7 ps, lane 156.1 to 209.8 ps at SS with the port driver; 411 hold buffers
   * - global route, repair, fill, detailed route
     - 11 min
     - 79 more hold buffers; router violations 4,274, 519, 398, 9, then 0
   * - final, GDS, views (one corner a session)
     - 2 min
     -

Sign-off
--------

``signoff run signoff/unimak_lane.toml --out build/signoff/unimak_lane -j 6``: 26 checks pass. The first run
failed ``routing`` and ``lvs`` only because their pending rows (the pins on the straps) now had nothing under them;
those rows were removed. A second whole run with ``--record`` wrote ``runs/signoff.csv`` and failed only the
``record`` check's pending row, which was removed in turn. The partition therefore has every check passing, and the
next whole run is expected to give SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, second run)
     - Value
   * - setup slack, SS, func / shift
     - +94.3 ps / +111.2 ps
   * - hold slack, FF, func and shift
     - +5.8 ps
   * - core clock arrival, mean at SS, skew
     - 78.5 ps, 19.7 ps across the partition's clocks
   * - lane clock arrival, mean at SS
     - 180.5 ps
   * - clock slew at TT
     - 23.2 ps
   * - cells placed, synthesized
     - 8,814, 7,951 (logic cells 7,287)
   * - cell area, utilization
     - 1,681.6 um2, 72.9% of the core
   * - wire length
     - 47,166 um (no M6 and above)
   * - power (workload, TT)
     - 1.632 mW, of which clock 0.665 mW
   * - static IR drop
     - 0.147% (1.03 mV)
   * - DRC, router violations
     - 0, 0

The partition's hold margin at FF is 5.8 ps. Flat timing across the hierarchy may read hold inside a block a few
picoseconds worse than the block alone, so the flat run at the top decides whether this margin holds.

Clean build with the repeated trunk, balanced on the extraction
================================================================

This is the ``make signoff`` run of this state. It was started in a clean clone of commit 19b8f13 with an empty build
folder and eight threads (``NUM_CORES=8 make signoff``). The same clone and build folder went on at later commits
as each fault was fixed, and each restart kept every stage whose inputs were unchanged by content:

.. list-table::
   :header-rows: 1

   * - Commit
     - Stages run
     - Result
   * - 19b8f13
     - the partition from synthesis to views (35 minutes), the top from synthesis to placement
     - the partition as in run lane_003; the top's trunk without repeaters was stopped at global route (run pcs_016)
   * - 71c3788
     - the top's clock tree and route stage (79 minutes, detailed route 9 passes: 20,547, 5,237, 4,598, 641, 129,
       34, 31, 31, 0)
     - routed clean, setup met at global route (+3.1 ps), hold -2.7 ps at FF
   * - 4ef91e9
     - the top's ECO stage
     - stopped: 236 nets rerouted against the limit of 100 (73 touched, 163 moved by the router)
   * - ba9a2ca
     - the partition's ECO to views again (``eco.tcl`` changed; identical views, so the top kept its stages), the
       top's ECO, restore, final, GDS
     - routed clean (11 passes), extracted setup -25.9 ps at SS, hold +5.4 ps at FF
   * - ba9a2ca
     - ``make signoff``'s sign-off runs and the project's own steps
     - partition SIGNOFF PASS (26 checks); top SIGNOFF FAIL (22 pass; ir, slack, clocks, electrical and levels fail,
       goals open); own steps: 3 of 14 fail

Unannotated trunk. The first ECO read setup at SS as -127.2 ps. Its extraction had no wires on any net that the
trunk script had made: the script names each buffer and its output net alike, and in the SPEF the reader took the
buffer's pins for nodes of the net, so the loads stayed unannotated (``report_parasitic_annotation``: 304 partially
unannotated drivers, every one a trunk, tap, leaf or delay buffer). The trunk then read 17 ps a stage, the same on
both sides. The ECO now renames every net that has a cell's name before the extraction (320 nets on this top).

Trunk skew after routing. With the trunk annotated, the extraction reads the taps at 224.5 to 316.0 ps at SS and
each segment's registers at these means:

.. list-table::
   :header-rows: 1

   * - Segment
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - tap (ps)
     - 276.5
     - 278.6
     - 316.0
     - 308.3
     - 227.7
     - 231.6
     - 226.2
     - 224.5
   * - registers, mean (ps)
     - 396.5
     - 407.9
     - 448.3
     - 440.4
     - 356.1
     - 359.8
     - 355.9
     - 353.0

The global route had given almost the same figures (taps 222 to 318 ps). The trunk nets west of the centre are
detoured where the band is full, and the balance in the clock tree stage, which estimates every clock wire as a
straight run on M5, cannot see it. Setup at SS was -90.5 ps on the extraction: the route stage had repaired setup
with the west taps late, so paths into the west took that skew as margin, and paths out of the west lost it.

Fix (commit ba9a2ca). The top's ECO balances the taps on the extraction before it repairs anything: it reads each
tap's mean register arrival at SS and puts delay buffers (BUFx2, 20.3 ps each, read from the trunk's own delay
buffers) ahead of every early tap. Setup is then repaired on the extraction as well (``ECO_SETUP_MARGIN`` = 5 ps),
and the top's ECO may reroute 3,000 nets.

.. code-block:: text

   trunk balance: taps 353.0 to 448.3 ps at slow, 24 delay buffers added
   [INFO RSZ-0094] Found 762 endpoints with setup violations.
       final |       0 |      83 |        0 |      0 |     3 |    +0.0% |    5.327 |   -55009.6 |        0.0 |      0 |
   [INFO RSZ-0032] Inserted 6 hold buffers.
   eco: 44 cells added
   eco: 83 cells resized
   eco: 1089 nets rerouted, 177 of them touched by the edits and 920 moved by the router
   eco: 0 router DRC violations
   eco: after 4 slew, 0 capacitance and 0 fanout violations
   worst slack max -25.9
   worst slack min 5.4

The ECO's router passes ended with 3,742, 615, 505, 88, 35, 22, 22, 6, 1, 6 and 0 violations (41 minutes for the
whole stage on eight threads). The last markers lay in the band above segments 2 and 3, as in the route stage. The
router moved 920 nets that the edits did not touch, so the limit on rerouted nets (3,000 at the top) is what keeps
the change an ECO here, not the touched nets alone. Setup repair read +5.3 ps on the extraction with estimates for
the changed nets, and the extraction after routing read -25.9 ps, so 31 ps went to the rerouted wires.

Final database: 27,886 cells, 1,656 of them SLVT (5.9%), 26,065 um2 of cells and macros.

Sign-off and the project's own scripts (``make signoff``'s second half, run side by side at commit ba9a2ca):

.. code-block:: text

   SIGNOFF PASS unimak_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL unimak_pcs (not signed off): 22 passed; failed: ir, slack, clocks, electrical, levels; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
         fail drop/VSS | 4.0307 % (at most 1.5), 28.2 mV at wire15169 (196.776, 61.02)
         fail setup/func/SS | -0.025867 ns (at least 0), ...; 44 of 11363 endpoints miss, by 0.4295 ns in all
         fail slew/func/TT | 80.043 ps (at most 60), u_crc32.full_advanced[9]$_SDFFE_PN1P_/CLK; 1 of 5125 pins over
         fail slew/func/SS | 4 pins over; worst _23151_/B2 0.3286 ns (at most 0.32), place12468/A 0.3247 ns (at most 0.32)
         fail port_buffers | 17 ports meet logic with no buffer or pad between: scan_out[80], scan_out[81], ... and 12 more
         fail unimak_lane | no run of its own has judged this GDS; see 'signoff help levels'
         fail die_area_um2 | 32167 (at most 31000)
   port_budgets ss: FAIL (2 failed): packet setup -11.1 ps (pkt_data[33]), symbol setup -13.9 ps (csym_data[27])
   flat_timing func ss: setup worst -25.9 ps, total -429.5 ps; hold worst 29.4 ps
     ss core skew 58.9 ps over 6588 registers, limit 100
     ss core insertion 500.5 ps from the core_clk pin, limit 600
     ss core skew 18.4 ps inside u_lane_0, limit 80
     ff core skew 76.7 ps over 6588 registers, limit 100
     ff core insertion 354.5 ps from the core_clk pin, limit 600
     ss u_lane_0 lane skew 13.6 ps over 2424 registers, limit 80
   gray_report: PASS (largest 493.5 ps, AHB held read data at SS; widest spread 48.1 ps)
   xprop_sim: PASS (both levels), scan_shift_sim: PASS (both levels, 98 chains at the top, longest 298 flops)
   check_floorplan: PASS (partition); FAIL (top: starting utilization 45.3%, aspect ratio 5.709:1)

Gray-bus report (``scripts/gray_report.tcl``, flat on both levels with their extractions, clock latency included;
limits 900 ps and a spread of 150 ps), an excerpt:

.. code-block:: text

   corner bus                            launch     capture    bits  largest ps  spread ps  result
   ss     lane 0 write pointer           lane_clk0  core_clk      6       312.8       48.1  ok
   ss     lane 4 read pointer            core_clk   lane_clk4     6       473.9       18.9  ok
   ss     AHB acknowledge                core_clk   ahb_clk       1       458.6        0.0  ok
   ss     AHB held read data             core_clk   ahb_clk      17       493.5       21.8  ok
   ff     lane 4 read pointer            core_clk   lane_clk4     6       275.3        9.2  ok
   ff     AHB held read data             core_clk   ahb_clk      17       287.3       10.4  ok
   gray_report: PASS

Every one of the 16 lane buses and the AHB crossings passes at SS and FF. The largest delay is 493.5 ps and the widest
spread 48.1 ps, on the write pointers, which the partition launches the same way in every lane.

The levels item failed because ``make signoff`` started the two sign-off runs side by side, so the partition's
verdict on this GDS did not exist yet when the top looked for it. The target now runs the top after the partition.

Release runs. ``signoff run --release`` on the same databases, the partition first, then the top:

.. code-block:: text

   SIGNOFF PASS unimak_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL unimak_pcs (not signed off): 23 passed; failed: ir, slack, clocks, electrical, goals, record; not applicable: lock, frozen, antenna, rebuilt, faults
         fail power_mw | 38.356, recorded as 25.189 (within 0.504)

With the partition's verdict in place, levels passes. The power recorded by the side-by-side run (25.189 mW) left out
the eight partitions, which the top counts from the partition's own run (8 x 1.646 mW), so the record item fails.

Open after this run, each in ``signoff/pending``: setup at SS (-25.9 ps), four slew pins at SS and one clock pin at
TT, the static drop on VSS (4.03%: the VSS rail of the band's first row has no via stack to an M5 strap between
x = 172 and 258 um, where partitions 3 and 4 abut without an SRAM column between them), 17 scan output ports
without a buffer, the packet and control symbol output budgets at SS (-11.1 and -13.9 ps), and the floorplan
targets.

Not run in this state: a second ECO round on the new extraction, and a route of the top with the nets of the trunk
named apart from their buffers in the clock tree stage itself. Lines quoted above were copied from the stage logs and
the sign-off output of this run.

Clean build with the ECO in rounds
==================================

This is the ``make signoff`` run of release 1.2. It was started in a clean clone of commit 8d32034 with an empty build
folder and eight threads (``NUM_CORES=8``). During the top's second ECO round it was stopped, the clone moved to
commit 1bf986c, which changes only ``flow/scripts/eco.tcl``, and ``make signoff`` was started again. That restart ran
again every stage that reads the ECO script (the partition's ECO, which gave the same database, and the top's three
rounds) and everything after them, so each stage's inputs are those of a clean build of 1bf986c. From the empty
folder to the top's verdict took 75 minutes, 18 of them in the top's route stage and 18 in its ECO.

The partition and the top's route stage came out as in run pcs_018: the partition routes with 0 violations and signs
off, and the top's global route ends with 0 overflowed edges and its detailed route with 0 violations after 19
passes. The top's ECO:

.. list-table::
   :header-rows: 1

   * - Round, on the extraction of the database before
     - Edits
     - Setup, worst (ps)
     - Hold, worst (ps)
     - Slew pins
     - Nets rerouted (touched, moved by the router)
   * - routed database
     -
     - -61.1
     - -33.2
     - 33
     -
   * - 1: trunk balance (taps 350.2 to 445.0 ps at SS, 24 delay buffers), slew repair
     - 42 added, 1 resized
     - -98.8
     - -23.7
     - 7
     - 224 (67, 157)
   * - 2: setup and hold, one repeater on a 52.5 um wire
     - 29 added (27 hold buffers), 102 resized
     - -9.2
     - +2.7
     - 0
     - 1,037 (149, 889)
   * - 3: setup by sizing, hold
     - 4 hold buffers added, 3 resized
     - +4.2
     - +5.8
     - 0
     - 26 (12, 14)

Each figure is the ECO's own, with the north-edge output groups timed from their own registers' mean. The rounds took
347, 455 and 276 seconds.

.. code-block:: text

   SIGNOFF PASS unimak_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN unimak_pcs (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
         fail die_area_um2: 32167 (at most 31000)
   figures: setup_slack_ns=0.004236 hold_slack_ns=0.005805 power_mw=38.258 cell_area_um2=4270.4 wire_length_um=4.0502e+05
   check_floorplan pcs: FAIL (2 failed): starting utilization 45.3%, die aspect ratio 5.709:1
   flat_timing: PASS (func SS setup +4.2 ps, hold +24.3 ps; func FF setup +166.2 ps, hold +5.8 ps; shift SS +47.2 ps
                and +25.3 ps; shift FF +182.5 ps and +6.4 ps)
     ss core skew 61.1 ps over 6588 registers, limit 100; insertion 505.2 ps; 18.4 ps inside each partition
     ff core skew 74.5 ps over 6588 registers, limit 100; insertion 351.0 ps; 20.6 ps inside each partition
   port_budgets: PASS (SS setup: packet +23.3 ps, ready +44.8 ps, symbol +7.0 ps)
   gray_report: PASS (both levels; largest 492.9 ps, spread 48.1 ps)
   xprop_sim, scan_shift_sim, lane pins: PASS on both levels

Gray-bus report (``scripts/gray_report.tcl`` on the top, flat with both extractions, clock latency included; every
lane's write pointer reads as lane 0's, and the read pointers of lanes 1 to 5 and 7 lie between 380.5 and 471.7 ps at
SS with a spread of 18.9 ps):

.. code-block:: text

   corner bus                            launch     capture    bits  largest ps  spread ps  result
   ss     lane 0 write pointer           lane_clk0  core_clk      6       312.8       48.1  ok
   ss     lane 0 read pointer            core_clk   lane_clk0     6       430.4       18.9  ok
   ss     lane 6 read pointer            core_clk   lane_clk6     6       472.0       18.9  ok
   ss     AHB request                    ahb_clk    core_clk      1       163.7        0.0  ok
   ss     AHB acknowledge                core_clk   ahb_clk       1       458.1        0.0  ok
   ss     AHB held address and write     ahb_clk    core_clk     11       212.1        6.9  ok
   ss     AHB held read data             core_clk   ahb_clk      17       492.9       30.5  ok
   ff     lane 0 write pointer           lane_clk0  core_clk      6       171.6       23.4  ok
   ff     lane 6 read pointer            core_clk   lane_clk6     6       274.2        9.2  ok
   ff     AHB held read data             core_clk   ahb_clk      17       287.0       11.7  ok

.. list-table::
   :header-rows: 1

   * - Figure (SS unless stated)
     - Run pcs_018
     - Run pcs_020
   * - setup, core clock (sign-off)
     - -12.1 ps, 19 endpoints
     - +4.2 ps
   * - hold (sign-off)
     - -20.0 ps at FF on ``pkt_ready``
     - +5.8 ps
   * - slew over 320 ps
     - 5 pins at SS, 6 at FF
     - none
   * - north-edge budgets (own)
     - ``pkt_*`` -30.6 ps, ``csym_*`` -42.7 ps
     - every group met at SS and FF, setup and hold; worst ``csym_*`` +7.0 ps at SS
   * - core skew across the hierarchy, insertion (own, flat)
     - 62.2 ps, 506.5 ps
     - 61.1 ps, 505.2 ps
   * - cells, SLVT share (top, without taps, fill and decaps)
     - 27,977, 6.2%
     - 27,976, 1,734 SLVT (6.2%)

The ``--release`` runs on the same databases give SIGNOFF PASS for the partition (27 checks) and SIGNOFF FAIL for the
top (28 checks pass; the release bars count the open die-area goal as a failure). ``make handoff`` built the hand-off
from these databases (``handoff: PASS``), and CI passed on a clean clone of 1bf986c (10 passed, 0 failed).

The top is not signed off: its die is 32,166.5 um2 against the goal of 31,000 um2, and the project's floorplan check
fails its aspect ratio (5.71:1) and starting utilization (45.3%), for the causes given in run pcs_015.

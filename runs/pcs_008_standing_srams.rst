Top level, SRAMs standing in R0 and MY
======================================

Run 7 stopped in the router's pin access on ``rdata_out[0]`` of the SRAM macros, which lay in R90 and MXR90
(``pcs_007_clone_gates.rst``). This run finds the cause, changes the floorplan, and takes the top through routing.

Pin access in each orientation
------------------------------

``scripts/sram_pin_access.tcl`` places one ``fakeregfile_128x64`` with every signal pin on a port of its own and
runs the router's pin access. The router stops at the first pin without an access point, so the pins were found
one by one by marking each failing pin's net special and running again:

.. list-table::
   :header-rows: 1

   * - Orientation
     - Result
   * - R0, MX, MY, R180
     - every pin reached
   * - R90, R270, MXR90, MYR90
     - 52 pins without an access point: 16 of ``rdata_out``, 16 of ``wdata_in``, 16 of ``wmask_in``, 3 address pins
       and ``ren_in``

Each of the 52 pins lies 24 nm from the end of a 96 nm M4 supply rail (``RECT 0.048 ... 8.312`` in the LEF), so a
via on it breaks the rail's spacing, and it can only be left on M4 straight out of the macro's edge. In R0 that is
M4's preferred direction; turned by 90 degrees it is not. Moving the macro by a track, moving cells, supply
shapes, blockages and obstructions away, and the router's via-in-pin and via-access options changed nothing (run
7). The script passes R0 and MY and fails R90 and MXR90, and CI runs it on R0 and MY (``make sram-pin-access``).

Floorplan
---------

Standing, a macro is 33.6 um tall, and the band at 6:1 is 23.22 um. The die keeps its width, so the SerDes pitch,
the partitions and the lane pin table stay as they were, and grows north until the band holds the macros with their
keep-outs (DR-14):

.. code-block:: text

   floorplan: CONFLICT the band of 23.22 um at 6:1 does not hold the standing SRAMs; the die grows to 85.32 um, 5.02:1
   floorplan: south strip 2.16 um, top band 36.720 um
   floorplan: u_pkt_buffer.u_bank_3_west.u_macro MY at (1.104, 51.168) to (9.464, 84.768)
   floorplan: u_pkt_buffer.u_bank_2_west.u_macro R0 at (21.456, 51.168) to (29.816, 84.768)
   floorplan: u_pkt_buffer.u_bank_1_west.u_macro MY at (31.008, 51.168) to (39.368, 84.768)
   floorplan: u_pkt_buffer.u_bank_0_west.u_macro R0 at (51.36, 51.168) to (59.72, 84.768)
   floorplan: band rows outside the keep-outs 12190.9 um2, 26.7% filled by the synthesized cells

At each end two pairs stand back to back; in each pair an R0 macro (pins west) and an MY macro (pins east) face a
12 um column. Their M4 rails now run east-west like M6, so the macro grid adds M5 straps across each macro. The
floorplan check fails two items, which are the recorded conflict:

.. code-block:: text

   FAIL starting utilization 33.3% (synthesized cells and macros 5501.8 um2 over 16536.0 um2 of core less the partition outlines), target 52% +/- 2
   FAIL die aspect ratio 5.023:1 (428.544 x 85.320 um), target 6:1 +/- 2%

Results
-------

Commit 9f0c1fb, ``make -o lane-views pcs-route NUM_CORES=8`` on the partition's views of run lane_002.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7 (R90)
     - This run
   * - ``core_clk`` WNS placed
     - +11.2 ps
     - +30.3 ps
   * - clock gate copies
     - 93
     - 36
   * - core tree at SS (the top's registers)
     - 327.8 to 474.2 ps, skew 146.4 ps
     - 301.4 to 413.7 ps, skew 112.3 ps
   * - after the tree and repair: setup, hold buffers
     - +11.1 ps, 1,561
     - +20.3 ps, 969
   * - global route: wire length, overflow
     - not reached
     - 324,966 um, 0
   * - at global route, SS: ``core_clk`` setup, AHB crossing bound
     -
     - +12.9 ps, +16.7 ps
   * - detailed route
     - not reached
     - 10,356 markers after the first pass, then 1,652, 11, 0 (39 min on 8 threads)
   * - final, extracted, SS: ``core_clk`` setup
     -
     - -18.3 ps (``u_lane_0/cw_ctrl`` to ``u_slots.group_slow``), 5 endpoints, -41.1 ps in all
   * - cells, SLVT
     -
     - 27,185, 3.7%

First whole sign-off run of the top
-----------------------------------

``signoff run signoff/unimak_pcs.toml --out build/signoff/unimak_pcs -j 8`` on this run's GDS and databases, the
partition's views of run lane_002: every check but six passed or failed only on a pending row with nothing left
under it (the rows were written while the top had no route). The six:

.. list-table::
   :header-rows: 1

   * - Check
     - Item and figure
     - Cause and fix (run pcs_009)
   * - ``slack``
     - setup/func/SS -18.3 ps, 5 of 11,324 endpoints
     - extraction took 31 ps from the global-route estimate; repair at global route keeps 40 ps
       (``ROUTE_SETUP_MARGIN``)
   * - ``electrical``
     - 74 pins over the 320 ps slew at SS: ``test_mode`` 1,188 ps, the SRAM and compactor clock gates' outputs
       380 to 1,930 ps, 30 data pins
     - ``test_mode`` is held by case analysis, so repair took its net for a constant: repaired as a signal after
       global placement; every clock gate drives with ICGx4; repair at global route keeps 20% of slew
       (``ROUTE_SLEW_MARGIN``)
   * - ``ir``
     - drop/VSS 7.01% (49.1 mV at 402.0, 49.7 um) against 1.5%
     - the one row between an SRAM's keep-out and the partitions' has its rails fed only from its ends: a
       placement blockage keeps cells out of it
   * - ``macros``
     - lef/unimak_lane: the obstructions on M5 differ
     - the floorplan reads the abstract without its M5 obstruction (global-route capacity) and blocks M5 itself;
       a stage after routing puts the obstruction back on the partition master
       (``flow/unimak_pcs/restore_abstract.tcl``)
   * - ``structure``
     - 11 constant outputs, 33 unread inputs
     - by the interface: a write of any value clears a counter, so ``ahb_hwdata`` is unread, ``htrans[0]`` is not
       needed, ``pkt_bytes[2:0]`` and eight read-data bits are always 0; listed under ``[[allow]]`` with the reason
   * - ``record``
     - no row for the top in ``runs/signoff.csv``
     - written by a passing run with ``--record``

An ECO on the routed database for the first two was tried first and stopped: after the incremental global route the
router's first pass reported 584,170 markers at 60%, as if every net were routed afresh, so the fixes went into the
stages before routing instead.

.. code-block:: text

   figures: synth_cells=23462 die_area_um2=36563 cell_area_um2=4134.3 wire_length_um=2.776e+05 power_mw=36.503
            setup_slack_ns=-0.018332 hold_slack_ns=0.002949 timed_endpoints=23281
   drc: the deck ran on 78 of the die's 387 windows; 42547 markers lie in 15 rules that stock blocks break too

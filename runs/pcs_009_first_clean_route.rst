Top level, fixes of run 8 and the whole sign-off run
====================================================

Commit 6a2e735, ``make -o lane-views pcs-final NUM_CORES=8`` (the partition's views of run lane_002, unchanged),
then ``signoff run signoff/unimak_pcs.toml --out build/signoff/unimak_pcs -j 7 --record``.

Changes against run 8 (``pcs_008_standing_srams.rst``): ``test_mode`` repaired as a signal after global placement;
every clock gate of the top ICGx4; repair at global route with 40 ps of setup and 20% of slew and capacitance margin,
with resized held registers free to move in legalization (without that, nine of them overlapped their neighbours and
the stage stopped on ``DPL-0033``); one keep-out under each end's SRAMs down to the partitions' keep-out, so that no
row is left there (a per-SRAM placement blockage left rows whose taps failed the placement check, and cutting the rows
per SRAM left M2 channels that the power grid could not join, ``PDN-0179``); the partition's M5 obstruction put back
on its master after routing; ``[[allow]]`` entries for the ports that the interface leaves without function.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - placement
     - ``core_clk`` +78.4 ps, ``core_rst_n`` bound +6.7 ps; 24,753 cells; band rows 36.7% full
   * - clock tree and repair
     - 31 gate copies; core tree 230.7 to 388.2 ps at SS among the top's registers; setup and hold met (worst
       hold +1.5 ps)
   * - global route and repair
     - 0 overflow; worst slack of every group +10.1 ps or more (SS and FF, estimated)
   * - detailed route
     - router violations 11,561, 1,780, 1,364, 79, 6, 6, 0 (42 min on 8 threads)
   * - final, extracted
     - 27,808 cells, 3.9% SLVT

Sign-off
--------

The whole run (``--record``, which wrote the top's rows of ``runs/signoff.csv``) passed 26 checks, among them
equiv, rtl, gatesim, lvs, drc, ir, power, crossings, macros, structure, routing, corners and levels, and failed
slack, clocks and electrical, now listed in ``signoff/pending``:

.. code-block:: text

   SIGNOFF FAIL unimak_pcs (not signed off): 26 passed; failed: slack, clocks, electrical
   figures: synth_cells=23462 die_area_um2=36563 cell_area_um2=4221.3 wire_length_um=2.9125e+05 power_mw=36.916
            setup_slack_ns=0.022366 hold_slack_ns=-0.002333 timed_endpoints=23271
   fail port_skew/func/SS/core_clk: 0.063001 ns (at most 0.047059), u_compactor.group_codeword[92]$_DFF_P_/CLK at 0.2722, mean 0.3352; 1 of 226 port registers over
   ir_drop_pct 0.863 (6.0 mV); power 36.9 mW, of which 26.3 mW the eight SRAMs; logic cells 21,729; 80,025 over all levels

The hold and slew misses:

.. code-block:: text

   fail hold/func/FF: -0.002333 ns (at least 0), u_lane_6/evt_lock_loss to u_regs.u_counters.lock_loss_q[6]$_DFF_P_/D; 1 of 11300 endpoints miss
   fail slew/func/SS: 5 pins over; worst u_slots.g_lane[7].codeword[39]$_DFF_P_/D 0.3649 ns (at most 0.32), _29645_/B2 0.344 ns (at most 0.32)

Both need an ECO on the routed database: one hold buffer and the repair of five nets. An ECO stage was tried on run
8 (``pcs_008_standing_srams.rst``) and stopped when the router's first pass after the incremental global route
took every net afresh; it has to route only the nets it touches.

The project's own scripts on this run's databases (logs in ``build/own``):

* floorplan check: fails only the two recorded conflicts (starting utilization 33.3% against 52%, aspect 5.023:1
  against 6:1);
* four-state simulation of the final netlists (the top with the eight partitions): PASS, no control output unknown
  in 600 core cycles after reset;
* scan shift simulation: PASS, 98 chains shift 96 random bits each, the longest 298 flops.
* Gray-bus report at SS and FF: PASS; all 16 lane buses and the AHB crossings, largest 456.4 ps (AHB held read
  data), widest spread 66.7 ps (AHB held address and write), clock latency included;
* flat timing across the hierarchy: setup met in both modes at SS and FF (worst +22.4 ps at SS); hold -11.7 ps at FF
  in both modes on the path that sign-off reads at -2.3 ps; core skew 139.3 ps at SS (93.1 ps at FF) against 100 ps;
  insertion 403.3 ps; inside each partition 9.7 ps core and 19.6 ps lane skew, lane insertion 209.2 ps.

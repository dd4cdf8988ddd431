Clean build with run pcs_017's misses fixed at their causes
===========================================================

This is the ``make signoff`` run of this state. It was started in a clean clone of commit 0897736 with an empty
build folder and eight threads (``NUM_CORES=8``). The same clone and build folder went on at later commits as faults
were fixed, and each restart kept every stage whose inputs were unchanged by content:

.. list-table::
   :header-rows: 1

   * - Commit
     - Stages run
     - Result
   * - 0897736
     - the partition from synthesis to views (24 minutes), the top from synthesis to placement
     - the partition routed clean (0 router violations); the top placed, core_clk -21.3 ps after placement
   * - 5cd9974
     - the partition's ECO again (``eco.tcl`` changed; no edit, identical views, so the top kept its stages), the
       partition's sign-off run, the top's clock tree and route stage
     - partition SIGNOFF PASS (26 checks); the top's global route ended with 4 overflowed edges and the stage stopped
   * - f6f14ab
     - the top's clock tree and route stage
     - the global route ended with 4 overflowed edges in the same column and the stage stopped
   * - fc9f2a3, e8cc6ec
     - the top's clock tree (fc9f2a3), then its route stage (e8cc6ec; 83 minutes, detailed route 19 passes)
     - global route 0 overflowed edges, core_clk -30.2 ps after its repair; routed with 0 router violations
   * - bbd3df7
     - the top's ECO, restore, final and GDS, then the rest of ``make signoff``
     - top SIGNOFF FAIL (see below)

The partition's sign-off run was started by hand as soon as its views existed, with the command of ``make
signoff``'s first step (``signoff run signoff/unimak_lane.toml --out build/signoff/unimak_lane --record``, with three
jobs instead of four), so that it ran beside the top's back end. The top's run and the project's own steps then ran
as the rest of ``make signoff`` (``make -k -j 2 -o signoff-lane signoff-pcs signoff-own``). The partition's
``--release`` run followed on the same databases.

VSS drop. The band's rows start at the partitions' north keep-out, so the first row's bottom rail (VSS at y = 61.02
um) lies on the keep-out edge. The power grid cuts its straps at a block's halo, and with the halo on that edge it
ended every band strap over the partitions at y = 61.54 um on VSS and 61.27 um on VDD. That VSS rail therefore had
vias to M5 only in the macro columns, which are 86 um apart over partitions 3 and 4. The partitions' halos, which
the power grid reads, now stop half a row short of the placement keep-outs (commit 0897736). A power grid trial on
run pcs_017's floorplan gave 27 via stacks on that rail between x = 175 and 255 um, against none before. In this run
the band's VSS straps start at y = 61.00 um, and sign-off's ir check passes.

Scan port buffers. The top's chains are stitched after the timing-driven placement, which runs after
``buffer_ports``, and the stitching connected each ``scan_out`` port to its last flop's output net, which also feeds
logic (``scan_out[96]`` shared ``u_regs.u_counters.g_global[3].u_counter.count[12]`` with three gates). The stitching
now inserts a BUFx2 at each ``scan_in`` and ``scan_out`` port of the new chains (34 buffers), and sign-off's
port_buffers item passes.

Trunk names. The trunk script names each net apart from its buffer (``<buffer>_net``). The ECO's renaming found 0
nets, against 320 in run pcs_017.

ECO timing of edited nets. The ECO of run pcs_017 repaired setup to +5.3 ps on its estimate and read -25.9 ps after
the reroute. Its log shows part of the reason: ``[WARNING EST-0027] no estimated parasitics. Using wire load
models.`` The resizer timed every net that it edited as bare pins, since the routed database's parasitics come from
the SPEF. Three ways of giving those nets an estimate were tried on the routed database of run pcs_017, and none runs:

.. list-table::
   :header-rows: 1

   * - Estimate, then the SPEF read again for the other nets
     - Result
   * - ``estimate_parasitics -global_routing`` after the trunk balance
     - ``EST-0005 Run global_route before estimating``; with the incremental global route restarted after the
       balance, ``RSZ-0074 Failed to build tree from global routes for pin 'place14077/Y' and net 'net14069' ...
       found route to 1 pins, expected 6`` in slew repair
   * - ``estimate_parasitics -placement`` before the trunk balance
     - ``EST-0104 inconsistent parasitics state`` in slew repair
   * - ``estimate_parasitics -placement`` after the trunk balance
     - ``GRT-0703 No segment was found in the routing that connects to the pin position`` in setup repair

The global-route estimate before the balance worked (+3.1 ps against -90.5 ps on the SPEF), but the balance's own
edits then stopped the repair with ``EST-0104``. Commit 0897736 had put that estimate into ``eco.tcl``. The
partition's ECO, which edited nothing, ran with it, and commit 5cd9974 took it out before the top's ECO ran.

Wider margins were tried instead, on a copy of run pcs_017's routed database with the same ECO stage (four threads,
87 minutes): a 35 ps setup margin and a 15% slew margin repaired setup to +35.1 ps on the estimate (87 cells added,
190 resized, 372 nets taken up), and after the reroute read -38.8 ps and 3 slew pins, against -25.9 ps and 4 pins
with 5 ps and 5%. Its worst path after the reroute runs through a BUFx3 (``place12467``) of 227.6 ps driving 23.8 fF,
and its capture register is clocked 53 ps ahead of its launch register. The margins stay at 5 ps and 5% (commit
bbd3df7).

Global route. The top's first route stage of this run ended its global route with 4 edges over by one track, all in
the column x = 137.37 to 137.94 um of the band above partition 2. There the sixteen control-symbol entry trees
start: each entry's gate copy for that segment stands at the same spot, and the tree builder put each tree's root
buffer and dummy load there (16 BUFx12f in 3 x 3 um).

.. code-block:: text

   violation type: Horizontal congestion
       comment: capacity:17 usage:18 overflow:1
       bbox = (137.3700, 63.2700) - (137.9400, 63.8400) on Layer -
   [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 8%

The first route stage had the tree builder's leaf clusters kept within 20 um (commit 0897736), which was meant for
the one register clock pin over 60 ps at TT in run pcs_017, a leaf net that the builder had clustered over 50 um
around a partition's corner. The overflow came back with the builder's own clusters (commit f6f14ab), so the limit
was not its cause; it was not tried again. Two tree builder calls in one session, one for the leaf nets with 20 um
and one for the rest, stop at the second call (``CTS-0065``). Padding the tree's buffers and dummy loads by four sites
on each side before legalizing (commit fc9f2a3) left 2 edges over in the same column in a global route trial. The
band's routing reserve is 12% (commit e8cc6ec), and the route stage's global route ends with 0 overflowed edges.

.. list-table::
   :header-rows: 1

   * - Global route of the top
     - Reserve on the band's layers
     - Overflowed edges
   * - 20 um leaf clusters (commit 5cd9974)
     - 15%
     - 4 (M4 2, M6 2)
   * - builder's own clusters (f6f14ab)
     - 15%
     - 4 (M2 2, M4 1, M5 1)
   * - tree cells padded (fc9f2a3), trial
     - 15%
     - 2
   * - tree cells padded (fc9f2a3, e8cc6ec)
     - 12%
     - 0

Route and ECO. At global route the core skew read 158.6 ps (rise, SS), the west taps late again, and the repair
left core_clk at -30.2 ps. The detailed route ended with 0 violations after 19 passes (21,316, 5,215, 4,510, 570,
165, 26, 16, 14, 14, then 1 for nine passes, 0). The ECO read -61.1 ps on the extraction, balanced the taps (350.2 to
445.0 ps at SS, 24 delay buffers), repaired setup to +4.7 ps on its estimate, and rerouted 1,413 nets (177 touched,
1,237 moved by the router; 9 passes: 5,229, 1,058, 770, 234, 98, 22, 12, 12, 0), in 48 minutes.

.. code-block:: text

   eco: 0 nets renamed apart from their cells
   worst slack max -61.1
   trunk balance: taps 350.2 to 445.0 ps at slow, 24 delay buffers added
   [INFO RSZ-0094] Found 666 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 17 hold buffers.
   eco: 60 cells added
   eco: 116 cells resized
   eco: 1413 nets rerouted, 177 of them touched by the edits and 1237 moved by the router
   eco: 0 router DRC violations
   worst slack max -12.1
   worst slack min -0.6
   eco: after 6 slew, 0 capacitance and 0 fanout violations

Sign-off and the project's own steps:

.. code-block:: text

   SIGNOFF PASS unimak_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS unimak_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults  (--release)
   SIGNOFF FAIL unimak_pcs (not signed off): 25 passed; failed: slack, electrical; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
         fail setup/func/SS | -0.012144 ns (at least 0), u_compactor.window_lanes[2]$_SDFF_PP0_/QN to u_csym_queue.g_entry[10].symbol[4]$_DFF_P_/D; 19 of 11362 endpoints miss, by 0.1063 ns in all
         fail output_setup/func/SS | -0.013788 ns (at least 0), u_csym_queue.csym_data[47]$_DFF_P_/QN to csym_data[47]; 2 of 323 endpoints miss, by 0.01416 ns in all
         fail hold/func/TT | -0.008007 ns (at least 0), pkt_ready to u_output.pkt_crc_err$_SDFFE_PN0P_/D; 1 of 11343 endpoints miss
         fail hold/func/FF | -0.019993 ns (at least 0), pkt_ready to u_output.pkt_crc_err$_SDFFE_PN0P_/D; 5 of 11343 endpoints miss, by 0.06812 ns in all
         fail slew/func/SS | 5 pins over; worst place12327/A 0.323 ns (at most 0.32), rebuffer15289/A 0.3229 ns (at most 0.32)
         fail slew/func/FF | 6 pins over; worst place12327/A 0.3343 ns (at most 0.32), rebuffer15289/A 0.3343 ns (at most 0.32)
         fail die_area_um2 | 32167 (at most 31000)
   (the shift mode repeats the hold and slew items)
   check_floorplan pcs: FAIL (2 failed): starting utilization 45.3%, die aspect ratio 5.709:1
   flat_timing func ss: FAIL (1 failed): setup worst -12.1 ps, total -117.8 ps; hold worst 16.9 ps
   flat_timing func ff: FAIL (1 failed): setup worst 164.0 ps; hold worst -18.5 ps, total -60.7 ps
   flat_timing shift ss: PASS
     ss core skew 62.2 ps over 6588 registers, limit 100; insertion 506.5 ps
     ff core skew 75.2 ps over 6588 registers, limit 100; insertion 352.2 ps
   port_budgets ss: FAIL (2 failed): packet setup -30.6 ps (pkt_data[31]), symbol setup -42.7 ps (csym_data[47])
   gray_report: PASS (both levels; largest 492.9 ps, spread 48.1 ps)
   xprop_sim, scan_shift_sim: PASS on both levels
   signoff: 3 of the project's own steps failed

Final database: 27,977 cells, 1,748 of them SLVT (6.2%), 4,268.5 um2 of cells. Power at TT with the eight
partitions 38.26 mW, recorded in ``runs/signoff.csv`` by the top's run after the partition's.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless stated)
     - Run pcs_017
     - Run pcs_018
   * - setup, core clock (sign-off)
     - -25.9 ps, 44 endpoints, -429.5 ps in all
     - -12.1 ps, 19 endpoints, -106.3 ps in all
   * - output setup (sign-off)
     - met
     - -13.8 ps on ``csym_data[47]``, 2 of 323 endpoints
   * - hold (sign-off)
     - +4.9 ps
     - -8.0 ps at TT and -20.0 ps at FF (both modes), on ``pkt_ready`` to ``u_output.pkt_crc_err``
   * - slew over 320 ps
     - 4 pins, worst 328.6 ps
     - 5 pins at SS (worst 323.0 ps), 6 at FF (334.3 ps), ``place12327`` and the ECO's ``rebuffer15287`` to
       ``rebuffer15291``
   * - clock slew over 60 ps at TT
     - 1 pin, 80.0 ps
     - none (clocks pass)
   * - static drop on VSS
     - 4.03%
     - 1.39% on the worst rail, 9.7 mV (ir passes)
   * - scan ports without a buffer
     - 17
     - 0
   * - core skew across the hierarchy, insertion (own, flat)
     - 58.9 ps, 500.5 ps
     - 62.2 ps, 506.5 ps
   * - north-edge budgets (own, ``doc/port_budgets.rst``)
     - ``pkt_*`` -11.1 ps, ``csym_*`` -13.9 ps
     - ``pkt_*`` -30.6 ps, ``csym_*`` -42.7 ps; FF met

Not run on this state: the top's ``--release`` run, because the top's record row in ``runs/signoff.csv`` is written
by the run above and a release run before it would have compared against run pcs_017's row.

Cause not traced: sign-off reads the ``pkt_ready`` hold path 19 ps worse at FF than the ECO did after its reroute
(-20.0 ps against -0.6 ps), and the project's flat timing agrees with sign-off (-18.5 ps). The ECO reads the flow's
constraints, whose input delay counts from the mean clock arrival measured when they are read. The own port budget
script and sign-off's output check differ by 29 ps on ``csym_data[47]`` (-42.7 ps against -13.8 ps), which was not
traced either; the two reports were not compared line by line.

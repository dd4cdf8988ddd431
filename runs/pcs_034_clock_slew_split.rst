Clock slew at TT: a fifth ECO round, clean build and sign-off at a424dd3
=======================================================================

Run pcs_033's top failed sign-off's clock check on one pin in both modes: ``u_pkt_buffer.write_data[52]$_DFF_P_/CLK``
at 60.339 ps of clock slew at TT against 60 ps (1 of 5,119 pins over). This run adds a fifth ECO round that sizes up
or splits the drivers of clock pins over 54 ps at TT, and rebuilds both levels from synthesis.

It ran in the project's checkout at commits 928903a (flow) and a424dd3 (the same flow, with the Makefile as make
read it), in a new, empty build folder: ``make lane-views`` (``NUM_CORES=8``), ``make pcs-synth``, ``make pcs-cts``
(``NUM_CORES=8``) and ``make pcs-final`` (``NUM_CORES=14``), then the partition's and the top's sign-off as ``make
signoff`` runs them, and ``make signoff-own``. After the run every stage stamp of both levels matched the inputs and
command of commit a424dd3 (a copy of ``flow/stage.sh`` that only compares keys, run over ``make pcs-final``).

The fault
---------

No ECO round looked at clock nets, and none timed the typical corner, where sign-off holds clock pin slew to 60 ps.
The pin is a load of ``clkbuf_2_3__f_u_pkt_buffer.u_write_data_gate.gated_clk`` (BUFx12f, SLVT), whose leaf net has
8 pins over 40 um (x 111.7 to 152.1 um) with the buffer at its west end. The router took that net up to M7: 140 um of
wire (59 um on M7, 34 um on M6, 23 um on M5), read on the first ECO round's database of this build. The pin is the
far end, 36 um east of the buffer.

The mend
--------

* ``flow/scripts/clock_slew.tcl`` times the clock pins of the registers, latches and macros (``all_registers
  -clock_pins``, 5,143 pins on the top) in a session of its own with only the typical corner loaded, on a database and
  its extraction, and lists the ten worst. With a target it gives the driver of each pin over it the next larger
  cell of its family and threshold voltage, one step a round, and takes back a round that raises the worst slew. A
  pin that sizing leaves over the target gets its driver split, if a buffer or an inverter: a second cell of the
  driver's master, fed from the driver's input net, takes every load that lies nearer to the far pins than to the
  driver, and the driver keeps its size.
* ``flow/scripts/clock_slew_eco.tcl`` runs that session from an ECO round with ``ECO_CLOCK_SLEW`` set, applies the
  sizes and splits among the round's edits (legalized and routed with them), and runs the session again, to report,
  on the round's own extraction.
* ``pcs-eco5`` is a fifth round on the fourth round's extraction with ``ECO_CLOCK_SLEW=54``, 6 ps inside the limit.
  It repairs slew and capacitance as the fourth does, with no setup or hold repair. The restore reads its output.

On the partition of this build the session read 20.319 ps (``u_eb_read.rd_onehot[3]``), where sign-off's lane run
reads 20.319 ps. With a target of 15 ps, which that tree cannot reach, it sized 40 leaf buffers from BUFx12f to
BUFx16f and took back a second round that raised the worst pin from 19.590 to 20.902 ps.

Partition
---------

The same as run pcs_033: route with 0 violations, an ECO round with 0 edits, +87.4 ps setup at SS and +6.4 ps hold at
FF on its extraction. Sign-off with ``-j 4``:

.. code-block:: text

   SIGNOFF PASS unimak_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +87.3 ps at SS (shift +111.4 ps), hold +6.4 ps at FF, clock slew 20.319 ps at TT, clock skew 22.6 ps, IR drop
0.202%, 1.644 mW, 42.048 x 57.240 um, coverage 100% and 98.7%, mutants 26 of 30 and 19 of 20.

Top back end
------------

Every figure of the top before the fifth round that was compared with run pcs_033 came out the same: the detailed
router's 19,590 violations after its first iteration, and each ECO round's edits, rerouted nets and slack. The route
stage took 4,021 s and ended with 0 violations. The ECO rounds, with the resizer's counts and the slack on each round's
own extraction:

.. list-table::
   :header-rows: 1

   * - round
     - edits
     - nets rerouted (touched, moved by the router)
     - setup at SS
     - hold at FF
     - time
   * - 1
     - trunk balance and slew: 26 cells added
     - 138 (43, 95)
     - -68.2 ps
     - -7.4 ps
     - 1,111 s
   * - 2
     - setup by sizing (36 resized, 2 pin swaps), 18 hold buffers
     - 337 (134, 208)
     - -6.8 ps
     - +5.4 ps
     - 1,244 s
   * - 3
     - setup by sizing (110 resized, 5 pin swaps)
     - 511 (306, 226)
     - +25.8 ps
     - +5.5 ps
     - 1,538 s
   * - 4
     - slew: 2 buffers
     - 35 (4, 31)
     - +36.1 ps
     - +5.5 ps
     - 962 s
   * - 5
     - clock slew: 1 split
     - 36 (3, 33)
     - +36.1 ps
     - +5.5 ps
     - 970 s

The fifth round's session, on the fourth round's extraction:

.. code-block:: text

   clock slew: as routed, 5143 clock pins at typical, worst 60.339 ps
   clock slew:     60.339 ps  u_pkt_buffer.write_data[52]$_DFF_P_/CLK
   clock slew:     54.822 ps  u_pkt_buffer.write_data[30]$_DFF_P_/CLK
   clock slew:     51.793 ps  u_lane_4/lane_clk
   clock slew: round 1, clkbuf_2_3__f_u_pkt_buffer.u_write_data_gate.gated_clk BUFx12f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_SL
   clock slew: round 2, clkbuf_2_3__f_u_pkt_buffer.u_write_data_gate.gated_clk BUFx16f_ASAP7_75t_SL -> BUFx24_ASAP7_75t_SL
   clock slew: after resizing, 5143 clock pins at typical, worst 57.673 ps
   clock slew: split clkbuf_2_3__f_u_pkt_buffer.u_write_data_gate.gated_clk (BUFx12f_ASAP7_75t_SL): 2 of its loads
     go to a second cell at (144.277, 64.389) um

So the session reads the same 60.339 ps at the same pin as sign-off did on run pcs_033, and sizing alone stops at
57.673 ps. The split buffer ``eco5_clock_split_0`` (BUFx12f) takes ``write_data[30]`` and ``write_data[52]``; the
legalizer moved it 1.5 um. On the round's extraction:

.. code-block:: text

   clock slew: as routed, 5143 clock pins at typical, worst 51.793 ps
   clock slew:     51.793 ps  u_lane_4/lane_clk
   ...
   clock slew:     49.143 ps  u_pkt_buffer.u_bank_0_west.u_macro/rclk

The restore, final database and GDS followed.

Top sign-off
------------

``signoff run signoff/unimak_pcs.toml --out build/signoff/unimak_pcs -j 12 --record``, beside ``make
signoff-own``. The verdict:

.. code-block:: text

   SIGNOFF OPEN unimak_pcs (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt,
     faults, record
   PASS  clocks       16 of 16 items passed
         slew/func/TT: 48.566 ps (at most 60), u_output.g_entry[2].beat[87]$_DFF_P_/CLK; 0 of 5119 pins over
   OPEN  goals        2 of 3 items passed
         fail die_area_um2: 31935 (at most 31000) [open: the released outline ...]

Every check passes; the die-area goal is open, as the pending list gives. The clock slew at TT is 48.566 ps in both
modes, at the same pin. Sign-off counts 5,119 clock pins where the session counts 5,143. Among the pins that the
session lists above 48.566 ps are the partitions' ``lane_clk`` pins (up to 51.793 ps) and two SRAM ``rclk`` pins
(49.143 and 48.969 ps), so sign-off leaves those macro pins out; the two lists were not compared pin by pin.

Other figures of the top: setup +37.1 ps at SS (run pcs_033: +33.5 ps in own flat timing), shift +54.0 ps,
control-symbol outputs +65.4 ps, hold +5.5 ps at FF in both modes, worst signal slew 303.1 ps at SS, IR drop 0.468%
(VSS, 3.28 mV), 38.09 mW (estimate), clock skew 43.9 ps and port skew 12.8 ps (FF) against 47.1 ps, coverage
99.3% and 97.7%, mutants 27 of 30 and 18 of 20 (survivors 13, 16, 29, 107, 110), 0 DRC and router violations.

``make signoff-own`` on the same databases: the four-state and scan shift simulations of both levels pass (top: 98
chains, longest 298 flops; partition: 10 chains, longest 269), and so do the Gray-bus reports (largest 461.8 ps, AHB
held read data at SS; widest spread 38.1 ps, partition write pointer at SS) and flat timing (func setup +34.2 ps at
SS and +173.6 ps at FF, hold +5.5 ps at FF and +33.3 ps at SS; shift setup +54.0 ps at SS, hold +6.5 ps at FF; core
skew 51.4 ps at SS and 59.2 ps at FF, insertion 456.0 ps and 308.5 ps; lane clock skew 17.9 ps, insertion at most
217.3 ps at SS). The partition's floorplan check passes. The top's fails its starting utilization (45.5%) and aspect
ratio (5.751:1), as on the released outline before (pending list). The port budgets pass (worst ``csym_*`` +37.9 ps and
``pkt_*`` +42.5 ps at SS; run pcs_032: +41.3 ps and +90.9 ps), and the lane pin table fails lanes 4 to 7, whose
ports stand 11.520 um west of lanes 0 to 3 in their segments (pending list), so ``make signoff-own`` ends with 2 of
its steps failed. ``make port-budgets`` and ``make lane-pins`` wrote ``doc/port_budgets.rst`` and
``doc/lane_pins.csv`` from this build, and ``make pictures`` the layout pictures in ``doc/images``.

Not run on this build: ``make handoff``.

===============================
Unimak-PCS integration notes
===============================

Unimak-PCS is delivered as one hardened block for each x8 port, a 428.544 x 85.320 um strip (5.02:1; the plan's 6:1
would be 71.820 um tall, see *Unimak-PCS specification*, section "Floorplan") that sits between the SerDes row on the
south and the switch fabric on the north, with the neighbouring ports abutting at both short ends. You place it 18
times, in R0, with lane 0 at the west end of its SerDes group. These notes cover what you need to build it into the
chip. The ports, budgets and registers are specified in *Unimak-PCS interface*, and the design in *Unimak-PCS
specification*.


Hand-off views
==============

The Makefile builds the views from the routed database of the top and of the lane partition.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - the top with the eight lane partitions merged. The kit has no layout for ``fakeregfile_128x64``, so each macro
       appears as a cell of that name, and your merge supplies the memory layout.
   * - LEF
     - the abstract of the top for your floorplan, with its pins, blockages up to M7 and supply pins on M7
   * - Liberty
     - timing models of the top at SS (0.63 V, 100 C), FF (0.77 V) and TT (0.70 V), one file per corner. The macro
       arcs inside rest on its typical view, so the SS and FF figures through the packet buffer are estimates.
   * - netlist
     - Verilog of the top, with the lane partition as a separate module instanced eight times
   * - SPEF
     - parasitics of the top and of the lane partition. ASAP7 has one RC set, so one extraction serves all corners.
   * - SDC
     - constraints of the top for each mode, ``func`` and ``shift``, with the port budgets of the interface

The hand-off also holds the Gray-bus report and the measured lane pin table described below.


Clocks and resets
=================

Your chip must supply the clocks listed in *Unimak-PCS specification*, section "Clocks and resets". The lane clocks
come from each lane's SerDes, the core clock from the switch fabric PLL and the AHB clock from the peripheral fabric. The
block has no clock multiplexer, so in shift mode your test clock controller must drive the 100 MHz scan clock onto
``lane_clk[7:0]``, ``core_clk`` and ``ahb_clk``.

``core_rst_n`` and ``lane_rst_n[7:0]`` may be asserted and released at any time, because the block synchronizes them.
Keep them asserted for the minimum width given in the specification, with the clocks running. When a SerDes loses its
recovered clock, assert that lane's reset, because the lane's state freezes with its clock. Release ``ahb_hresetn``
synchronously to ``ahb_clk``, within the AHB input budget, as for any AHB slave. During scan shift, hold all three
resets released.


Scan
====

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Port
     - ``func``
     - ``shift``
   * - ``scan_en``
     - 0
     - 1
   * - ``test_mode``
     - 0
     - 1
   * - clock ports
     - functional clocks
     - 100 MHz scan clock on all clock ports
   * - resets
     - functional
     - released

Every chain holds at most 300 flops of one clock domain, so the chains need no lockup latches inside the block. If you
join chains of different domains outside it, put a lockup latch between them, because their clock trees differ. The chain-to-port mapping is given under the top-level ports of *Unimak-PCS
interface*, and the flow writes a chain report with the domain and length of each chain. Capture cycles use the
functional clocks and are timed by the ``func`` mode. The SRAM clocks run during shift, so the packet buffer contents
are not kept across a scan test.


Lane pins against the SerDes pitch
==================================

Lanes 0 to 7 lie west to east on the south edge, each in a pitch segment of one eighth of the block's width, 53.568
um. All lane pins are on M5, 24 nm wide. ``make lane-pins`` writes the measured table, with the position of each lane
pin, to ``doc/lane_pins.csv`` from the top's floorplan database; the summary below is taken from that file (floorplan
of commit 49f1b45, and unchanged by the die's growth north in commit 9f0c1fb), with x measured from the block's west edge. Within a lane the ``lane_rxd`` bits run in order west
to east, bits 0 to 15 west of ``lane_clk[k]`` and 16 to 31 east of it, on every fourth M5 track that the partition's
power straps leave free.

.. list-table::
   :header-rows: 1
   :widths: 10 24 26 20 20

   * - Lane
     - Segment (um)
     - ``lane_rxd`` bits 0 to 31 (um)
     - ``lane_clk[k]`` (um)
     - ``lane_rst_n[k]`` (um)
   * - 0
     - 0.000 to 53.568
     - 22.332 to 30.732
     - 26.796
     - 26.748
   * - 1
     - 53.568 to 107.136
     - 75.900 to 84.300
     - 80.364
     - 80.316
   * - 2
     - 107.136 to 160.704
     - 129.468 to 137.868
     - 133.932
     - 133.884
   * - 3
     - 160.704 to 214.272
     - 183.036 to 191.436
     - 187.500
     - 187.452
   * - 4
     - 214.272 to 267.840
     - 236.604 to 245.004
     - 241.068
     - 241.020
   * - 5
     - 267.840 to 321.408
     - 290.172 to 298.572
     - 294.636
     - 294.588
   * - 6
     - 321.408 to 374.976
     - 343.740 to 352.140
     - 348.204
     - 348.156
   * - 7
     - 374.976 to 428.544
     - 397.308 to 405.708
     - 401.772
     - 401.724


AHB window
==========

The slave decodes ``ahb_haddr[11:0]``, so give each port a 4 KB window aligned to 4 KB and drive ``ahb_hsel`` from
your address decoder. The registers occupy the low 512 bytes, and the rest of the window reads 0.


Power
=====

The block's supply pins, VDD and VSS, are straps on M7, and it uses no layer above M7, so your grid connects from M8.
Inside, the partitions' grid ends on M5 and the macros' pins are on M4, and the top joins both with its M6 and M7
straps.

The static IR-drop limit of 2.5% per rail counts from the block's M7 pins to any cell, with 1.0% inside a partition and
1.5% in the top. The drop of your grid down to those pins comes on top and belongs to the chip's budget. The analysis
adds 1.5 mW to each of the eight macros beyond their Liberty power.

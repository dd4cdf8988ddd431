===============================
Unimak-PCS integration notes
===============================

Unimak-PCS is delivered as one hardened block for each x8 port, a 6:1 strip that sits between the SerDes row on the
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

Lanes 0 to 7 lie west to east on the south edge, each in a pitch segment of one eighth of the block's width.
The pin placement step of the flow writes the measured table, with the layer and position of each lane pin, into the
hand-off. Until then the placement below is an estimate, with x measured from the block's west edge at a pitch of
54.9 um.

.. list-table::
   :header-rows: 1
   :widths: 10 24 22 22 22

   * - Lane
     - Segment (um, est.)
     - ``lane_rxd`` bits 0 to 31 (um, est.)
     - ``lane_clk[k]`` (um, est.)
     - ``lane_rst_n[k]`` (um, est.)
   * - 0
     - 0.0 to 54.9
     - 11.0 to 42.0
     - 27.5
     - 45.0
   * - 1
     - 54.9 to 109.8
     - 65.9 to 96.9
     - 82.4
     - 99.9
   * - 2
     - 109.8 to 164.7
     - 120.8 to 151.8
     - 137.3
     - 154.8
   * - 3
     - 164.7 to 219.6
     - 175.7 to 206.7
     - 192.2
     - 209.7
   * - 4
     - 219.6 to 274.5
     - 230.6 to 261.6
     - 247.1
     - 264.6
   * - 5
     - 274.5 to 329.4
     - 285.5 to 316.5
     - 302.0
     - 319.5
   * - 6
     - 329.4 to 384.3
     - 340.4 to 371.4
     - 356.9
     - 374.4
   * - 7
     - 384.3 to 439.2
     - 395.3 to 426.3
     - 411.8
     - 429.3

The ``lane_rxd`` bits of a lane run west to east in bit order, 1 um apart (est.), and ``lane_clk[k]`` sits between
bits 16 and 17 of its lane.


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

============================
Unimak-PCS integration notes
============================

Unimak-PCS is delivered as one hardened block for each x8 port, a strip of 428.544 x 74.520 um (5.75:1) that sits
between the SerDes row on the south and the switch fabric on the north. You place it 18 times, in R0, with lane 0 at
the west end of its SerDes group, and the neighbouring ports abut it at both short ends. These notes give what you need
to build it into the chip. The ports, budgets and registers are specified in *Unimak-PCS interface*, and the design in
*Unimak-PCS specification*. Positions are in um from the block's south-west corner. The positions of the pins,
macros and supply straps were measured on the placed database of the build at commit fe5674a (run pcs_033), with
the north edge at y = 74.520 um. Figures that need the routed database are marked "to be measured on the final
database".


Outline and abutment
====================

The die is 428.544 x 74.520 um. Its core area lies 0.54 um inside it on every side (x = 0.540 to 428.004 um,
y = 0.540 to 73.980 um). The
block is built for R0 only, because a mirror would reverse the lane order against the SerDes row.

Both short ends abut the neighbouring ports directly, without a channel. They carry no signal pin and no supply pin,
and the block's east-west M6 straps stop at the core area. At each end a packet buffer macro stands close to the
edge, ``u_pkt_buffer.u_bank_3_west.u_macro`` 0.576 um from the west edge and ``u_pkt_buffer.u_bank_3_east.u_macro``
0.568 um from the east edge, so two abutted ports place their end macros 1.144 um apart. The clearance of the
nearest routed shape to each short end is to be measured on the final database.

From south to north the block holds a 2.16 um strip with the lane port buffers, the row of eight lane partitions
(42.048 x 57.240 um each, y = 2.16 to 59.40 um) with one macro column in each pitch segment, and the top's band of
rows above them.


SerDes pitch and lane pins
==========================

The SerDes pitch is one eighth of the block's width, 53.568 um, and lane k owns the segment from 53.568k to
53.568(k+1) um. Every lane pin is on M5 on the south edge and lies wholly inside its lane's segment. Within a lane the
``lane_rxd`` bits run in order from west to east, bits 0 to 15 west of ``lane_clk[k]`` and bits 16 to 31 east of
it, with ``lane_rst_n[k]`` beside the clock. The macro column stands west of partitions 0 to 3 and east of partitions
4 to 7, so the pins of lanes 0 to 3 sit 28.620 to 37.020 um into their segments, and those of lanes 4 to 7 17.100 to
25.500 um.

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
     - 28.620 to 37.020
     - 32.556
     - 32.508
   * - 1
     - 53.568 to 107.136
     - 82.188 to 90.588
     - 86.124
     - 86.076
   * - 2
     - 107.136 to 160.704
     - 135.756 to 144.156
     - 139.692
     - 139.644
   * - 3
     - 160.704 to 214.272
     - 189.324 to 197.724
     - 193.260
     - 193.212
   * - 4
     - 214.272 to 267.840
     - 231.372 to 239.772
     - 235.308
     - 235.260
   * - 5
     - 267.840 to 321.408
     - 284.940 to 293.340
     - 288.876
     - 288.828
   * - 6
     - 321.408 to 374.976
     - 338.508 to 346.908
     - 342.444
     - 342.396
   * - 7
     - 374.976 to 428.544
     - 392.076 to 400.476
     - 396.012
     - 395.964

``make lane-pins`` measures every lane pin on the final layout against the pitch. It fails on a pin outside its
lane's segment, on a missing pin, and on any pin whose offset in its segment differs from that of the same port of
lane 0, because a SerDes row at one pitch connects with straight wires only when every lane's pins stand at one
offset in the same order. The comparison is exact. This layout fails it, since lanes 4 to 7 stand 11.520 um west of
lane 0's offsets. The hand-off carries the table as ``lane_pins.csv``, whose last column gives each pin's offset less
that of the same port of lane 0.


Pin sides
=========

.. list-table::
   :header-rows: 1
   :widths: 22 48 10 20

   * - Edge
     - Ports
     - Layer
     - x (um)
   * - south
     - ``lane_rxd[255:0]``, ``lane_clk[7:0]``, ``lane_rst_n[7:0]``
     - M5
     - 28.620 to 400.476
   * - north, centre
     - ``pkt_*``, ``pkt_ready``, ``csym_*``
     - M5
     - 199.932 to 220.284
   * - north, centre
     - ``core_clk``
     - M7
     - 214.416
   * - north, east of centre
     - ``core_rst_n``
     - M5
     - 238.236
   * - north, east end
     - ``ahb_clk`` and every ``ahb_h*`` port
     - M5
     - 418.332 to 427.740
   * - north, west end
     - ``scan_en``, ``test_mode``
     - M5
     - 4.380 to 4.476
   * - north, above the region that each chain serves
     - ``scan_in[97:0]``, ``scan_out[97:0]`` (see `Scan`_)
     - M5
     - 13.788 to 414.876
   * - west, east
     - none
     -
     -


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 26 22 34

   * - Port
     - Source in the chip
     - ``func``
     - ``shift``
   * - ``lane_clk[k]``
     - recovered clock of SerDes lane k
     - 322.27 MHz + 100 ppm (3102.7 ps), ``lane_clk0`` to ``lane_clk7``
     - 100 MHz scan clock (``scan_clk_lane0`` to ``scan_clk_lane7``)
   * - ``core_clk``
     - switch fabric PLL
     - 1.0625 GHz (941.17 ps)
     - 100 MHz scan clock (``scan_clk_core``)
   * - ``ahb_clk``
     - peripheral fabric
     - 250 MHz (4000 ps)
     - 100 MHz scan clock (``scan_clk_ahb``)

The functional clocks are asynchronous to each other, and the block has no divided or generated clock. It has no
clock multiplexer either, so during scan shift your test clock controller must drive the 100 MHz scan clock onto all
ten clock ports. Capture cycles use the functional clocks and are timed by the ``func`` mode. The clock uncertainty
that the constraints hold for your clock sources is 30 ps setup and 8 ps hold on ``core_clk``, 90 ps and 8 ps on each
lane clock, and 100 ps and 8 ps on ``ahb_clk`` and the scan clocks.

The core tree is built to reach every register within 600 ps of the ``core_clk`` pin, and each lane tree within
350 ps of its partition's pin. The timing models in the hand-off count every arc from the clock ports, so the
insertion delay is inside them.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Port
     - Kind
     - What you must do
   * - ``core_rst_n``
     - asynchronous, active low
     - Hold it low for at least 32 ns (eight ``ahb_clk`` cycles) with the clocks running.
   * - ``lane_rst_n[k]``
     - asynchronous, active low
     - Hold it low for at least 25 ns (eight lane clock cycles) with lane k's clock running. When SerDes k stops its
       recovered clock, keep the lane's reset asserted until the clock has run again for eight cycles.
   * - ``ahb_hresetn``
     - synchronous to ``ahb_clk``, active low
     - Release it on ``ahb_clk`` within the AHB input budget, as for any AHB slave. The bridge accepts a transfer in
       the first cycle after release.

The block synchronizes ``core_rst_n`` and ``lane_rst_n`` into every domain that uses them, so the resets need no
order. At power-up, start the clocks, assert all resets, and release them in any order once their minimum widths have
passed. Each reset alone behaves as *Unimak-PCS specification*, section "What one reset alone does", states. An AHB
transfer can get ERROR until the eighth ``ahb_clk`` cycle after ``core_rst_n`` rises, so your software must wait that
long before its first access. During scan shift, hold all resets released.


Port budgets
============

A budget is the time used outside the block. It counts from the mean clock arrival at the block's registers, except on
``lane_rxd``, which counts from the ``lane_clk`` pin. Every minimum is 0 ns, so hold is met with no delay outside.
Each input is taken as driven by a ``BUFx2_ASAP7_75t_R`` and each output as loaded with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Ports
     - Dir
     - ``func``
     - ``shift``
   * - ``lane_rxd[32k+31:32k]``
     - in
     - 1.10 ns to the ``lane_clk[k]`` pin
     - 1.10 ns to the scan clock at the ``lane_clk[k]`` pin
   * - ``pkt_valid``, ``pkt_sop``, ``pkt_eop``, ``pkt_bytes``, ``pkt_crc_err``, ``pkt_data``
     - out
     - 470 ps to ``core_clk``
     - 470 ps to the scan clock
   * - ``pkt_ready``
     - in
     - 520 ps to ``core_clk``
     - 520 ps to the scan clock
   * - ``csym_valid``, ``csym_data``
     - out
     - 420 ps to ``core_clk``
     - 420 ps to the scan clock
   * - ``ahb_hresetn``, ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``,
       ``ahb_hready``
     - in
     - 1.6 ns to ``ahb_clk``
     - 1.6 ns to the scan clock
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1.6 ns to ``ahb_clk``
     - 1.6 ns to the scan clock
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40% of the chain's clock period
     - 4.0 ns to the chain's scan clock
   * - ``scan_en``, ``test_mode``
     - in
     - held at 0
     - held at 1

Sign-off times every port path in both modes at SS, TT and FF. ``make port-budgets`` writes the table *North-edge port
budgets* (``doc/port_budgets.rst``), which gives, for each group of north-edge ports, the worst setup and hold slack at
SS and FF in the ``func`` mode, timed flat on both levels against the mean arrival at the group's own port registers.
On the routed top of run pcs_034 every group meets its budget, setup and hold, at SS and FF. The closest are the
control symbol outputs, 37.9 ps inside their 420 ps at SS.


Power
=====

The supply pins are the block's VDD and VSS straps on M7, which run north-south over the whole height of the block and
are pins along their full length. There are 37 of each, 0.288 um wide and 11.52 um apart. The VSS straps are at
x = 6.156 + 11.52n um and the VDD straps at x = 6.540 + 11.52n um (n = 0 to 36, left edges). Connect your M8 straps,
which run east-west, to every M7 strap of both nets. The block uses M1 to M7, so M8 and above are yours. Its LEF blocks
M1 to M7 over the full height between the core margins at the short ends. Keep your own routing out of those
margins too, because the neighbouring port abuts there. Inside, the partitions' grid ends on M5 and the macros' pins
are on M4, and the top joins them with its M5, M6 and M7 straps.

The static IR-drop limit is 2.5% of 0.70 V per rail (17.5 mV), counted from the block's M7 pins to any cell: 1.0%
inside a partition and 1.5% in the top. It assumes ideal supplies at the M7 pins and adds 1.5 mW to each of the eight
macros beyond their Liberty power. The drop in your grid down to the M7 pins is not part of it. If your supply budget
counts from the bump, your grid may use that budget less 2.5%. On the routed top of run pcs_034 the worst drop is
0.468% (3.28 mV, VSS), within the 1.5% share of the top.


Scan
====

.. list-table::
   :header-rows: 1
   :widths: 30 22 18 30

   * - Chains
     - Domain
     - Flops each
     - Ports above
   * - ``scan_in[10k]`` to ``scan_in[10k+8]``, partition k
     - ``lane_clk[k]``
     - 268 or 269
     - partition k
   * - ``scan_in[10k+9]``, partition k
     - ``core_clk``
     - 183
     - partition k
   * - ``scan_in[80]`` to ``scan_in[96]``
     - ``core_clk``
     - 297 or 298
     - the band, x 13.788 to 391.164 um
   * - ``scan_in[97]``
     - ``ahb_clk``
     - 53
     - the east end, x 414.780 um

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, 98 chains in all. ``scan_en`` and ``test_mode`` are 0 in
``func`` and 1 in ``shift``. A chain holds at most 300 flops of one clock domain, so no lockup latch is needed inside
the block. If you join chains of different domains outside it, put a lockup latch between them, because their clock
trees differ. The macros are not on the chains, and their clocks run during shift, so the packet buffer contents are
not kept across a scan test.


AHB window
==========

The slave decodes ``ahb_haddr[11:0]``, so give each port a 4 KB window aligned to 4 KB and drive ``ahb_hsel`` from
your address decoder. The registers occupy the low 512 bytes, and the rest of the window reads 0.


Hand-off files
==============

``make handoff`` packs the views of the routed build into ``build/handoff``, with one folder for each level and a
``README.txt`` that lists the files. You integrate ``unimak_pcs``. The views of ``unimak_lane`` are needed only to
read the block's netlist and parasitics flat.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Use
   * - ``unimak_pcs.gds``
     - layout of the block with the eight partitions merged. ``fakeregfile_128x64`` has no layout in the kit, so each
       macro is a cell of that name, which your merge supplies.
   * - ``unimak_pcs.lef``
     - abstract for your floorplan: outline, pins, M1 to M7 blockages and the M7 supply straps
   * - ``unimak_pcs_ss.lib``, ``unimak_pcs_tt.lib``, ``unimak_pcs_ff.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C) for your chip timing. They are
       estimates, because the macro has a typical Liberty view only, and each file says so in its first lines.
   * - ``unimak_pcs.v``, ``unimak_lane.v``
     - gate-level netlists for your simulation, equivalence and flat timing. The top instances ``unimak_lane``
       eight times.
   * - ``unimak_pcs.spef``, ``unimak_lane.spef``
     - parasitics of each level. ASAP7 has one set of RC rules, so one extraction serves SS, TT and FF. Read the
       partition's on each ``u_lane_k`` with ``-path``.
   * - ``unimak_pcs_func.sdc``, ``unimak_pcs_shift.sdc``
     - the block's constraints in each mode, written back by the timer so that they name the reference register of
       each port budget
   * - ``unimak_lane.*``
     - the same views of the lane partition
   * - ``lane_pins.csv``
     - every lane pin's position against the SerDes pitch, from the final layout

Top level, strip kept for the port buffers, clock gates cloned
==============================================================

Commit 0525fde, ``make -o lane-views pcs-route NUM_CORES=8`` (the partition's views as in run lane_002).

Changes against run 6
---------------------

* Placement: ahead of global placement, a hard placement blockage covers the south strip, and the 264 buffers of
  the lane data and reset ports are fixed right above their pins (``flow/unimak_pcs/place_hints.tcl``). After it,
  the blockage is lifted and the buffers are legalized in the strip (``place_after.tcl``). The placer's target
  density rose from 0.55 to 0.62, just above the band's fill of 56%, since the strip no longer takes the
  overflow. An exclusive region for the strip, tried first, made the placer diverge at its first step
  (``GPL-0304``).
* Tree: each clock gate gets a copy for every 40 um of its registers' spread from west to east
  (``flow/scripts/clone_clock_gates.tcl``, ``CLOCK_GATE_MAX_SPAN`` = 40). Each copy shares the gate's clock,
  enable and test enable, drives the registers of its stretch and sits at their centre. 47 gates got 93 copies.

Results
-------

.. code-block:: text

   place report: core_clk wns 11.2 ps, tns 0.0 ps, 0 failing endpoints
   place report: path delay wns 64.4 ps              (core_rst_n now bounded at 400 ps)
   strip after placement: BUFx2 264, TAPCELL 59      (nothing else)
   clone clock gates: 47 gates, 93 copies added, span 40 um
   Clock core_clk   SS: min 327.8 ps  max 474.2 ps  skew 146.4 ps
                    FF: min 187.0 ps  max 308.1 ps  skew 121.0 ps
   setup repair after the tree: 403 endpoints, final WNS +11.1 ps
   hold repair: 1500 endpoints, 1,561 hold buffers, worst +10.0 ps at the 10 ps margin

The tree is 133 ps shorter and 42 ps less skewed than in run 6. With the partition's own 46 to 65 ps (its views'
clock tree path, without a port driver), the longest flat insertion is about 540 ps against the 600 ps limit. The
skew among the top's own registers, 146 ps at SS, is over the 100 ps that the specification sets across the
hierarchy; it is listed as open.

Routing: stopped at pin access
------------------------------

The route stage (``make -o lane-views pcs-route``) stopped in the router's pin access, before global routing:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_pkt_buffer.u_bank_0_east.u_macro/rdata_out[0] (fakeregfile_128x64).
   [ERROR DRT-0073] No access point for u_pkt_buffer.u_bank_0_west.u_macro/rdata_out[0] (fakeregfile_128x64).

The router reports one instance of each orientation class, so the pin is taken to lack access on all eight macros.
In the macro's LEF, ``rdata_out[0]`` is a 24 by 24 nm M4 shape at the left edge (``RECT 0.000 0.048 0.024 0.072``),
and the M4 VSS rail starts 24 nm beside it (``RECT 0.048 0.000 8.312 0.096``). Every other signal pin has at
least 0.1 um to the nearest rail. A via on ``rdata_out[0]`` needs M4 enclosure toward the rail, so the pin can only
be left on M4 straight out of the macro's edge. In R0 that is M4's preferred direction; in R90 and MXR90, which the
floorplan uses so that the pins face the band (DR-7), it is M4's non-preferred direction, which pin access did
not take.

Experiments on ``4_cts.odb`` in a scratch folder, each still ending in ``DRT-0073`` on both pins:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - 116 standard cells within 3 um of the pin moved away
     - DRT-0073
   * - 55 supply shapes and vias within 1.5 um of the pin removed
     - DRT-0073
   * - every placement blockage and routing obstruction removed
     - DRT-0073
   * - bank 0 moved by one M5 track (48 nm), and by 0.576 um
     - DRT-0073
   * - ``pin_access -via_in_pin_bottom_layer M4 -via_in_pin_top_layer M5``
     - DRT-0073
   * - ``pin_access -via_access_layer M4``
     - DRT-0073

The top therefore has no route yet. The remedy belongs to the floorplan or the router setup: an escape for
``rdata_out[0]`` on M4 drawn ahead of routing, or an orientation whose M4 exit is preferred, which at 8.36 x 33.60 um
does not fit the band's 23.22 um height. The placed database with its tree (``build/unimak_pcs/4_cts.odb``) is kept
as the starting point.

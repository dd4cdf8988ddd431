Top level, first clock trees
============================

The first tree at the top was built by the common tree stage (``flow/scripts/cts.tcl``) on two placements. Both
were read at the tree stage's own report, at SS with the 5% derates, before routing.

Tree on the placed partition's abstract
---------------------------------------

A first attempt used the top placed with the partition's early abstract (written from the placed partition).
Its Liberty gave each partition clock pin the load of every register behind it, since the placed partition has no
tree. The lane clocks, whose nets each reach one partition pin, were skipped by the tree builder
(``CTS-0041 ... has 1 sinks. Skipping``), and their latency at the pin was 909 to 1,004 ps at SS. Hold repair
then met -946 ps at the partitions' scan inputs. The run was stopped, and the top is now built on the routed
partition's views (commit 49f1b45): their clock pins load one buffer, and the lane clocks reach them in 27 to 30 ps.

Tree on the routed partition's views (run 6)
--------------------------------------------

``make pcs-cts`` on the top placed from the routed views (placement: ``core_clk`` +26.8 ps). The tree builder
splits the core clock into a tree for 55 sinks that it treats as macros (the 8 partition pins and 47 clock gates)
and one for 2,206 registers, and builds each gated net below its gate.

.. code-block:: text

   Clock core_clk              min 419.2 ps   max 607.2 ps   skew 188.0 ps   (SS, rise)
   [INFO RSZ-0094] Found 587 endpoints with setup violations.   final WNS +20.4 ps
   [INFO RSZ-0046] Found 1446 endpoints with hold violations.

Hold repair was stopped after 790 iterations. Two causes were read from the database:

* The south strip under the partitions, meant for the lane input buffers, held 224 scan flops, 121 inverters,
  353 buffers and about 200 gates of the band's logic, because the placer's target density of 0.55 lay under the
  band's fill. Lane 0's slot registers, for example, lay from x 17 to 207 um, some at y 0.5 um.
* Each clock gate drives registers spread along the band: the compactor's gate 512 registers over 269 um, each
  slot gate 69 registers over up to 190 um, each control-symbol queue entry 64 registers over 130 um. The builder
  runs each gated subtree from the gate across the whole spread, and lane 7's slot registers came 188 ps after the
  output registers.

Both were fixed for run 7 (``pcs_007_clone_gates.rst``).

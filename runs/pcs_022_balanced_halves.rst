Both halves loaded alike: the queues in the teeth beside the centre
===================================================================

This is the first arrangement of the 6:1 outline (``TOP_PLAN=balanced``, ``flow/unimak_pcs/balanced_plan.tcl``). Run
pcs_021 showed the control-symbol queue at the die's west end and its buses along the west band. Here the queue's
1,040 entry registers and 16 clock gates are placed by script before the timing-driven placement and held there until
it is done: the even entries in tooth 3, west of the centre, the odd entries in tooth 4, east of it, each packed bit by
bit at 62% of the tooth's sites, so that each tooth takes one of the two write buses (DR-24). The descriptor queue
(400 registers, 12 bits in and out) goes to tooth 5 and the reader and decoder (195 registers) under the core clock
pin. The centre's hint area is sized from all its cells, 1,661 um2 over 285 um of band (DR-25). Two runs were made,
both to the global route at placement with the partition of run pcs_020.

Run pcs_022 (commit abdcba4, ``BUILD=build/a1``): 6,968 overflowed edges, at x 100 to 310 um, and 1,224 to 1,548 nets
across the cuts between x 160 and 190 um. The registers nearest each net showed why (``reports/5_1_cut_modules.txt``):

.. code-block:: text

   cut 190.3 um: 1272 nets
        256  u_csym_queue odd entries -> u_csym_queue
        117  u_output -> port
         72  u_compactor -> u_compactor
         70  u_compactor -> u_csym_queue odd entries

The queue's read multiplexer, ``entries[read_ptr]``, selects on the pointer's low bit first, so its first stage pairs
an even entry with an odd one, and the odd tooth's entries cross the centre to meet the even tooth's. A split by parity
needs the read to pick the bank last.

Run pcs_023 (the RTL change below on top of abdcba4, on a branch, ``BUILD=build/a1b``; bench, coverage and mutants pass
with the locked testbench, ``cycles_per_group`` 4.016 and ``first_beat_cycles`` 13): each bank selects its own head and
the pointer's low bit picks the bank at the output register.

.. code-block:: systemverilog

   assign even_head = even_entries[read_ptr[3:1]];
   assign odd_head = odd_entries[read_ptr[3:1]];
   always_ff @(posedge clk) begin
     csym_data <= read_ptr[0] ? odd_head : even_head;
   end

It ended with 2,699 overflowed edges (M6 5,713 units, M4 1,416, M2 528), 6,197 units of them between x 150 and 160 um,
over partition 2 beside tooth 3. Placement setup was -52.9 ps, and -353.2 ps after the global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - pcs_021 (6:1)
     - pcs_022
     - pcs_023
   * - overflowed edges, global route at placement
     - 0
     - 6,968
     - 2,699
   * - nets across the cut at 170 um / 190 um / 214.3 um
     - 985 / 745 / 757
     - 1,548 / 1,272 / 1,147
     - 1,380 / 1,105 / 1,010
   * - output stage registers, median x (um)
     - 187.4
     - 63.1
     - 62.9
   * - CRC registers, median x (um)
     - 163.3
     - 10.3
     - 8.9
   * - compactor registers, median x (um)
     - 161.1
     - 111.8
     - 111.9

.. image:: images/pcs_023_congestion.png

The queue's own wires now stay local, but with 1,635 registers fixed in the teeth and at the centre the placer spreads
the rest of the centre cluster west: the output stage (682 registers) and the CRC moved to the die's west end, 150 to
200 um from the ``pkt_*`` ports they drive, and their 128-bit buses now run along the west band and over partitions 2
and 3 on M6. Fixing a part of the cluster moves the congestion without reducing it: the band's cells at 52% need more
than 200 um of band whatever holds the centre, as DR-25 counted. The arrangement does not route, does not enter the
default build, and its placement script stays behind ``TOP_PLAN=balanced``. The RTL change of run pcs_023 is not in
the repository's RTL. Not run: clock tree, route stage and timing beyond the global route.

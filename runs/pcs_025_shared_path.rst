Fewer wires across the centre: each half's codewords two per cycle
===================================================================

This is the third arrangement of the 6:1 outline, with the rows of run pcs_024 and an RTL change
that the plan gives for the centre cuts (DR-27). Each half carries its four codewords to the centre over one registered
128-bit path, two per cycle, through a new module ``unimak_pcs_half_link`` (instances ``u_link_west`` and
``u_link_east``). The first pair (lanes 0 and 1, 4 and 5) enters the launch register straight from the partition ports
when the slot registers load; the second pair waits in slot registers above its partitions and is launched two cycles
later. The centre's receive registers take the first pair when the decoder takes the group and the second pair one
cycle later, which the compactor reads no earlier, so no cycle is added. The kind flags stay in parallel slot registers,
because the decoder needs all eight lanes in the group's first cycle. The module plan puts the second pair's slots
above their partitions, the launch registers in the 18 um beside the centre and the receive registers in the centre.

The locked testbench on this RTL (sign-off's design, bench, coverage and mutant checks): ``first_beat_cycles`` 13,
``cycles_per_group`` 4.016, lines 99.3% and branches 98.5%, mutants 27 of 30 and control mutants 17 of 20. One control
mutant in the new module survives: ``cw_valid`` of lane 4 inverted in the launch gate's enable, which reloads the
launch register from a partition port that holds its value between pops, so no output changes. Synthesis gives 23,710
cells (+58) and 5,501.9 um2 (+0.5%), with 5 more flops and 15 more clock gates; the top's core domain then has 5,069
scan flops against the 5,100 of its 17 chains.

Runs (a branch of commit 7337c33 with the RTL change, ``BUILD=build/a3``, six threads to placement):

.. code-block:: text

   place report: core_clk wns -5.5 ps, tns -47.4 ps, 16 failing endpoints
   place report: region utilization 59.1%
   global route at placement: 0 overflowed edges, M2 52.8%, M4 47.7%, M6 33.2%
   global route: core_clk wns -188.0 ps   (u_lane_4/eb_avail through AND4x1 to u_reader.holdoff[0])
   route stage, 30 extra iterations: M2 4, M4 11, M6 4 units of overflow (GRT-0116)
   route stage, 80 extra iterations: 0 overflow after 59 iterations

The centre cut carries 625 nets against 757 in run pcs_021, and no cut carries more than 965:

.. code-block:: text

   cut_um   nets  M6 partitions   M2 band        M4 band        M6 band
   90.0      896  317/832 (38%)  234/266 (88%)  199/247 (81%)  136/176 (77%)
   110.0     965  241/832 (29%)  166/265 (63%)  155/247 (63%)  105/176 (60%)
   170.0     955  197/832 (24%)  170/265 (64%)  172/247 (70%)  101/176 (57%)
   214.3     625  156/832 (19%)  186/267 (70%)  194/247 (79%)  105/176 (60%)
   250.0     569  124/832 (15%)  164/266 (62%)  185/247 (75%)  109/176 (62%)

.. image:: images/pcs_025_placement.png

The arrangement routes globally with no overflow before and after the clock tree, as the 6:1 outline without it does
(run pcs_021). Its route stage was stopped in the repair after the global route, in favour of the clean build of the
6:1 outline (run pcs_026), which needs no RTL change. Not run: detailed routing, ECO, sign-off. The RTL change is not in
the repository's RTL, and its flow settings were those of ``TOP_PLAN=tracks`` with the module plan's rules for the
two paths added.

Top with the SRAMs in the partition row, first placement and global route
=========================================================================

The die is back at 6:1: 428.544 x 71.280 um, with one SRAM column of 11.52 um in each pitch segment, the partitions
of run lane_003 beside them and a band of 9.72 um of rows above. The top region starts 52.04% full. The band was
planned per module (DR-15) by placement hints that move each group of flops into its area before the timing-driven
global placement. The run went through placement and a global route with ``make pcs-groute NUM_CORES=8`` on the
working tree after commit 5c3882a, with ``PLACE_DENSITY`` = 0.62 as in run pcs_009.

.. code-block:: text

   floorplan: die 428.544 x 71.280 um (30546.6 um2), 6.012:1
   floorplan: top region 10571.7 um2, starting 52.04% full
   floorplan: SRAM column 11.520 um = back gap 0.576 + SRAM 8.36 + pin column 2.584 um
   floorplan: rows of the band 4253.2 um2, of the teeth and pin columns 2506.4 um2, of the south strip 467.5 um2
   place hints: centre flops 826.7 um2 in 141.8 um of band at 0.6
   place report: core_clk wns -13.3 ps, tns -73.6 ps, 15 failing endpoints
   place report: region utilization 58.6%

The worst paths after placement run from a bank select register (``u_pkt_buffer.read_bank_late``) at the centre out
to the bank multiplexer beside the far macros and back into the output queue, about 400 um of wire in one cycle.
Run pcs_009 closed the same paths with the macros at the band's ends, so they were left to the repair after the
clock tree.

Placement did not keep the module plan. The global placer's minimum feasible density was 0.60 against a target of
0.62, so it had to spread cells over every free row, and it pushed the least connected flops furthest. The 1,131
flops of the control-symbol queue, started in the teeth nearest the centre, ended at the die's west end:

.. code-block:: text

   group          flops  x 10%   x 50%   x 90%  (um)
   u_csym_queue    1131    3.8    33.2    67.0
   u_compactor      719   94.3   154.5   309.6
   u_output         682   88.1   168.9   259.7
   u_regs          1153  316.1   370.5   421.5

A region fence for the centre's flops was tried on the same database: with a region of 130 x 9.7 um for the
compactor's and output queue's flops, alone or with one for the queue, the global placer diverged at its first step
(``GPL-0305 RePlAce diverged during gradient descent calculation``), also with the flops moved into the region first.

The global route did not converge. A route of the same placement with three congestion iterations left 2,947
overflowed edges, all east-west (M2 443, M4 809, M6 1,645), and every one of them between x 80 and 214 um, west of
the centre: 1,761 over the partitions on M6 and 1,138 in the band. The east half had none. The queue's write and read
buses and the spread compactor and output queue crossed the west half of the band, whose 9.72 um of rows give about
a quarter of run pcs_009's band tracks. The stage's own route was stopped in its 13th overflow iteration.

Fix for the next run: a target density of 0.75, so that the placer can keep the centre's modules and the queues at
the planned density near the centre and leave the die's ends emptier.

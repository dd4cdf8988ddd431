The 6:1 outline measured cut by cut
===================================

This run is the yardstick for the arrangements that follow. It takes the 6:1 outline at 52% with the flow of release
1.2 (commit abdcba4, ``make -o lane-views BUILD=build/p6 TOP_PLAN=6to1 pcs-groute``, seven threads), on the
partition's views of run pcs_020, which this session's build reproduced byte for byte. The only change against the
released flow is the lane ports at one offset in their segments (DR-26).

.. code-block:: text

   floorplan: die 428.544 x 71.280 um (30546.6 um2), 6.012:1
   floorplan: top region 10571.7 um2, starting 52.20% full
   floorplan: south strip 2.16 um, top band 11.340 um
   floorplan: rows of the band 4253.2 um2, of the teeth and pin columns 2506.4 um2, of the south strip 467.5 um2
   place report: core_clk wns -20.8 ps, tns -2488.1 ps, 332 failing endpoints
   place report: region utilization 58.4%

Global route. The global route of the placement (the ``pcs-groute`` stage, 12% reserve on the band's layers and 10%
on M6 over the partitions) ended with no overflowed edge after 24 extra iterations, M2 at 49.1%, M4 at 42.7% and M6 at
31.0% of their tracks over the die. The route stage on the clock tree of the same placement (six threads) ended its
30 iterations with 9 units of overflow on 8 edges, every one in the band between x 138 and 155 um, and stopped:

.. code-block:: text

   M2   276508   137269   49.64%   1 / 0 / 3
   M4   271877   123635   45.47%   1 / 0 / 3
   M6   660905   215048   32.54%   1 / 0 / 2
   [WARNING GRT-0704] Try reduce the layer adjustment from 12% to 8%
   [ERROR GRT-0116] Global routing finished with congestion.

The four placements of runs pcs_010 to pcs_014 ended with 1,830 to 3,271 overflowed edges at 25%, and the one route at
15% was stopped in its third iteration, so the 6:1 outline had not been routed with the reserve and the flow of
release 1.2 before this run.

Cut table
---------

Nets whose global-route guides cross each north-south cut, against the free tracks (``flow/unimak_pcs/cut_table.tcl``,
``reports/5_1_cuts.txt``). A track under a power strap or an obstruction is not free. M6 over the partition row is the
top's only east-west layer there. The power straps take 80 of the 1,080 M6 tracks across every cut (7.4%), and the
top's static drop in run pcs_020 was 1.39% against its 1.5% share, so the grid's M6 is left as it is.

.. code-block:: text

   cut_um   nets  M6 partitions   M2 band        M4 band        M6 band
   50.0      406  102/833 (12%)  94/256 (37%)   104/236 (44%)  57/167 (34%)
   70.0      588  200/833 (24%)  122/256 (48%)  137/236 (58%)  70/167 (42%)
   90.0      666  204/833 (24%)  134/256 (52%)  172/236 (73%)  106/167 (63%)
   110.0     821  197/833 (24%)  146/253 (58%)  141/236 (60%)  87/167 (52%)
   130.0     948  356/833 (43%)  240/256 (94%)  198/236 (84%)  121/167 (72%)
   150.0     902  348/833 (42%)  179/256 (70%)  193/236 (82%)  123/167 (74%)
   170.0     985  164/833 (20%)  168/253 (66%)  165/236 (70%)  105/167 (63%)
   190.0     745  256/833 (31%)  150/256 (59%)  190/236 (81%)  112/167 (67%)
   210.0     687  259/833 (31%)  143/256 (56%)  147/236 (62%)  115/167 (69%)
   214.3     757  275/833 (33%)  185/257 (72%)  185/236 (78%)  113/167 (68%)
   230.0     703  231/833 (28%)  193/256 (75%)  164/236 (69%)  113/167 (68%)
   250.0     649  210/833 (25%)  156/256 (61%)  170/236 (72%)  104/167 (62%)
   270.0     664  191/833 (23%)  161/256 (63%)  159/236 (67%)  110/167 (66%)
   290.0     617  180/833 (22%)  139/256 (54%)  140/236 (59%)  89/167 (53%)
   310.0     586  175/833 (21%)  141/253 (56%)  124/236 (53%)  78/167 (47%)
   330.0     533  173/833 (21%)  113/256 (44%)  132/236 (56%)  60/167 (36%)
   350.0     536  179/833 (21%)  138/256 (54%)  99/236 (42%)   54/167 (32%)
   370.0     636  98/833 (12%)   126/253 (50%)  99/236 (42%)   47/167 (28%)

The busiest cuts lie between x 120 and 170 um, west of the centre (214.3 um), with 884 to 985 nets and the band's M2
at up to 94%. The cuts at the same distance east of the centre carry 586 to 664.

Where the modules end up
------------------------

Registers of each module, x of the 5th, 50th and 95th percentile of their area (``reports/5_1_spread.txt``); the top is
synthesized flat, so only its registers keep their module's name:

.. code-block:: text

   module                        registers  area_um2   x5_um   x50_um   x95_um
   u_csym_queue entries (even)         520     197.3     3.4     43.1    109.7
   u_csym_queue entries (odd)          520     197.3     2.4     43.8    106.5
   u_compactor                         719     265.2    85.1    161.1    323.1
   u_output                            682     248.7    57.5    187.4    266.2
   u_crc32                              67      24.5   152.9    163.3    171.4
   u_pkt_buffer descriptors            400     147.2   208.0    250.4    292.2
   u_decoder                           185      67.5   304.0    313.3    319.6
   u_reader                             10       3.6   318.1    319.5    320.6
   u_regs                             1153     420.6   319.9    373.4    424.5

.. image:: images/pcs_021_placement.png

The timing-driven placer takes the control-symbol queue's 1,040 entry registers to the die's west end, 100 to 200 um
from both its writer (the compactor, median x 161 um) and its reader (the ``csym_*`` output registers under the ports
at the centre). Its two 64-bit write buses and its read data therefore run along the west band, and every overflowed
edge of this run and of runs pcs_010 to pcs_014 lies there. The east half holds the counters and the AHB bridge at its
end, which talk to the centre over a few dozen wires, so its cuts stay lighter. The reader and decoder sit about 100 um
east of the centre.

The centre cut carries 757 nets against the 460 planned. By the registers nearest to each net upstream and downstream
(``reports/5_1_cut_modules.txt``), the compaction network's own nets make up 130, the compactor's beats to the packet
buffer 73, lane 4's codewords into its slot registers 57, the queue's read data to the ``csym_*`` ports 55, the
descriptor queue's own nets 48, the compactor's symbols to the queue 45, the output stage's own nets 33 and its reads
from the packet buffer 24. The plan's count left out the compaction network's selects and the queues' nets (DR-15,
DR-25).

Strip, pin columns and teeth in run pcs_020
-------------------------------------------

``scripts/zone_usage.tcl`` on the final database of run pcs_020 (tap, fill and decap cells left out):

.. code-block:: text

   zone           rows_um2  cells_um2      use    cells
   strip             467.5       58.3    12.5%      476
   pin column        370.3       80.3    21.7%      596
   tooth            2136.1      845.4    39.6%     5878
   band             5869.0     3286.4    56.0%    21026
   sram                                 inputs  buffers in_column largest_chain
   u_pkt_buffer.u_bank_0_east.u_macro      144       24        3            2
   u_pkt_buffer.u_bank_0_west.u_macro      144       94       50            3
   u_pkt_buffer.u_bank_1_east.u_macro      144      129       73            3
   u_pkt_buffer.u_bank_1_west.u_macro      144       88       28            3
   u_pkt_buffer.u_bank_2_east.u_macro      144      185      107            5
   u_pkt_buffer.u_bank_2_west.u_macro      144      142       38            5
   u_pkt_buffer.u_bank_3_east.u_macro      144      254      140            5
   u_pkt_buffer.u_bank_3_west.u_macro      144      168       40            5

"buffers" counts the buffers and delay cells in the chains that drive each SRAM input, hold buffers and repeaters
alike; "in_column" those placed in its pin column. The strip uses an eighth of its four rows, so two rows hold its
lane port buffers (DR-21). The pin columns hold up to 140 of a macro's buffers and are a fifth full, so the columns
keep their row of hold buffers and the partition keeps its 42.048 um width (DR-22).

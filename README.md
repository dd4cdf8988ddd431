# Unimak-PCS

Unimak-PCS is the receive PCS and packet delimiter of one x8 RapidIO 10xN port, built in ASAP7 for a 1.0625 GHz core
clock. Eight lane partitions (`unimak_lane`, one hardened block placed eight times) capture 32 bits per recovered clock
from their SerDes, find the 64b/67b codeword boundary, descramble with x^58 + x^39 + 1, check control-symbol CRC-24 and
write the codewords into elastic buffers. The top (`unimak_pcs`) reads the eight buffers in lockstep, sends control
symbols to the link layer, packs packet data into 128-bit beats with a CRC-32 check, and buffers the packets in eight
`fakeregfile_128x64` macros ahead of the switch fabric. An AHB-Lite slave holds lane status and error counts.

![The placed top level: eight lane partitions in a row at the SerDes pitch with an SRAM column beside each, and the band above them](doc/images/unimak_pcs_placed.png)

The placed top after its clock tree (run pcs_015, commit d8706a8, drawn by `scripts/layout_picture.tcl`): the eight
partitions `u_lane_0` to `u_lane_7` at the 53.568 um SerDes pitch, each beside a column that holds one standing SRAM
macro (yellow), the teeth above the macros and the band of the top's logic along the north edge. The die is
428.544 x 75.060 um.

![The routed lane partition](doc/images/unimak_lane_routed.png)

The routed lane partition, 42.048 x 57.780 um (run lane_003).

The design is **not signed off**. The lane partition passes every sign-off check, also with the release bars
(SIGNOFF PASS, run lane_003). The top is placed, with its clock tree and global route, on a floorplan that misses three of the
specification's floorplan targets: at 6:1 and 52% no placement of the top routed (runs pcs_010 to pcs_014), so its band was grown
north to 5.71:1 and 45.3% (run pcs_015). Its detailed route had not finished when this state was committed, so the top has no GDS
and no sign-off run on this floorplan; the routed top of run pcs_009 belongs to the earlier 85.32 um die. What is
closed and what is open is listed below, with the commit and run behind each figure.

## Targets and results

Figures are from the runs named, at the SS corner unless stated. Runs are recorded in `runs/`. "Est." marks a figure
that rests on estimated parasitics or on the SRAM's typical-only Liberty. Sign-off figures are from `signoff run` on
the databases of run lane_003 (commit 431bfc2); the top's figures come from the stage reports of run pcs_015 (commit
d8706a8) and are estimates; "own" marks the project's scripts.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, partition | 941.17 ps, setup met at SS | +98.6 ps (sign-off); shift mode +108.4 ps | lane_003 |
| core clock, top | 941.17 ps, setup met at SS | met after the clock tree and its repair, on placement estimates (tns 0); not yet measured after routing | pcs_015 |
| hold | no violation at any corner | partition +8.0 ps at FF (sign-off); top not yet measured on this floorplan | lane_003, pcs_015 |
| slew, capacitance | 320 ps | partition met; top not yet measured on this floorplan | lane_003, pcs_015 |
| Gray buses | 900 ps, spread 150 ps | partition alone, clock latency from its pins: largest 312.8 ps, widest spread 48.1 ps at SS (own); with the top's trees not yet measured on this floorplan | lane_003 |
| core clock skew, insertion | 80 ps in a partition, 100 ps across, 600 ps from the block pin | scripted trunk: 55.4 ps across the hierarchy at SS (36.7 ps at FF), 18.5 ps in a partition, insertion 252 ps, port registers within 19.8 ps of their mean (est., global route on the placement of run pcs_015, own); the tree builder's tree gave 148.7 ps; not yet measured after routing | pcs_015 |
| lane clock skew, insertion | 80 ps, 350 ps | partition: 16.6 ps skew, lane clock mean arrival 191.2 ps at SS (sign-off) | lane_003 |
| SLVT share | at most 25% of cells | 5.7% partition; top 0.3% after placement | lane_003, pcs_015 |
| aspect ratio | 6:1 | 5.71:1 (428.544 x 75.060 um), open: at 6:1 the band's 9.72 um of rows did not route | pcs_014, pcs_015 |
| starting utilization | 58% partition, 52% top | 57.5% partition; 45.3% top, open (same cause) | lane_003, pcs_015 |
| die area goal | at most 2,460 um2 partition, 31,000 um2 top | 2,429.5 um2 partition; 32,166.5 um2 top, open (same cause) | lane_003, pcs_015 |
| channels, SRAM columns | at most 12 um | 11.52 um between partitions, partitions 3 and 4 abut | pcs_015 |
| static IR drop | 2.5% per rail (1.0% partition, 1.5% top) | partition 0.187%; top not yet measured on this floorplan (sign-off) | lane_003, pcs_015 |
| scan chains | at most 300 flops | partition 10 chains, longest 269, shift simulation passes (own); top 18 chains of its own, longest 298, stitched after placement; its shift simulation not yet run on this floorplan | lane_003, pcs_015 |
| throughput | one group per 6.9 core cycles | 4.016 core cycles per group | bench, run throughput |
| latency | at most 16 core cycles | 13 core cycles | bench, run latency |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | partition 100% / 98.7%, 90% of mutants, 100% of control mutants (sign-off, lane_003); top 99.3% / 98.5%, 26 of 30, 18 of 20 on the RTL with the registered SRAM read enable (sign-off coverage and mutants) | lane_003, pcs_015 |
| power (workload, TT) | | partition 1.646 mW; top not yet measured on this floorplan (sign-off) | lane_003, pcs_015 |
| sign-off | SIGNOFF PASS on both levels | partition SIGNOFF PASS, also with `--release`; top no sign-off run on this floorplan | lane_003, pcs_015 |

## Status

Closed: the specification and interface, the reference model, the RTL of both levels with `EB_DEPTH` = 28 (frozen
at commit 7675657, with one change for the floorplan, see the specification's "RTL freeze"), the self-checking
testbench (coverage and mutants in CI), constraints of both levels in both modes, the partition from RTL to GDS and
views with SIGNOFF PASS (also with the release bars), the top through placement, clock tree and global route on the
SRAM-column floorplan, an ECO stage that routes only the nets it touches (run eco_001), and the project's own checks (floorplan and scan targets with the SRAM columns, bank distances and straps, SRAM pin access,
placement gate, Gray-bus report, flat timing, north-edge port budgets, four-state and scan shift simulations, lane
pin table in `doc/lane_pins.csv`), of which the partition's pass on run lane_003. CI (`make ci`) passes on a clean clone of commit 15a02b0 (10 passed, 0 failed).

Open, each listed in `signoff/pending` with its figure:

* The floorplan at 6:1 and 52% did not route in four placements (runs pcs_010 to pcs_014): the east-west nets that
  meet at the centre need more tracks than the 9.72 um band and M6 over the partitions give. The top has its
  band grown north: 5.71:1 against 6:1, 45.3% against 52%, 32,166.5 um2 against the goal of 31,000 um2.
* The top on the taller band (run pcs_015) reached global route with 0 overflowed edges and met setup after its clock
  tree, but its detailed route had not finished when this state was committed. The top therefore has no GDS, no
  whole sign-off run, and no flat timing, Gray-bus report, port budget table, four-state or scan shift simulation on
  this floorplan, and the hand-off (`make handoff`) has not been built from it.
* The core clock trunk that the plan asks for (a scripted binary trunk to one tap per pitch segment, with leaf
  clusters matched to the partition's insertion) is in the flow (`flow/unimak_pcs/clock_trunk.tcl`, commit
  aa9ff07) and was measured only at global route on the placement of run pcs_015: 55.4 ps of core skew at SS
  across the hierarchy against 148.7 ps for the tree builder's tree. The routed top of run pcs_015 still has the tree
  builder's tree, because the trunk came after its clock tree stage.
* `make signoff` chains every stage and check, but was not run from a clean checkout in this state, and `signoff run
  --release` was run on the partition only. The figures come from the stage and check runs named in the table.

The sign-off command `signoff` is the project's sign-off and is not modified or wrapped. No `tool:` item is open.

## Using the repository

You need the machine's installed tools: OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD and
OpenSTA, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, and the sign-off command `signoff`, which is the
project's sign-off: its checks are not repeated here.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` lock, design, bench, coverage and mutants on both levels, the case files against their generator, the partition through global placement with its floorplan and scan check, and `signoff --early` on both levels |
| `make lane` / `make pcs` | synthesis, floorplan and placement of a level; a stage is redone when the content of its inputs changes |
| `make lane-views` | the partition through clock tree, routing, GDS and its timing views |
| `make pcs-final` | the top through clock tree, routing, GDS, on the partition's views |
| `make sram-pin-access`, `make pictures` | the SRAM pin access check; the layout pictures in `doc/images` |
| `make handoff`, `make port-budgets`, `make lane-pins` | from the routed build as it stands (`BUILD=` may name a kept one): the hand-off views in `build/handoff`, the north-edge port budget table and the lane pin table in `doc/` |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each level and the project's own scripts on the routed databases |

Build products go to `build/`, which you may link to a cache folder. The layout:

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package and wrappers), `lane/`, `top/` |
| `tb/`, `model/`, `tests/` | testbench, Python reference model and case generator, generated cases, four-state benches |
| `constraints/` | SDC of both levels in the modes `func` and `shift` |
| `flow/`, `Makefile` | ORFS synthesis settings and the project's OpenROAD stages |
| `scripts/` | the project's own checks: floorplan and scan targets, Gray-bus report, flat timing, four-state and scan shift simulations |
| `signoff/` | sign-off configurations, the specification's limits, the open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |

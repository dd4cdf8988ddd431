# Unimak-PCS

Unimak-PCS is the receive PCS and packet delimiter of one x8 RapidIO 10xN port, built in ASAP7 for a 1.0625 GHz core
clock. Eight lane partitions (`unimak_lane`, one hardened block placed eight times) capture 32 bits per recovered clock
from their SerDes, find the 64b/67b codeword boundary, descramble with x^58 + x^39 + 1, check control-symbol CRC-24 and
write the codewords into elastic buffers. The top (`unimak_pcs`) reads the eight buffers in lockstep, sends control
symbols to the link layer, packs packet data into 128-bit beats with a CRC-32 check, and buffers the packets in eight
`fakeregfile_128x64` macros ahead of the switch fabric. An AHB-Lite slave holds lane status and error counts.

![The top level after placement: eight lane partitions in a row at the SerDes pitch, the band with the eight SRAM macros above them](doc/images/unimak_pcs_placed.png)

The top after placement (run pcs_005, commit ada6443): the eight partitions `u_lane_0` to `u_lane_7` at the 53.6 um SerDes pitch, and the band above them with the four west and four east SRAM macros at the die's two ends.

The design is **not signed off**. What is closed and what is open is listed below, with the commit and run behind
each figure.

## Targets and results

Figures are from the runs named, at the SS corner unless stated. Runs are recorded in `runs/`. "Est." marks a figure
that rests on estimated parasitics or on the SRAM's typical-only Liberty.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, partition | 941.17 ps, setup met at SS | +85.7 ps routed and extracted; hold +5.6 ps at FF | lane_001 |
| core clock, top | 941.17 ps | +10.5 ps placed, -97.2 ps at global route without repair (est.) | pcs_005 |
| lane clocks | 3102.7 ps | +1624.6 ps partition, +1567.6 ps or better at the top (est.) | lane placement, pcs_002 |
| AHB clock | 4000 ps | +1673.9 ps (est.) | pcs_002 |
| hold at FF | no violation | partition +5.6 ps (routed); top not measured | lane_001 |
| Gray buses | 900 ps, spread 150 ps | 740.1 ps, spread 52.3 ps on the placed partition at EB_DEPTH 24 with the specification's insertion limits as latency (est.); the 16 buses at the top not measured | scripts/gray_report.tcl |
| core clock skew, insertion | 80 ps in a partition, 100 ps across, 600 ps from the block pin | partition: 5.2 ps skew, 90 ps insertion at SS (routed); top not built | lane_001 |
| lane clock skew, insertion | 80 ps, 350 ps | 30.5 ps, 201 ps at SS (routed) | lane_001 |
| SLVT share | at most 25% of cells | 0% partition, 9.2% top | placements |
| starting utilization | 58% partition, 52% top | 57.4% partition, 51.1% top | pcs_005 |
| channels | at most 12 um | 1.152 um | pcs_005 |
| static IR drop | 2.5% per rail (1.0% partition, 1.5% top) | partition 0.13% at 1.59 mW; top not measured | lane_001 |
| scan chains | at most 300 flops | 269 partition, 293 top | placements |
| throughput | one group per 6.9 core cycles | 4.016 core cycles per group | bench, run throughput |
| latency | at most 16 core cycles | 13 core cycles | bench, run latency |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | top 99.3% / 98.5%, 26/30, 18/20 (7675657); partition 100% / 98.7%, 27/30, 19/20 (104b0e9) | signoff coverage and mutants |
| north-edge ports | item 5 budgets at SS and FF | not measured (top not routed) | open |
| sign-off | SIGNOFF PASS on both levels | not yet run in full at either level | open |

## Status

Closed: the specification and interface, the reference model, the RTL of both levels with `EB_DEPTH` = 28, the
self-checking testbench (11 runs, all passing, with coverage and mutants in CI), constraints of both levels in both
modes, the flow through placement of both levels with scan stitching, the partition's clock trees, and the project's
own checks (floorplan and scan targets, placement gate, Gray-bus report, flat timing, four-state and scan shift
simulations, lane pin table). CI (`make ci`) passes on commit 7675657 in about 14 minutes.

Open, each listed in `signoff/pending` with its figure:

* The top meets the core clock after placement (+10.5 ps, run pcs_005) with the RTL of commit 7675657, which
  rewrote the CRC-32 XOR chains and registered the lane status. It misses by 97.2 ps at global route, where no
  repair has run yet.
* The final top outline (die 428.544 x 71.820 um, partitions 52.416 x 46.440 um, SRAM rows at the die's two ends)
  differs from the one the partition was routed on in run lane_001, so the partition's back end must run again.
  The specification's floorplan table still gives the planning estimates, and the records of runs pcs_004 and
  pcs_005 hold the measured outline.
* The top has no clock tree, routing or GDS, so no whole sign-off run exists at the top, and the Gray-bus report, flat
  timing, IR drop and the north-edge port figures are not measured there.
* The partition went to GDS, views and a whole sign-off run (run lane_001): SIGNOFF OPEN, with 24 checks passing
  and `routing`, `lvs` and `record` open. Six partition pins overlap or crowd the M5 power straps, because the
  floorplan places pins before the grid and the straps reach the die edge. The run used a routed database with 6
  router markers that the route stage had refused, copied by hand to continue, so it is a diagnosis run.
* The 300 ps bound from `core_rst_n` to the partitions' reset pins misses by 35.4 ps at global route (run pcs_005).
  A split of 400 ps at the top and 500 ps in the partition would hold, because the partition uses 83 ps of its 600 ps.
* The locked `cells` of both levels is twice the requirements' estimate. The project's configurations tighten the size
  bar to 1.5 times the estimate. The partition is 7,951 cells against a planned 20,000.

The sign-off command `signoff` is the project's sign-off and is not modified or wrapped. No `tool:` item is open.

## Using the repository

You need the machine's installed tools: OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD and
OpenSTA, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, and the sign-off command `signoff`, which is the
project's sign-off: its checks are not repeated here.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` lock, design, bench, coverage and mutants on both levels, the case files against their generator, the partition through global placement with its floorplan and scan check, and `signoff --early` on both levels |
| `make lane` / `make pcs` | synthesis, floorplan and placement of a level; a stage is redone when the content of its inputs changes |
| `make lane-final` | the partition through clock tree, routing, GDS and its timing views |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each level and the project's own scripts |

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

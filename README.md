# Unimak-PCS

Unimak-PCS is the receive PCS and packet delimiter of one x8 RapidIO 10xN port, built in ASAP7 for a 1.0625 GHz core
clock. Eight lane partitions (`unimak_lane`, one hardened block placed eight times) capture 32 bits per recovered clock
from their SerDes, find the 64b/67b codeword boundary, descramble with x^58 + x^39 + 1, check control-symbol CRC-24 and
write the codewords into elastic buffers. The top (`unimak_pcs`) reads the eight buffers in lockstep, sends control
symbols to the link layer, packs packet data into 128-bit beats with a CRC-32 check, and buffers the packets in eight
`fakeregfile_128x64` macros ahead of the switch fabric. An AHB-Lite slave holds lane status and error counts.

![The top level after placement: eight lane partitions in a row at the SerDes pitch, the band with the eight SRAM macros above them](doc/images/unimak_pcs_placed.png)

The top after placement (run pcs_005, commit ada6443): the eight partitions `u_lane_0` to `u_lane_7` at the 53.6 um SerDes pitch, and the band above them with the four west and four east SRAM macros at the die's two ends.

The design is **not signed off**. The lane partition passes every sign-off check (run lane_002); the top is placed
and has its clock trees, but its routing stops at pin access on the SRAM macros, so it has no GDS and no whole
sign-off run. What is closed and what is open is listed below, with the commit and run behind each figure.

## Targets and results

Figures are from the runs named, at the SS corner unless stated. Runs are recorded in `runs/`. "Est." marks a figure
that rests on estimated parasitics or on the SRAM's typical-only Liberty. Sign-off figures of the partition are from
`signoff run signoff/unimak_lane.toml` on commit d18ea16 (run lane_002).

| target | requirement | measured | run |
|---|---|---|---|
| core clock, partition | 941.17 ps, setup met at SS | +94.3 ps (sign-off, extracted); shift mode +111.2 ps | lane_002 |
| core clock, top | 941.17 ps | +11.2 ps placed; +11.1 ps after the tree and repair (est.); not routed | pcs_007 |
| lane clocks | 3102.7 ps | +1516.0 ps partition (extracted); +1358.9 ps at the top placed (est.) | lane_002, pcs_007 |
| AHB clock | 4000 ps | +1743.7 ps placed (est.) | pcs_007 |
| hold at FF | no violation | partition +5.8 ps (sign-off); top +10.0 ps after repair (est.) | lane_002, pcs_007 |
| Gray buses | 900 ps, spread 150 ps | partition routed: write pointer 311.4 ps, spread 48.0 ps; read pointer 200.5 ps, spread 18.9 ps (SS, clock latency in); the 16 buses and the AHB crossings at the top not measured | lane_002, scripts/gray_report.tcl |
| core clock skew, insertion | 80 ps in a partition, 100 ps across, 600 ps from the block pin | partition 19.7 ps skew, 78.5 ps mean arrival (sign-off); top's own registers 327.8 to 474.2 ps, skew 146.4 ps before routing (open); flat not measured | lane_002, pcs_007 |
| lane clock skew, insertion | 80 ps, 350 ps | partition 156.1 to 209.8 ps at SS with the port driver (53.7 ps) | lane_002 |
| SLVT share | at most 25% of cells | 5.4% partition (routed), 0% top (placed) | lane_002, pcs_007 |
| starting utilization | 58% partition, 52% top | 57.4% partition, 51.1% top region (56.4% of the band's free rows) | lane_002, pcs_007 |
| channels | at most 12 um | 1.152 um | pcs_007 |
| static IR drop | 2.5% per rail (1.0% partition, 1.5% top) | partition 0.147% (sign-off); top not measured | lane_002 |
| scan chains | at most 300 flops | 269 partition; top 293 (placement) | lane_002, pcs_005 |
| throughput | one group per 6.9 core cycles | 4.016 core cycles per group | bench, run throughput |
| latency | at most 16 core cycles | 13 core cycles | bench, run latency |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | top 99.3% / 98.5%, 26/30, 18/20 (7675657); partition 100% / 98.7%, 27/30, 19/20 (sign-off, lane_002) | signoff coverage and mutants |
| north-edge ports | item 5 budgets at SS and FF | not measured (top not routed) | open |
| sign-off | SIGNOFF PASS on both levels | partition: every check passes (see Status); top: no whole run | lane_002 |

## Status

Closed: the specification and interface, the reference model, the RTL of both levels with `EB_DEPTH` = 28 (frozen
at commit 7675657, see the specification's "RTL freeze"), the self-checking testbench (11 runs, all passing, with
coverage and mutants in CI), constraints of both levels in both modes, the partition from RTL to GDS and views with
every sign-off check passing, and the project's own checks (floorplan and scan targets with the pins clear of the
power straps, placement gate, Gray-bus report, flat timing, four-state and scan shift simulations, lane pin table in
`doc/lane_pins.csv`). On the routed partition the floorplan check, the scan shift simulation (10 chains, longest 269
flops), the four-state simulation of the final netlist and the Gray-bus report at SS and FF pass.

Open, each listed in `signoff/pending` with its figure:

* The top's route stops in the router's pin access (`DRT-0073`) on `rdata_out[0]` of the SRAM macros (run pcs_007).
  That pin lies 24 nm from the macro's M4 VSS rail, so it can only leave on M4 straight out of the macro's edge,
  which in the R90 and MXR90 orientations of the floorplan is M4's non-preferred direction. The top therefore has
  no routing, GDS or whole sign-off run, and the flat timing, the Gray-bus report at the top, IR drop and the
  north-edge port figures are not measured there. The placed top with its trees is kept as the restart point.
* The top's core tree spans 327.8 to 474.2 ps at SS before routing: 146.4 ps among its own registers, over the
  100 ps that the specification sets across the hierarchy. Clock-gate cloning took 42 ps off it (run pcs_007).
* The partition's last whole run (with `--record`) failed only on the pending rows that had nothing left under
  them; those rows were removed, and the run after that is the one named in the sign-off row above.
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
| `make lane-views` | the partition through clock tree, routing, GDS and its timing views |
| `make pcs-route` | the top through clock tree and routing, on the partition's views (stops at pin access, see Status) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each level and the project's own scripts on the routed databases (the top's stages stop at routing for now) |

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

# Unimak-PCS

Unimak-PCS is the receive PCS and packet delimiter of one x8 RapidIO 10xN port, built in ASAP7 for a 1.0625 GHz core
clock. Eight lane partitions (`unimak_lane`, one hardened block placed eight times) capture 32 bits per recovered clock
from their SerDes, find the 64b/67b codeword boundary, descramble with x^58 + x^39 + 1, check control-symbol CRC-24 and
write the codewords into elastic buffers. The top (`unimak_pcs`) reads the eight buffers in lockstep, sends control
symbols to the link layer, packs packet data into 128-bit beats with a CRC-32 check, and buffers the packets in eight
`fakeregfile_128x64` macros ahead of the switch fabric. An AHB-Lite slave holds lane status and error counts.

![The routed top level: eight lane partitions in a row at the SerDes pitch with an SRAM column beside each, and the band above them](doc/images/unimak_pcs_routed.png)

The routed top (run pcs_018, drawn by `scripts/layout_picture.tcl`): the eight partitions `u_lane_0` to `u_lane_7`
at the 53.568 um SerDes pitch, each beside a column that holds one standing SRAM macro, and the band of the top's
logic along the north edge. The die is 428.544 x 75.060 um.

![The routed lane partition](doc/images/unimak_lane_routed.png)

The routed lane partition, 42.048 x 57.780 um (runs lane_003 and pcs_018).

The design is **not signed off**. The lane partition passes every sign-off check (SIGNOFF PASS, run pcs_018's clean
build, and SIGNOFF PASS with the release bars on the same databases). The top is routed to GDS with the scripted
clock trunk and has a whole sign-off run, which fails on setup at SS (-12.1 ps on 19 endpoints, and -13.8 ps on two
control-symbol outputs), hold on the `pkt_ready` input (-8.0 ps at TT, -20.0 ps at FF in shift mode) and five slew
pins. The north-edge output groups miss their budgets at SS, and the floorplan targets that the band gave away stay
open. What is closed and what is open is listed below, with the run and commit behind each figure.

## Targets and results

Figures are from the runs named, at the SS corner unless stated. Runs are recorded in `runs/`. Sign-off figures are
from `signoff run` in run pcs_018, the `make signoff` of a clean clone whose build started empty at commit 0897736
and went on at later commits up to bbd3df7 (its record gives which stages ran at which commit). "Own" marks the
project's scripts, run by the same `make signoff`. "Est." marks a figure that rests on the SRAM's typical-only
Liberty.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, partition | 941.17 ps, setup met at SS | +98.6 ps (sign-off); shift mode +108.4 ps | pcs_018 |
| core clock, top | 941.17 ps, setup met at SS | -12.1 ps, 19 of 11,362 endpoints, -106.3 ps in all (sign-off; own flat timing -12.1 ps, -117.8 ps in all); control-symbol outputs -13.8 ps (sign-off); +164.0 ps at FF (own) | pcs_018 |
| hold | no violation at any corner | partition +8.0 ps at FF (sign-off); top -20.0 ps at FF and -8.0 ps at TT on `pkt_ready` to `u_output.pkt_crc_err` (sign-off, both modes), -18.5 ps at FF and +16.9 ps at SS (own, flat) | pcs_018 |
| slew, capacitance | 320 ps | partition met; top 5 pins over at SS (worst 323.0 ps) and 6 at FF (334.3 ps), capacitance met; clock slew met at every corner, worst 51.4 ps against 60 ps at TT (sign-off) | pcs_018 |
| Gray buses | 900 ps, spread 150 ps | largest 492.9 ps (AHB held read data, SS), widest spread 48.1 ps, all 16 lane buses and the AHB crossings at SS and FF (own, flat) | pcs_018 |
| core clock skew, insertion | 80 ps in a partition, 100 ps across, 600 ps from the block pin | 62.2 ps across the hierarchy at SS, 75.2 ps at FF; 18.4 ps (SS) and 20.6 ps (FF) inside each partition; insertion 506.5 ps at SS, 352.2 ps at FF (own, flat) | pcs_018 |
| lane clock skew, insertion | 80 ps, 350 ps | 13.6 ps skew, 216.9 ps insertion from the partition's pin at SS, worst partition (own, flat) | pcs_018 |
| SLVT share | at most 25% of cells | 5.7% partition; 6.2% top (1,748 of 27,977 cells) | pcs_018 |
| aspect ratio | 6:1 | 5.71:1 (428.544 x 75.060 um), open: at 6:1 the band's 9.72 um of rows did not route | pcs_014, pcs_018 |
| starting utilization | 58% partition, 52% top | 57.6% partition; 45.3% top, open (same cause) | pcs_018 |
| die area goal | at most 2,460 um2 partition, 31,000 um2 top | 2,429.5 um2 partition; 32,166.5 um2 top, open (same cause) | pcs_018 |
| channels, SRAM columns | at most 12 um | 11.52 um between partitions, partitions 3 and 4 abut (own floorplan check) | pcs_018 |
| static IR drop | 2.5% per rail (1.0% partition, 1.5% top) | partition 0.187%; top 1.39% (9.7 mV), worst rail (sign-off) | pcs_018 |
| scan chains | at most 300 flops | partition 10 chains, longest 269; top 98 chains, longest 298, every scan port buffered; shift simulation passes on both final netlists (own) | pcs_018 |
| throughput | one group per 6.9 core cycles | 4.016 core cycles per group | bench, run throughput |
| latency | at most 16 core cycles | 13 core cycles | bench, run latency |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | partition 100% / 98.7%, 90% of mutants, 100% of control mutants; top 99.3% / 98.5%, 26 of 30 mutants and 18 of 20 control mutants (sign-off coverage and mutants) | pcs_018 |
| power (workload, TT) | | partition 1.646 mW; top 38.26 mW with the eight partitions (sign-off, est.) | pcs_018 |
| north-edge ports | budgets of the interface at SS and FF | at SS `pkt_*` outputs -30.6 ps and `csym_*` outputs -42.7 ps against 470 and 420 ps, open; `pkt_ready` and AHB met; every group meets setup and hold at FF and hold at SS (own, `doc/port_budgets.rst`) | pcs_018 |
| sign-off | SIGNOFF PASS on both levels | partition SIGNOFF PASS (26 checks, 27 with `--release`); top SIGNOFF FAIL: 25 checks pass (among them drc, lvs, ir, clocks, levels, routing, equiv, gatesim, crossings, macros and power), slack and electrical fail, the die-area goal is open | pcs_018 |

## Status

Closed: the specification and interface, the reference model, the RTL of both levels with `EB_DEPTH` = 28 (frozen
at commit 7675657, with one change for the floorplan, see the specification's "RTL freeze"), the self-checking
testbench (coverage and mutants in CI), constraints of both levels in both modes, the partition from RTL to GDS and
views with SIGNOFF PASS, the top from RTL to GDS on the SRAM-column floorplan with the scripted core clock trunk (skew
and insertion within their targets at SS and FF), the top's static IR drop, clock slew and scan port buffers (run
pcs_018), the ECO stage at both levels, the hand-off (`make handoff`, built from run pcs_018), and the project's own
checks. CI (`make ci`) passes on a clean clone of commit bbd3df7 (10 passed, 0 failed).

Open, each listed in `signoff/pending` with its figure and cause:

* The floorplan at 6:1 and 52% did not route in four placements (runs pcs_010 to pcs_014): the east-west nets that
  meet at the centre need more tracks than the 9.72 um band and M6 over the partitions give. The top has its band
  grown north: 5.71:1 against 6:1, 45.3% against 52%, 32,166.5 um2 against the goal of 31,000 um2.
* Setup at SS misses by 12.1 ps on 19 endpoints, and two control-symbol outputs by 13.8 ps. The ECO stage balances
  the trunk and repairs setup on the extraction, but it times each net that it edits as bare pins, since no parasitic
  estimate works on the routed database (run pcs_018), and its reroute moves about 1,200 nets that it did not touch.
  A second ECO round on the new extraction was not run.
* Hold on `pkt_ready` to `u_output.pkt_crc_err` misses by 8.0 ps at TT and 20.0 ps at FF, where the ECO had read
  -0.6 ps. Why sign-off reads it 19 ps worse was not traced.
* Five data pins over the 320 ps slew limit at SS (worst 323.0 ps) and six at FF, on buffers that the ECO's setup
  repair inserted and timed as bare pins.
* At SS the packet and control symbol outputs miss their north-edge budgets by 30.6 and 42.7 ps
  (`doc/port_budgets.rst`).
* The top's `signoff run --release` was not run on this state.

The sign-off command `signoff` is the project's sign-off and is not modified or wrapped. No `tool:` item is open.

## Release 1.1

Release 1.1 is commit 980b83b. It delivers the RTL, testbench, constraints and flow of both levels, the routed
partition (signed off) and the routed top (not signed off) of run pcs_018, their hand-off views (`make handoff`: GDS,
LEF, Liberty at SS, TT and FF, netlists, SPEF, the SDC of each mode, the lane pin table, the Gray-bus report), the
integration notes and the port budget table. Its `make signoff` is run pcs_018, whose build started empty at commit
0897736 and went on at commits 5cd9974, f6f14ab, fc9f2a3, e8cc6ec and bbd3df7 as faults were fixed, keeping each
stage whose inputs were unchanged. After bbd3df7 no stage of the flow changed: the commits add records and
documents. The partition's `--release` run on these databases gives SIGNOFF PASS (27 checks); the top's was not run.
Against release 1.0 (commit 9422dec, run pcs_017) it closes the top's VSS drop, clock slew, scan port buffers and
levels check, and halves the setup miss; it opens a hold miss on `pkt_ready`. Every open item is listed above and in
`signoff/pending`.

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
| `make handoff`, `make port-budgets`, `make lane-pins` | from the routed build as it stands (`BUILD=` may name a kept one): the hand-off views and the Gray-bus report in `build/handoff`, the north-edge port budget table and the lane pin table in `doc/` |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on the partition and then on the top, beside the project's own scripts on the routed databases |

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

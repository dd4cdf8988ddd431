# Unimak-PCS

Unimak-PCS is the receive PCS and packet delimiter of one x8 RapidIO 10xN port, built in ASAP7 for a 1.0625 GHz core
clock. Eight lane partitions (`unimak_lane`, one hardened block placed eight times) capture 32 bits per recovered clock
from their SerDes, find the 64b/67b codeword boundary, descramble with x^58 + x^39 + 1, check control-symbol CRC-24 and
write the codewords into elastic buffers. The top (`unimak_pcs`) reads the eight buffers in lockstep, sends control
symbols to the link layer, packs packet data into 128-bit beats with a CRC-32 check, and buffers the packets in eight
`fakeregfile_128x64` macros ahead of the switch fabric. An AHB-Lite slave holds lane status and error counts.

![The routed top level: eight lane partitions in a row at the SerDes pitch with an SRAM column beside each, and the band above them](doc/images/unimak_pcs_routed.png)

The routed top (run pcs_017, drawn by `scripts/layout_picture.tcl`): the eight partitions `u_lane_0` to `u_lane_7`
at the 53.568 um SerDes pitch, each beside a column that holds one standing SRAM macro, and the band of the top's
logic along the north edge. The die is 428.544 x 75.060 um.

![The routed lane partition](doc/images/unimak_lane_routed.png)

The routed lane partition, 42.048 x 57.780 um (runs lane_003 and pcs_017).

The design is **not signed off**. The lane partition passes every sign-off check (SIGNOFF PASS, run pcs_017's clean
build, and with the release bars on run lane_003). The top is routed to GDS with the scripted clock trunk and has a
whole sign-off run, which fails on setup at SS (-25.9 ps), five slew pins, the static IR drop on VSS and 17 scan
output ports without a buffer. Two north-edge output groups miss their budgets at SS, and the floorplan targets
that the band gave away stay open. What is closed and what is open
is listed below, with the run and commit behind each figure.

## Targets and results

Figures are from the runs named, at the SS corner unless stated. Runs are recorded in `runs/`. Sign-off figures are
from `signoff run` in run pcs_017, the `make signoff` of a clean clone whose build started empty at commit 19b8f13
and went on at later commits up to ba9a2ca (its record gives which stages ran at which commit). "Own" marks the
project's scripts, run by the same `make signoff`. "Est." marks a figure that rests on the SRAM's typical-only
Liberty.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, partition | 941.17 ps, setup met at SS | +98.6 ps (sign-off); shift mode +108.4 ps | pcs_017, lane_003 |
| core clock, top | 941.17 ps, setup met at SS | -25.9 ps, 44 of 11,363 endpoints, -429.5 ps in all (sign-off and own flat timing); +172.5 ps at FF | pcs_017 |
| hold | no violation at any corner | partition +8.0 ps at FF (sign-off); top +4.9 ps (sign-off), +5.4 ps at FF and +29.4 ps at SS (own, flat) | pcs_017 |
| slew, capacitance | 320 ps | partition met; top 4 pins over at SS, worst 328.6 ps, and one register clock pin at 80.0 ps against the 60 ps clock slew at TT (sign-off) | pcs_017 |
| Gray buses | 900 ps, spread 150 ps | largest 493.5 ps (AHB held read data, SS), widest spread 48.1 ps, all 16 lane buses and the AHB crossings at SS and FF (own, flat) | pcs_017 |
| core clock skew, insertion | 80 ps in a partition, 100 ps across, 600 ps from the block pin | 58.9 ps across the hierarchy at SS, 76.7 ps at FF; 18.4 ps inside each partition; insertion 500.5 ps at SS, 354.5 ps at FF (own, flat) | pcs_017 |
| lane clock skew, insertion | 80 ps, 350 ps | 13.6 ps skew, 216.3 ps insertion from the partition's pin at SS (own, flat) | pcs_017 |
| SLVT share | at most 25% of cells | 5.7% partition; 5.9% top (1,656 of 27,886 cells) | pcs_017 |
| aspect ratio | 6:1 | 5.71:1 (428.544 x 75.060 um), open: at 6:1 the band's 9.72 um of rows did not route | pcs_014, pcs_017 |
| starting utilization | 58% partition, 52% top | 57.6% partition; 45.3% top, open (same cause) | pcs_017 |
| die area goal | at most 2,460 um2 partition, 31,000 um2 top | 2,429.5 um2 partition; 32,166.5 um2 top, open (same cause) | pcs_017 |
| channels, SRAM columns | at most 12 um | 11.52 um between partitions, partitions 3 and 4 abut (own floorplan check) | pcs_017 |
| static IR drop | 2.5% per rail (1.0% partition, 1.5% top) | partition 0.187%; top VDD 0.36%, VSS 4.03% at the band's first row above partitions 3 and 4, open | pcs_017 |
| scan chains | at most 300 flops | partition 10 chains, longest 269; top 98 chains, longest 298; shift simulation passes on both final netlists (own) | pcs_017 |
| throughput | one group per 6.9 core cycles | 4.016 core cycles per group | bench, run throughput |
| latency | at most 16 core cycles | 13 core cycles | bench, run latency |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | partition 100% / 98.7%, 90% of mutants, 100% of control mutants; top 99.3% / 98.5%, 26 of 30 and 18 of 20 (sign-off coverage and mutants) | pcs_017 |
| power (workload, TT) | | partition 1.646 mW; top 38.36 mW with the eight partitions (sign-off `--release` run, est.) | pcs_017 |
| north-edge ports | budgets of the interface at SS and FF | at SS `pkt_*` outputs -11.1 ps and `csym_*` outputs -13.9 ps against 470 and 420 ps, open; `pkt_ready` +46.6 ps, AHB met; every group meets setup and hold at FF and hold at SS (own, `doc/port_budgets.rst`) | pcs_017 |
| sign-off | SIGNOFF PASS on both levels | partition SIGNOFF PASS (26 checks, 27 with `--release`); top SIGNOFF FAIL: 22 checks pass (23 with `--release`) (drc, lvs, routing, equiv, gatesim, crossings, macros, power and others), ir, slack, clocks and electrical fail, the die-area goal is open, and levels failed only because the two runs were started side by side (see Status) | pcs_017 |

## Status

Closed: the specification and interface, the reference model, the RTL of both levels with `EB_DEPTH` = 28 (frozen
at commit 7675657, with one change for the floorplan, see the specification's "RTL freeze"), the self-checking
testbench (coverage and mutants in CI), constraints of both levels in both modes, the partition from RTL to GDS and
views with SIGNOFF PASS, the top from RTL to GDS on the SRAM-column floorplan with the scripted core clock trunk (skew
and insertion within their targets at SS and FF), the ECO stage at both levels, the hand-off (`make handoff`, built
from run pcs_017), and the project's own checks. CI (`make ci`) passes on a clean clone of commit ba9a2ca (10 passed,
0 failed).

Open, each listed in `signoff/pending` with its figure and cause:

* The floorplan at 6:1 and 52% did not route in four placements (runs pcs_010 to pcs_014): the east-west nets that
  meet at the centre need more tracks than the 9.72 um band and M6 over the partitions give. The top has its band
  grown north: 5.71:1 against 6:1, 45.3% against 52%, 32,166.5 um2 against the goal of 31,000 um2.
* Setup at SS misses by 25.9 ps on 44 endpoints. The routed trunk came out up to 92 ps later west of the centre than
  east of it, and the ECO stage balanced it on the extraction and repaired setup there, from -90.5 ps. The rerouted
  nets then read 31 ps worse than the repair's estimate.
* Four data pins over the 320 ps slew limit at SS (worst 328.6 ps) and one register clock pin at 80.0 ps against
  60 ps at TT (`u_crc32.full_advanced[9]`), left after the ECO.
* The static drop on VSS is 4.03% (28.2 mV) against 1.5%: the VSS rail of the band's first row has no via stack to
  the M5 straps over the 86 um where partitions 3 and 4 abut, since no SRAM column with its straps lies between them.
* 17 of the top's scan output ports (`scan_out[80]` to `scan_out[96]`), the ends of its own chains, reach logic with
  no port buffer between. The chains are stitched after placement; why their port buffers are missing was not traced.
* At SS the packet and control symbol outputs miss their north-edge budgets by 11.1 and 13.9 ps (`doc/port_budgets.rst`).
* `make signoff` of run pcs_017 ran the two sign-off runs side by side, so the top's levels check found no verdict of
  the partition on the same GDS yet and failed. The target now runs the top after the partition (commit after
  ba9a2ca, not yet rerun).
* `signoff run --release` on the databases of run pcs_017: the partition gives SIGNOFF PASS (27 checks). The top
  gives SIGNOFF FAIL with 23 checks passing (levels now passes) and ir, slack, clocks, electrical, goals and record
  failing. Its record item fails on power: this run reads 38.356 mW with the eight partitions counted, against the
  25.189 mW that the side-by-side run wrote into `runs/signoff.csv` before the partition's verdict existed.

The sign-off command `signoff` is the project's sign-off and is not modified or wrapped. No `tool:` item is open.

## Release 1.0

Release 1.0 is commit 9422dec. It delivers the RTL, testbench, constraints and flow of both levels, the routed
partition (signed off) and the routed top (not signed off) of run pcs_017, their hand-off views (`make handoff`: GDS,
LEF, Liberty at SS, TT and FF, netlists, SPEF, the SDC of each mode, the lane pin table), the integration notes and
the port budget table. Its `make signoff` is run pcs_017, whose build started empty at commit 19b8f13 and went on at
commits 71c3788, 4ef91e9 and ba9a2ca as faults were fixed, keeping each stage whose inputs were unchanged. After
ba9a2ca no stage of the flow changed: the commits add records and documents, order the two sign-off runs in `make
signoff`, and put the Gray-bus report into the hand-off. Every open item is listed above and in `signoff/pending`.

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
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each level and the project's own scripts on the routed databases, side by side |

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

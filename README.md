# Unimak-PCS

Unimak-PCS is the receive PCS and packet delimiter of one x8 RapidIO 10xN port, built in ASAP7 for a 1.0625 GHz core
clock. Eight lane partitions (`unimak_lane`, one hardened block placed eight times) capture 32 bits per recovered clock
from their SerDes, find the 64b/67b codeword boundary, descramble with x^58 + x^39 + 1, check control-symbol CRC-24 and
write the codewords into elastic buffers. The top (`unimak_pcs`) reads the eight buffers in lockstep, sends control
symbols to the link layer, packs packet data into 128-bit beats with a CRC-32 check, and buffers the packets in eight
`fakeregfile_128x64` macros ahead of the switch fabric. An AHB-Lite slave holds lane status and error counts.

![The routed top level: eight lane partitions in a row at the SerDes pitch with an SRAM column beside each, and the band above them](doc/images/unimak_pcs_routed.png)

The routed top (run pcs_020, drawn by `scripts/layout_picture.tcl`): the eight partitions `u_lane_0` to `u_lane_7`
at the 53.568 um SerDes pitch, each beside a column that holds one standing SRAM macro, and the band of the top's
logic along the north edge. The die is 428.544 x 75.060 um.

![The routed lane partition](doc/images/unimak_lane_routed.png)

The routed lane partition, 42.048 x 57.780 um (runs lane_003 and pcs_020).

The design is **not signed off**. The default build is now the 6:1 outline at 52% (428.544 x 71.280 um, 6.01:1,
top region 52.2% full), with every lane's ports at one offset in its segment (22.860 to 31.260 um, DR-26). Its
clean `make signoff` routes globally with 0 overflowed edges after the clock tree (runs pcs_026 to pcs_028). Run
pcs_027 stopped at one detailed-route violation beside a VDD via stack; the route stage now ends the detailed router
at its 30th iteration and repairs what is left in a session of its own (commit 5f0b498). Run pcs_028, the clean build
of commit 237b03c on a new machine, routed the top with 0 violations after 20 passes, its first clean-run route of
the 6:1 outline, and was in its third ECO round when this state was committed: on the first round's extraction the routed
top reads -135.3 ps setup at SS and -52.3 ps hold at FF, with 111 slew violations; after the first round's trunk
balance and slew repair -200.5 ps setup and -38.5 ps hold; after the second round's setup and hold repair -122.4 ps
setup, -13.5 ps hold, 8 slew and 1 capacitance violations. The third round repairs by sizing only, which cannot
recover 122 ps, so the 6:1 outline does not close timing with this flow. On its
global-route database the top's setup reads -106.4 ps at SS on the estimate after the route stage's repair, and hold
delay cells with more than 100 ps of hold slack stand on the worst setup paths (run pcs_028's record). No ECO'd top database and no sign-off verdict of the 6:1 outline exist yet. The figures below are those of release 1.2 (run pcs_020), on the
released 5.71:1 outline, which `make TOP_PLAN=released signoff` still builds. There the partition signs off and the
top passes every sign-off check except its die-area goal.

How the 6:1 outline was made to route is in `runs/`: the cut table of the 6:1 placement (run pcs_021) showed the
control-symbol queue at the die's west end and its buses along the west band. Three arrangements were tried against
it, each judged at global route: the queues placed in the teeth beside the centre (runs pcs_022 and pcs_023, 6,968 and
2,699 overflowed edges), two more rows in the band (run pcs_024, 10,378) and, on a branch of the RTL, each half's
codewords sent to the centre two per cycle (run pcs_025, 0 overflowed edges and 625 nets across the centre cut against
757). The 6:1 outline itself routes globally once the route stage's router may take 80 extra iterations (run
pcs_021), and it needs no RTL change, so it is the default. Its route stage also needed the held registers free during
timing repair (ODB-0359) and the incremental routes after repair allowed to leave their few overflowed edges to the
detailed router (GRT-0116); both are in `flow/scripts/route.tcl` for the top's 6:1 outline only.

## Targets and results

Figures are from run pcs_020 (release 1.2, the 5.71:1 outline) at the SS corner unless stated: the `make signoff` of a clean clone whose build started
empty at commit 8d32034 and was started again at commit 1bf986c, which changed only the ECO script (its record gives
which stages ran again). Every stage of that build has the inputs of a clean build of 1bf986c. Runs are recorded in
`runs/`. "Own" marks the project's scripts, run by the same `make signoff`. "Est." marks a figure that rests on the
SRAM's typical-only Liberty.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, partition | 941.17 ps, setup met at SS | +98.6 ps (sign-off); shift mode +108.4 ps | pcs_020 |
| core clock, top | 941.17 ps, setup met at SS | +4.2 ps (sign-off; own flat timing +4.2 ps); shift mode +47.2 ps; control-symbol outputs +35.7 ps (sign-off); +166.2 ps at FF (own) | pcs_020 |
| hold | no violation at any corner | partition +8.0 ps at FF (sign-off); top +5.8 ps at FF in both modes (sign-off), +5.8 ps at FF and +24.3 ps at SS (own, flat) | pcs_020 |
| slew, capacitance | 320 ps | met at both levels and every corner; clock slew met at every corner, worst 52.8 ps against 60 ps at TT (sign-off) | pcs_020 |
| Gray buses | 900 ps, spread 150 ps | largest 492.9 ps (AHB held read data, SS), widest spread 48.1 ps, all 16 lane buses and the AHB crossings at SS and FF (own, flat) | pcs_020 |
| core clock skew, insertion | 80 ps in a partition, 100 ps across, 600 ps from the block pin | 61.1 ps across the hierarchy at SS, 74.5 ps at FF; 18.4 ps (SS) and 20.6 ps (FF) inside each partition; insertion 505.2 ps at SS, 351.0 ps at FF (own, flat) | pcs_020 |
| lane clock skew, insertion | 80 ps, 350 ps | 13.6 ps skew, 216.9 ps insertion from the partition's pin at SS, worst partition (own, flat) | pcs_020 |
| SLVT share | at most 25% of cells | 5.7% partition; 6.2% top (1,734 of 27,976 cells without taps, fill and decaps) | pcs_020 |
| aspect ratio | 6:1 | 5.71:1 (428.544 x 75.060 um) as released; the default 6:1 outline (428.544 x 71.280 um) routes globally with 0 overflow, its detailed route and sign-off are open | pcs_020, pcs_021, pcs_026 |
| starting utilization | 58% partition, 52% top | 57.6% partition; 45.3% top, open (same cause) | pcs_020 |
| die area goal | at most 2,460 um2 partition, 31,000 um2 top | 2,429.5 um2 partition; 32,166.5 um2 top, open (same cause) | pcs_020 |
| channels, SRAM columns | at most 12 um | 11.52 um between partitions, partitions 3 and 4 abut (own floorplan check) | pcs_020 |
| static IR drop | 2.5% per rail (1.0% partition, 1.5% top) | partition 0.187%; top 1.39% (9.75 mV), worst rail (sign-off) | pcs_020 |
| scan chains | at most 300 flops | partition 10 chains, longest 269; top 98 chains, longest 298, every scan port buffered; shift simulation passes on both final netlists (own) | pcs_020 |
| throughput | one group per 6.9 core cycles | 4.016 core cycles per group | bench, run throughput |
| latency | at most 16 core cycles | 13 core cycles | bench, run latency |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | partition 100% / 98.7%, 90% of mutants, 100% of control mutants; top 99.3% / 98.5%, 26 of 30 mutants and 18 of 20 control mutants (sign-off coverage and mutants) | pcs_020 |
| power (workload, TT) | | partition 1.646 mW; top 38.26 mW with the eight partitions (sign-off, est.) | pcs_020 |
| north-edge ports | budgets of the interface at SS and FF | every group meets setup and hold at SS and FF against its own registers' mean; worst `csym_*` +7.0 ps and `pkt_*` +23.3 ps at SS (own, `doc/port_budgets.rst`); sign-off's port checks pass | pcs_020 |
| sign-off | SIGNOFF PASS on both levels | partition SIGNOFF PASS (26 checks, 27 with `--release`); top SIGNOFF OPEN: 27 checks pass (among them slack, electrical, drc, lvs, ir, clocks, levels, routing, equiv, gatesim, crossings, macros and power), the die-area goal is open | pcs_020 |

## Status

Closed: the specification and interface, the reference model, the RTL of both levels with `EB_DEPTH` = 28 (frozen
at commit 7675657, with one change for the floorplan, see the specification's "RTL freeze"), the self-checking
testbench (coverage and mutants in CI), constraints of both levels in both modes, the partition from RTL to GDS and
views with SIGNOFF PASS, the top from RTL to GDS on the SRAM-column floorplan with the scripted core clock trunk, its
timing at every corner and mode, slew, IR drop, clocks and north-edge port budgets (run pcs_020), the ECO stage at
both levels (three rounds at the top, each on the extraction of the one before), the hand-off (`make handoff`, built
from run pcs_020), and the project's own checks. CI (`make ci`) passes on a clean clone of commit f47004d
(10 passed, 0 failed, started with an empty HOME).

Open, each listed in `signoff/pending` with its figure and cause:

* The 6:1 outline is not signed off. Run pcs_028 (clean build of commit 237b03c) routed the top with 0 violations
  and was in its third ECO round when this state was committed (after the second: -122.4 ps setup, -13.5 ps
  hold); the ECO's third round, the final database, both
  sign-off runs and the project's own scripts have not run to their end on the 6:1 outline, except the floorplan check, which passes aspect
  (6.012:1), starting utilization (52.2%), channels and pitch segments on run pcs_026's tree database.
* The 6:1 outline's timing: on run pcs_028's global-route database, setup at SS reads -106.4 ps (TNS -1,634.9 ps) on
  the estimate after the route stage's repair, and the core clock's skew 208.4 ps before the ECO's trunk balance. Its
  routed database reads -135.3 ps setup at SS, -52.3 ps hold at FF (a scan connection between two clock gates) and
  111 slew violations on the ECO's extraction before any ECO edit (run pcs_026: -185.6 ps, -43.5 ps at SS, 165). Two causes were found: slew left after setup repair (88 violations in run pcs_028, now repaired in the
  stage, commit 53cf865) and hold delay cells with more than 100 ps of hold slack on the worst setup paths, put there
  by the route stage's own hold repair: taking them out moved setup from -120.7 to -74.8 ps on a placement estimate
  of that database, in a one-off session; no flow change for them has been kept.
* The route stage's repair rounds did not run in run pcs_028 (no violation was left). The cell-moving round has run
  only on a forced partition case with 2,554 violations, where it
  stopped on its own check; the rip-up round in its own session cleared 546 violations on the partition (run pcs_028's
  record).
* The released outline (run pcs_020) stays OPEN on its die-area goal (32,166.5 um2 against 31,000 um2).
* The ECO's second round still reroutes about 200 untouched nets by the detailed router's own rip-up (run eco_002).
  The change that keeps the wires of nets on threshold-voltage-swapped cells (commit 6916b13) came after run pcs_026
  started, and has run on round 2 of run pcs_020 only.

The lane pin table now checks every lane port's offset against lane 0's, and it fails on the release 1.2 layout
(lanes 4 to 7 11.520 um west), so `make handoff` stops there on that layout. The Gray-bus report no longer prints
its 11,000 warnings of a 'NULL' net: they came from its own lookup of driver pins without a net (commit e3e75f6).

Weaknesses: the 6:1 outline's setup repair after the global route starts 178 ps short and ends within the stage's
40 ps margin only on the estimate; after the second slew repair, hold repair and legalization it reads -106.4 ps
(run pcs_028). Which of these three steps took the most was not measured, and why the stage's hold repair leaves
hold cells with more than 100 ps of hold slack was not found. The thin margins of release 1.2 (setup
+4.2 ps, hold +5.8 ps) are not yet known on the new outline.

The sign-off command `signoff` is the project's sign-off and is not modified or wrapped. No `tool:` item is open.

## Release 1.2

Release 1.2 is commit cc28f24. It delivers the RTL, testbench, constraints and flow of both levels, the routed
partition (signed off) and the routed top (every sign-off check passes but the die-area goal; not signed off, because
of the floorplan targets above) of run pcs_020, their hand-off views (`make handoff`: GDS, LEF, Liberty at SS, TT and
FF, netlists, SPEF, the SDC of each mode, the lane pin table, the Gray-bus report), the integration notes and the port
budget table. Its `make signoff` is run pcs_020. After commit 1bf986c no stage of the flow changed: the later commits
add records and documents. The partition's `--release` run on these databases gives SIGNOFF PASS (27 checks). The
top's gives SIGNOFF FAIL with 28 checks passing, on the die-area goal alone. Against release 1.1 (commit 980b83b, run
pcs_018) it closes the top's setup, hold, slew and north-edge budget misses. The ECO now reads the extraction before
the constraints, so that the port budgets count from the register nearest the mean on the extracted tree. It
balances the trunk before any timing repair, gives long wires a repeater found on the extraction, and repairs by
sizing only in its last round (run pcs_019).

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
| `make TOP_PLAN=released ...` | the released 5.71:1 outline of release 1.2 in place of the default 6:1 outline (`flow/unimak_pcs/config.mk` lists the plans) |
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

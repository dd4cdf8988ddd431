# Unimak-PCS

Unimak-PCS is the receive PCS and packet delimiter of one x8 RapidIO 10xN port, built in ASAP7 for a 1.0625 GHz core
clock. Eight lane partitions (`unimak_lane`, one hardened block placed eight times) capture 32 bits per recovered clock
from their SerDes, find the 64b/67b codeword boundary, descramble with x^58 + x^39 + 1, check control-symbol CRC-24 and
write the codewords into elastic buffers. The top (`unimak_pcs`) reads the eight buffers in lockstep, sends control
symbols to the link layer, packs packet data into 128-bit beats with a CRC-32 check, and buffers the packets in eight
`fakeregfile_128x64` macros ahead of the switch fabric. An AHB-Lite slave holds lane status and error counts.

![The routed top level: eight lane partitions in a row at the SerDes pitch with an SRAM column beside each, and the band above them](doc/images/unimak_pcs_routed.png)

The routed top (run pcs_034, drawn by `scripts/layout_picture.tcl`): the eight partitions `u_lane_0` to `u_lane_7`
at the 53.568 um SerDes pitch, each beside a column that holds one standing SRAM macro, and the band of the top's
logic along the north edge. The die is 428.544 x 74.520 um.

![The routed lane partition](doc/images/unimak_lane_routed.png)

The routed lane partition, 42.048 x 57.240 um (run pcs_034).

Run pcs_034 (commit a424dd3) is the current build of both levels, from synthesis in an empty build folder. Both levels
take the SerDes pitch from one derivation (commit fe5674a): the partition is 42.048 x 57.240 um at a 53.568 um
pitch, and the released outline is 428.544 x 74.520 um (5.751:1, 31,935.1 um2, starting 45.5% full). The partition
is SIGNOFF PASS (27 checks). The top is SIGNOFF OPEN: 28 checks pass, among them slack, electrical and clocks, and
the only item open is the die-area goal (31,935 um2 against 31,000 um2), which the pending list gives. The top's
fifth ECO round sizes up or splits the drivers of clock pins over 54 ps at TT (`flow/scripts/clock_slew.tcl`), and
the worst clock pin reads 48.566 ps at TT in sign-off against 60 ps. `runs/pcs_034_clock_slew_split.rst` records the run.

## Targets and results

Figures are from run pcs_034 (commit a424dd3) at the SS corner unless stated, except the rows that name the
testbench or another run. Runs are recorded in `runs/`. "Own" marks the project's scripts, run by the same `make
signoff`. "Est." marks a figure that rests on the SRAM's typical-only Liberty.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, partition | 941.17 ps, setup met at SS | +87.3 ps (sign-off); shift mode +111.4 ps | pcs_034 |
| core clock, top | 941.17 ps, setup met at SS | +37.1 ps (sign-off; own flat timing +34.2 ps); shift mode +54.0 ps; control-symbol outputs +65.4 ps (sign-off); +173.6 ps at FF (own) | pcs_034 |
| hold | no violation at any corner | partition +6.4 ps at FF (sign-off); top +5.5 ps at FF in both modes (sign-off), +5.5 ps at FF and +33.3 ps at SS (own, flat) | pcs_034 |
| slew, capacitance | 320 ps | met at both levels and every corner, worst 303.1 ps at SS in the top (sign-off); clock slew met, worst 48.566 ps against 60 ps at TT in the top and 20.319 ps in the partition (sign-off) | pcs_034 |
| Gray buses | 900 ps, spread 150 ps | largest 461.8 ps (AHB held read data, SS), widest spread 38.1 ps (partition write pointer, SS), all 16 lane buses and the AHB crossings at SS and FF (own, flat) | pcs_034 |
| AHB crossing | request and held address within 600 ps | 163.4 ps and 211.8 ps at SS with clock latency (own, flat) | pcs_034 |
| core clock skew, insertion | 80 ps in a partition, 100 ps across, 600 ps from the block pin | 51.4 ps across the hierarchy at SS, 59.2 ps at FF; 25.4 ps (SS) and 28.0 ps (FF) inside each partition; insertion 456.0 ps at SS, 308.5 ps at FF (own, flat) | pcs_034 |
| lane clock skew, insertion | 80 ps, 350 ps | 17.9 ps skew, 217.3 ps insertion from the partition's pin at SS, worst partition (own, flat) | pcs_034 |
| SLVT share | at most 25% of cells | 5.6% partition (488 of 8,708 cells); 5.9% top (1,611 of 27,253 cells without taps, fill and decaps) | pcs_031 |
| aspect ratio | 6:1 | 5.751:1 (428.544 x 74.520 um), open; the 6:1 outline (428.544 x 71.280 um on the partition before commit 4d9dd0a) routed but missed setup | pcs_034, pcs_028 |
| starting utilization | 58% partition, 52% top | 58.0% partition; 45.5% top, open (same cause) | pcs_034 |
| die area goal | at most 2,460 um2 partition, 31,000 um2 top | 2,406.8 um2 partition; 31,935.1 um2 top, open (same cause) | pcs_034 |
| channels, SRAM columns | at most 12 um | 11.52 um between partitions and every SRAM column 11.52 um wide, partitions 3 and 4 abut (own floorplan check) | pcs_034 |
| static IR drop | 2.5% per rail (1.0% partition, 1.5% top) | partition 0.202% (1.42 mV); top 0.468% (3.28 mV), worst rail, VSS (sign-off) | pcs_034 |
| scan chains | at most 300 flops | partition 10 chains, longest 269; top 98 chains, longest 298; the shift simulation passes on both final netlists (own); every port has a buffer (sign-off) | pcs_034 |
| throughput | one group per 6.9 core cycles | 4.016 core cycles per group; 1,740 groups of `D SOP D D SOP D D SOP` at line rate with no overflow | testbench, run throughput |
| latency | at most 16 core cycles | 15 core cycles, every beat checked | testbench, run latency |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | partition 100% / 98.7%, 26 of 30 mutants and 19 of 20 control mutants; top 99.3% / 97.7%, 27 of 30 and 18 of 20 (sign-off) | pcs_034 |
| power (workload, TT) | | partition 1.644 mW; top 38.09 mW with the eight partitions (sign-off, est.) | pcs_034 |
| north-edge ports | budgets of the interface at SS and FF | every group meets setup and hold at SS and FF against its own registers' mean; worst `csym_*` +37.9 ps and `pkt_*` +42.5 ps at SS (own, `doc/port_budgets.rst`); sign-off's port checks pass | pcs_034 |
| sign-off | SIGNOFF PASS on both levels | partition SIGNOFF PASS (27 checks); top SIGNOFF OPEN: 28 checks pass (among them slack, electrical, clocks, drc, lvs, ir, levels, routing, equiv, gatesim, crossings, macros and power), the die-area goal is open | pcs_034 |

## Status

Closed: the specification and interface, the reference model, the RTL of both levels with `EB_DEPTH` = 28 (frozen
at commit 7675657, with the changes that the specification's "RTL freeze" names), the self-checking testbench with
twelve runs (coverage and mutants in CI), constraints of both levels in both modes, the partition from RTL to GDS and
views (SIGNOFF PASS in run pcs_034), the top from RTL to GDS on the SRAM-column floorplan with the scripted core clock
trunk (every sign-off check of the top passes in run pcs_034; the die-area goal is open), the ECO stage at both
levels with the top's fifth round for clock slew at TT, and the project's own checks. Every ECO of the layout is a
stage of `make`. No script or patch of an earlier ECO or metal change stands outside the flow. CI (`make ci`) passes
on a clean clone of commit a424dd3 (10 passed, 0 failed, started with an empty HOME); it runs no back-end stage.
The hand-off (`make handoff`) was last built from run pcs_032 and lists the lane pin table's failures; it has not
been built from run pcs_034.

Open, each listed in `signoff/pending` with its figure and cause:

* The released outline misses the die-area goal (31,935.1 um2 against 31,000 um2), its starting utilization
  (45.5%) and aspect ratio (5.751:1), which the floorplan check fails (run pcs_034), and the lane pin table fails on it (lanes 4 to
  7 stand 11.520 um west of lanes 0 to 3 in their segments). `make handoff` packs the views with the table and lists
  its failures in the pack's README.txt, and then fails.
* The 6:1 outline missed setup by 122.4 ps after its second ECO round on the partition before commit 4d9dd0a (run
  pcs_028), so it is not the default build; it has not been built on the current partition.
* The ECO rounds reroute nets that their edits did not touch, by the detailed router's own rip-up (95, 208, 226, 31
  and 33 of them in the five rounds of run pcs_034).

Weaknesses: the `realign` run cannot see from the ports that a lane dropped a write after the port left lockstep,
so a change of read timing could let it pass without that case (on the RTL before the mend it failed at overflow
positions 68 to 72 of depth 28, and at depths 16 and 24 in trial copies). Its fourth burst resets a lane while its
buffer purges, and that reset must fall inside a purge of only 20 to 33 lane words, placed from fill times found at
depths 16, 24 and 28. No mutant of the purge alone fails that burst: the purge clears itself once the reset has
emptied the buffer, and each of its two halves covers the other. The purge's margin (a codeword written before a drop
needs 13 or more pops to reach the head unstale) was derived at depth 28 only; the twelve runs also pass with
`EB_DEPTH` 16 and 24 in scratch copies with cases generated for each depth. The lock losses of `realign` are placed
by the generator's own block lock search, which takes every slip to apply from the next codeword; a change of the
gearbox's timing or of the lock rules can move the relocks off their places, so the run must be seen to fail again
with the lock-loss event taken out of the purge (it fails at depths 16, 24 and 28 on the lane RTL of 2ce410e). The
top's `cw_csym_err` port is wired from the partitions and read by nothing, which leaves lane mutant 6 uncatchable from
the ports. Mutant survivors of sign-off's list: top 13, 16, 29, 107, 110; partition 5, 6, 24, 26, 105. A lane whose
write side missed the lane reset fails `reset_lane` only while its write pointer stands six or more codes past its
start at the reset (an ALIGN held with nothing behind it), which was confirmed at depth 28 only.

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
| `make TOP_PLAN=6to1 ...` | the 6:1 outline at 52% in place of the default released 5.75:1 outline (`flow/unimak_pcs/config.mk` lists the plans) |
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

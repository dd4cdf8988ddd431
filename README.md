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

The design is **not signed off**. The RTL now carries three mends and the constraints one (commits 07c2495 to
aaf3a3c and 041ddc4): every group is compacted one lane pair per cycle, so the 16-cycle latency bound and the line
rate hold for any group content (a full beat and the errored end after it go into the packet buffer, and into the
empty output queue, in one write); a packet's first beat needs two free descriptors; a lane whose buffer dropped a
write empties it before it takes part in an alignment again; and the AHB request and its held address and write flag
are bounded at 600 ps. Each mend has a testbench run that fails on the RTL before it (run pcs_029's record). The
default build is the released 5.71:1 outline again (`TOP_PLAN=released`), because the 6:1 outline misses setup by
122.4 ps after its second ECO round (run pcs_028); `make TOP_PLAN=6to1 ...` still builds it.

Run pcs_029 is the clean `make signoff` of this RTL. The partition routes with 0 violations (+83.3 ps setup at SS,
+7.4 ps hold at FF on its ECO's extraction). The top routes with 0 overflowed edges and 0 router violations; on the
ECO's extractions it reads -16.5 ps setup at SS and -2.9 ps hold at FF before any edit, -52.1 ps and +0.6 ps after
the first round's trunk balance, and -30.2 ps and +5.0 ps after the second round. The third round, which now repairs
with every move and a 40 ps margin (commit 23420e1), ends at +40.7 ps setup at SS and +5.2 ps hold at FF with 0 slew
violations on its own extraction, and the top's final database and GDS followed. Both sign-off runs had just started
when this state was committed, so no sign-off verdict of this RTL exists yet. The figures of the table below that name run pcs_020 are those
of release 1.2, on the RTL before these mends.

The 6:1 outline's runs are in `runs/` (pcs_021 to pcs_028): three arrangements were tried against its congestion,
each judged at global route, and the outline itself routes once the route stage's router may take 80 extra
iterations, but its routed top does not close setup with this flow.

## Targets and results

Figures are from run pcs_020 (release 1.2, the 5.71:1 outline, RTL before the mends of run pcs_029), except the
rows that name run pcs_029 or the bench, at the SS corner unless stated: the `make signoff` of a clean clone whose build started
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
| throughput | one group per 6.9 core cycles | 4.016 core cycles per group; 1,740 groups of `D SOP D D SOP D D SOP` at line rate with no overflow | bench at e1531f8, run throughput |
| latency | at most 16 core cycles | 15 core cycles, every beat checked | bench at e1531f8, run latency |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | partition 100% / 98.7%, 26 of 30 mutants and 19 of 20 control mutants; top 99.3% / 97.7%, 27 of 30 and 17 of 20 (sign-off coverage and mutants on the RTL and testbench of e1531f8) | pcs_029 |
| power (workload, TT) | | partition 1.646 mW; top 38.26 mW with the eight partitions (sign-off, est.) | pcs_020 |
| north-edge ports | budgets of the interface at SS and FF | every group meets setup and hold at SS and FF against its own registers' mean; worst `csym_*` +7.0 ps and `pkt_*` +23.3 ps at SS (own, `doc/port_budgets.rst`); sign-off's port checks pass | pcs_020 |
| sign-off | SIGNOFF PASS on both levels | partition SIGNOFF PASS (26 checks, 27 with `--release`); top SIGNOFF OPEN: 27 checks pass (among them slack, electrical, drc, lvs, ir, clocks, levels, routing, equiv, gatesim, crossings, macros and power), the die-area goal is open | pcs_020 |

## Status

Closed: the specification and interface, the reference model, the RTL of both levels with `EB_DEPTH` = 28 (frozen
at commit 7675657, with the changes that the specification's "RTL freeze" names), the self-checking testbench with
twelve runs (coverage and mutants in CI), constraints of both levels in both modes, the partition from RTL to GDS and
views (SIGNOFF PASS in run pcs_020, routed again in run pcs_029), the top from RTL to GDS on the SRAM-column
floorplan with the scripted core clock trunk (run pcs_020), the ECO stage at both levels, the hand-off (`make
handoff`, built from run pcs_020), and the project's own checks. CI (`make ci`) passes on a clean clone of commit
23420e1 (10 passed, 0 failed, started with an empty HOME).

Open, each listed in `signoff/pending` with its figure and cause:

* Sign-off of the mended RTL (run pcs_029): both sign-off runs and the project's own scripts had not ended when this
  state was committed. The third ECO round reads +40.7 ps setup at SS and +5.2 ps hold at FF on its extraction; after
  the second it read -30.2 ps (u_output.head_ptr[0] to pkt_data[21], through the output queue's select buffer tree,
  whose last two stages had 186 and 223 ps of slew).
* The ECO's sizing-only round stops when its only edits are threshold-voltage swaps: the incremental global route
  takes up the wires of their nets, and with no touched net the router does not run (run pcs_029, five nets). The
  third round no longer repairs by sizing only, so the flow does not reach that case now; `flow/scripts/eco.tcl`
  is not yet mended for it.
* The 6:1 outline misses setup by 122.4 ps after its second ECO round (run pcs_028), so it is not the default build.
* The released outline stays OPEN on its die-area goal (32,166.5 um2 against 31,000 um2), its starting utilization
  (45.3%) and aspect ratio (5.71:1), and the lane pin table fails on it (lanes 4 to 7 stand 11.520 um west of lanes 0
  to 3 in their segments), so `make handoff` stops there on that layout.
* The ECO's second round reroutes nets that its edits did not touch, by the detailed router's own rip-up (105 and 16
  of them in the first and second rounds of run pcs_029).

Weaknesses: the `realign` run cannot see from the ports that a lane dropped a write after the port left lockstep,
so a change of read timing could let it pass without that case (on the RTL before the mend it failed at overflow
positions 68 to 72 of depth 28, and at depths 16 and 24 in trial copies). Its loss closed no packet with data, so the
errored end after a realignment loss is not exercised there. The purge's margin (a codeword written before a drop
needs 13 or more pops to reach the head unstale) was derived at depth 28 only. The top's `cw_csym_err` port is wired
from the partitions and read by nothing, which leaves lane mutant 6 uncatchable from the ports. Mutant survivors:
top 13, 16, 29, 106, 109, 110; partition 5, 6, 24, 26, 105.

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
| `make TOP_PLAN=6to1 ...` | the 6:1 outline at 52% in place of the default released 5.71:1 outline (`flow/unimak_pcs/config.mk` lists the plans) |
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

# Unimak-PCS

Unimak-PCS is the receive PCS and packet delimiter of one x8 RapidIO 10xN port, built in ASAP7 for a 1.0625 GHz core
clock. Eight lane partitions (`unimak_lane`, one hardened block placed eight times) capture 32 bits per recovered clock
from their SerDes, find the 64b/67b codeword boundary, descramble with x^58 + x^39 + 1, check control-symbol CRC-24 and
write the codewords into elastic buffers. The top (`unimak_pcs`) reads the eight buffers in lockstep, sends control
symbols to the link layer, packs packet data into 128-bit beats with a CRC-32 check, and buffers the packets in eight
`fakeregfile_128x64` macros ahead of the switch fabric. An AHB-Lite slave holds lane status and error counts.

![The routed top level: eight lane partitions in a row at the SerDes pitch, the band above them with four standing SRAM macros at each end](doc/images/unimak_pcs_routed.png)

The routed top (run pcs_009, commit 6a2e735; `make pictures`): the eight partitions `u_lane_0` to `u_lane_7` at the
53.568 um SerDes pitch, and the band above them with four standing SRAM macros at each end. The die is 428.544 x
85.320 um.

![The routed lane partition](doc/images/unimak_lane_routed.png)

The routed lane partition, 52.416 x 46.440 um (run lane_002).

The design is **not signed off**. The lane partition passes every sign-off check (SIGNOFF PASS, run lane_002). The top
is routed to GDS and has a whole sign-off run (run pcs_009) that misses by one hold path of 2.3 ps at FF and five
slew pins at SS (worst 365 ps against 320 ps), and its floorplan misses two targets that the standing SRAMs force
(aspect 5.02:1 against 6:1, starting utilization 33.3% against 52%, DR-14). What is closed and what is open is listed
below, with the commit and run behind each figure.

## Targets and results

Figures are from the runs named, at the SS corner unless stated. Runs are recorded in `runs/`. "Est." marks a figure
that rests on estimated parasitics or on the SRAM's typical-only Liberty. Sign-off figures are from `signoff run` on
the databases of run lane_002 (commit d18ea16) and run pcs_009 (commit 6a2e735); "own" marks the project's scripts
on the same databases.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, partition | 941.17 ps, setup met at SS | +94.3 ps (sign-off); shift mode +111.2 ps | lane_002 |
| core clock, top | 941.17 ps, setup met at SS | met at every corner and mode (sign-off); flat across the hierarchy +22.4 ps at SS (own) | pcs_009 |
| hold | no violation at any corner | partition +5.8 ps at FF (sign-off); top -2.3 ps at FF on one path (`u_lane_6/evt_lock_loss` to `lock_loss_q[6]`), -11.7 ps flat (own), open | lane_002, pcs_009 |
| slew | 320 ps | partition met; top 5 pins over at SS, worst 364.9 ps, open | lane_002, pcs_009 |
| Gray buses | 900 ps, spread 150 ps | all 16 lane buses and the AHB crossings at SS and FF: largest 456.4 ps (AHB held read data), widest spread 66.7 ps (AHB held address), clock latency included (own) | pcs_009 |
| core clock skew, insertion | 80 ps in a partition, 100 ps across, 600 ps from the block pin | flat: 9.7 ps inside each partition; 139.3 ps across the hierarchy at SS (93.1 ps at FF), open; insertion 403.3 ps (own) | pcs_009 |
| lane clock skew, insertion | 80 ps, 350 ps | flat: 19.6 ps skew, 209.2 ps insertion from the partition's pin (own) | pcs_009 |
| SLVT share | at most 25% of cells | 5.4% partition, 3.9% top | lane_002, pcs_009 |
| aspect ratio | 6:1 | 5.02:1 (428.544 x 85.320 um), open: standing SRAMs (DR-14) | pcs_009 |
| starting utilization | 58% partition, 52% top | 57.4% partition; 33.3% top, open: standing SRAMs (DR-14) | lane_002, pcs_009 |
| channels | at most 12 um | 1.152 um | pcs_009 |
| static IR drop | 2.5% per rail (1.0% partition, 1.5% top) | partition 0.147%, top 0.863% (sign-off) | lane_002, pcs_009 |
| scan chains | at most 300 flops | partition 10 chains, longest 269; top 98 chains with the partitions', longest 298; shift simulation passes (own) | lane_002, pcs_009 |
| throughput | one group per 6.9 core cycles | 4.016 core cycles per group | bench, run throughput |
| latency | at most 16 core cycles | 13 core cycles | bench, run latency |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | top 99.3% / 98.5%, 26/30, 18/20 (7675657); partition 100% / 98.7%, 27/30, 19/20 (sign-off, lane_002) | signoff coverage and mutants |
| power (workload, TT) | | partition 1.632 mW; top 36.9 mW, of which 26.3 mW the eight SRAMs (sign-off) | lane_002, pcs_009 |
| sign-off | SIGNOFF PASS on both levels | partition SIGNOFF PASS; top 26 checks pass, slack, clocks and electrical miss (see Status) | lane_002, pcs_009 |

## Status

Closed: the specification and interface, the reference model, the RTL of both levels with `EB_DEPTH` = 28 (frozen
at commit 7675657, see the specification's "RTL freeze"), the self-checking testbench (11 runs, all passing, with
coverage and mutants in CI), constraints of both levels in both modes, the partition from RTL to GDS and views with
SIGNOFF PASS, the top from RTL to GDS with a whole sign-off run, and the project's own checks (floorplan and scan
targets with the pins clear of the power straps, SRAM pin access in the floorplan's orientations, placement gate,
Gray-bus report, flat timing with the partitions' crossing exceptions, four-state and scan shift simulations, lane
pin table in `doc/lane_pins.csv`). CI (`make ci`) passes on a clean clone of commit 6a2e735 (10 passed, 0 failed).

Open, each listed in `signoff/pending` with its figure:

* The SRAM macro's pins cannot be reached by the router in R90 (DR-14), so the macros stand in R0 and MY and the die
  grows north: 5.02:1 against 6:1, and the top's starting utilization is 33.3% against 52%.
* The top's whole sign-off run misses by one hold path of 2.3 ps at FF (-11.7 ps flat), five slew pins at SS (worst
  364.9 ps against 320 ps) and one port register (`u_compactor.group_codeword[92]`) clocked 63 ps from the mean (47.1 ps allowed). The first two
  need an ECO on the routed database that routes only the nets it touches; the ECO stage tried on run pcs_008
  rerouted every net and was stopped.
* The core clock's skew across the hierarchy is 139.3 ps at SS against 100 ps (flat, run pcs_009). The top's tree
  is the tree builder's, with each clock gate copied per 40 um of its registers' spread; its own registers span
  230.7 to 388.2 ps after the tree.
* `make signoff` chains every stage and check, but was not run from a clean checkout in this state; the figures
  come from the stage and check runs named in the table.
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

# Unimak-PCS

Unimak-PCS is the receive PCS and packet delimiter of one x8 RapidIO 10xN port, built in ASAP7 for a 1.0625 GHz core
clock. Eight lane partitions (`unimak_lane`, one hardened block placed eight times) capture 32 bits per recovered clock
from their SerDes, find the 64b/67b codeword boundary, descramble with x^58 + x^39 + 1, check control-symbol CRC-24 and
write the codewords into elastic buffers. The top (`unimak_pcs`) reads the eight buffers in lockstep, sends control
symbols to the link layer, packs packet data into 128-bit beats with a CRC-32 check, and buffers the packets in eight
`fakeregfile_128x64` macros ahead of the switch fabric. An AHB-Lite slave holds lane status and error counts.

@PICTURE@

The design is **not signed off**. What is closed and what is open is listed below, with the commit and run behind
each figure.

## Targets and results

@TARGETS@

## Status

@STATUS@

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

========================
Unimak-PCS design review
========================

Before design work began, the plan was worked through with concrete cases and its budgets were recomputed. The fixed
plan was then checked again in the same way. DR-1 to DR-11 come from the first pass and DR-12 and DR-13 from the
second. DR-14 was found by the top's first route (run pcs_007). DR-15 to DR-20 come from the same kind of review of the revised floorplan and core clock plan, which DR-14 made necessary, and DR-21 to DR-27 from a review of the 6:1 outline after its first four placements did not route. DR-28 comes from the same kind of review of the change that compacts every group one lane pair per cycle. The fixes are part of *Unimak-PCS specification*. The runs named below are the testbench runs listed in its
section "Verification".

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A 480 x 80 um die with eight 56 x 56 um partitions leaves 13,312 um2 for the top. Its cells (about 1,550 um2)
       and macros (2,247 um2) fill 29% of that, not 52%, and a resize that keeps 6:1 at eight 60 um pitches cannot
       fix it.
     - serious
     - The outline is derived from the areas at 58%, 52% and 6:1, and the SerDes pitch is one eighth of the width. A
       conflict that the measured areas leave is recorded with its figures. Both levels take the pitch from one
       derivation: the partition, which is built first, from the top's cell area budget, and the top from the
       partition, its floorplan stopping where the top's synthesized area exceeds the budget or needs a wider pitch.
     - floorplan check in CI (utilization of each level, aspect ratio, channel widths), from the first placed run;
       the top floorplan stage's stop, seen on run pcs_031's partition and netlist (run pcs_033's record)
   * - DR-2
     - After an idle gap, a group brings control codewords on lanes 0 to 5, an SOP on lane 6 and the first data
       codeword on lane 7. That codeword waits 6.6 to 9.9 core cycles for its partner, and with a 12-cycle path the
       beat leaves at cycle 19 to 22. A full last beat whose EOP comes in the next group waits in the same way.
     - serious
     - A full beat leaves as soon as it is compacted, and an EOP that comes later closes the packet with a zero-byte
       end beat. The bound is counted from the group that completes each beat.
     - ``latency`` run, ``FIGURE first_beat_cycles``
   * - DR-3
     - Lane 3 is reset for 1 us in mid-traffic. The other seven lanes hold their next ALIGN, fill and overflow. When
       lane 3 relocks on a later ALIGN, all eight heads hold one, and lockstep reads deliver seven stale lanes beside
       lane 3's current data. Lanes that lock more than one alignment interval apart at start-up do the same.
     - serious
     - A lane drops a held ALIGN once more than ``EB_DEPTH``/3 + 2 entries queue behind it, overflow is counted only
       while aligned, and ALIGN codewords are more than 2 x ``EB_DEPTH``/3 codewords apart.
     - ``skew`` run, with lanes locking one interval apart, ``lockloss`` run, with a lane reset longer than a
       buffer fill, and ``realign`` run, whose overflows and lock losses leave a gap behind a held ALIGN that the
       stale count cannot see, so the lane purges its buffer instead (*Unimak-PCS specification*, "Alignment")
   * - DR-4
     - Lane 3 has seen an odd number of CRC-24 errors, so its event toggle is 1. ``core_rst_n`` alone clears the
       core-side synchronizer and history to 0 while the toggle stays 1, and one error is counted that never
       happened. A lane reset alone gives the mirror case.
     - serious
     - Event synchronizers are never reset. While either side's reset is asserted, the history register follows the
       toggle and nothing is counted.
     - ``reset_lane`` and ``reset_core`` runs, counters checked against the model
   * - DR-5
     - A master starts a NONSEQ write in the first cycle after the AHB reset rises. A two-flop release synchronizer
       holds the bridge in reset for two more edges with ``ahb_hreadyout`` at 1, so the write is dropped with OKAY and
       a read returns 0.
     - serious
     - The reset port is ``ahb_hresetn``, released synchronously to ``ahb_clk`` and timed with the AHB input budget,
       so the bridge leaves reset on the first edge. A core reset gives a defined ERROR response.
     - ``reset_ahb`` run, and the ``reset_core`` run for the ERROR response
   * - DR-6
     - M7 runs north-south in ASAP7, so the cut west of the centre (four lanes' codewords, 128-bit macro write and
       read data, addresses, scan and status) needs 660 to 790 M6 tracks against about 800 usable.
     - serious
     - The west macros hold bits 63:0 and the east ones bits 127:64, each side's read multiplexer sits beside its
       macros, and scan ports sit above the partitions they serve. The cut then carries about 460 nets. More than 70% use
       at the first global route moves the macro paths into the band.
     - first global route of the top, congestion read cut by cut in runs/
   * - DR-7
     - ``fakeregfile_128x64`` has all its pins on its left edge on M4, and R270 turns them north against the die edge.
     - minor
     - R90 only, with MXR90 where a mirrored pin order is wanted. Superseded by DR-14: the router reaches 52 of the
       macro's pins in no R90 orientation, so the macros stand in R0 and MY.
     - orientation check in the CI floorplan script
   * - DR-8
     - The top's slot, decode, queue, compaction, CRC and output registers exceed 4,000 flops, so at 300 flops a chain
       it needs at least 14 chains, not about 10.
     - minor
     - Each domain's chain count is its flop count over 300, rounded up, after the first synthesis, and the scan ports
       are sized from it.
     - chain report and the scan shift simulation through all chains
   * - DR-9
     - The macro's Liberty charges 1.345 pJ on each clock edge, 5.7 mW per macro with free-running read and write
       clocks, before the assumed 1.5 mW is added.
     - minor
     - The SRAM wrapper gates each macro's clocks with its bank's enables, and the top's limits add 1.5 mW to each
       macro.
     - power and IR-drop checks of the top
   * - DR-10
     - A read pointer bit launched 600 ps after the core pin's edge meets ``set_max_delay -ignore_clock_latency 900``
       with a 900 ps path but arrives at 1,500 ps.
     - minor
     - Each bus is bounded at 900 ps less its launch clock's insertion budget.
     - Gray-bus report at SS and FF
   * - DR-11
     - ``csym_valid`` and ``csym_data`` carry no status bit, so a symbol that fails CRC-24 reaches the link layer as
       valid. Seven symbols per group already exceed one per cycle.
     - minor
     - Symbols that fail CRC-24 are dropped and counted at the lane, and symbols that do not fit the queue are dropped
       from the highest lane down and counted.
     - ``errors`` and ``csym`` runs
   * - DR-12
     - ``pkt_ready`` stays low past the packet buffer's fill time while a packet is being written. The plan defines no
       outcome for its next beat, so it could overwrite a buffered beat, stall the group reads until the elastic
       buffers overflow, or vanish without a mark that the fabric can see.
     - serious
     - The last data and descriptor entries are kept free. A refused beat discards the rest of its packet, counts one
       PKT_DISCARD and writes an errored end beat into the kept entries, and a packet whose first beat is refused is
       dropped whole. Group reads and control symbols go on.
     - ``stalls`` run
   * - DR-13
     - ``core_rst_n`` falls just before a ``core_clk`` edge. The synchronizer output asserts at once and reaches the
       synchronous reset inputs of some flops inside their setup window, so the read pointer can reset while the
       ``eb_avail`` register does not, or a flop goes metastable.
     - serious
     - Every reset synchronizer is followed by two plain retiming flops, and event toggles pass two more stages after
       their synchronizer, so a reset arrives before any toggle change that it caused.
     - crossing check of the sign-off command, ``reset_lane`` and ``reset_core`` runs
   * - DR-14
     - The router's pin access finds no access point for 52 of ``fakeregfile_128x64``'s pins (``rdata_out[0]``
       first) in R90, R270, MXR90 and MYR90. Each of them lies 24 nm from the end of a 96 nm M4 supply rail, so a
       via on it breaks the spacing that the rail needs and the pin can only be left on M4 straight out of the
       macro's edge; turned by 90 degrees that is M4's non-preferred direction. In R0, MX, MY and R180 every pin is
       reached. A standing macro is 33.6 um tall, and the band at 6:1 is 23.22 um.
     - serious
     - The macros stand in R0 and MY at the band's two ends, in pairs facing a 12 um column with their write-data
       buffers and read multiplexers, and the die grows north until the band holds them: 428.544 x 85.320 um,
       5.02:1, with the SerDes pitch and the partitions unchanged. The aspect ratio and the top's starting
       utilization then miss their targets, a conflict recorded under DR-1's rule.
     - pin access of the route stage; orientation check in the floorplan script; a one-macro pin access test in
       each orientation (run pcs_008)
   * - DR-15
     - At 6:1 the top's region above and below the partition row is about 11 um tall with the strip and keep-outs.
       If the reader, decoder, compaction and queues are left to the placer, they spread over about 240 um of the
       band, over the slot registers and both write buses, and their own nets cross the centre cut, which the
       460-net count leaves out.
     - serious
     - The band is planned per module from the synthesized areas: the slot registers of lane k above partition k,
       the centre flops (reader, decoder, compaction, CRC, output queue, buffer control) in a centre area sized
       from their measured area at 60%, the control-symbol and descriptor queues in the teeth nearest the centre,
       the counters and the AHB bridge at the east end. The centre cut is counted with every net that crosses it.
     - top placements and global routes on the new floorplan with module spreads and congestion (runs pcs_010 to
       pcs_015); the plan held only for the slot registers and the counters, and at 6:1 and 52% no placement
       routed, which is an open item
   * - DR-16
     - With bits 63:0 in teeth 0 to 3 and bits 127:64 in teeth 4 to 7, bank 0's low half is four teeth from the
       centre and its high half one. The halves of one beat then arrive in different cycles if the read chains are
       registered per tooth.
     - serious
     - Bank k stands in teeth 3-k (bits 63:0) and 4+k (bits 127:64), so both halves lie at the same distance from
       the centre. Every bank read has one fixed latency of two core cycles, and the four-entry output queue under
       ``pkt_ready`` is sized from it. Each SRAM wrapper registers its read enable beside its macro, so no bank
       select crosses the die.
     - floorplan check of each macro's segment and distance; ``stalls`` and ``line_rate`` runs
   * - DR-17
     - With a 53.56 um pitch and 41 um partitions the space between partitions is 12.56 um, and above a macro it is
       a plain channel 0.56 um over the 12 um limit.
     - minor
     - The SRAM column is at most 12.0 um (11.52 um measured: back gap 0.576 um, macro 8.36 um, pin column
       2.584 um), and the partition takes the rest of the pitch, rounded up to the 0.576 um grid.
     - channel and column widths in the floorplan check
   * - DR-18
     - M4 and M6 both run east-west, so only vertical straps join a macro's M4 supply pins. At an M7 pitch above
       8.36 um a macro gets one crossing or none, and the short rows of the pin columns may get no strap at all.
     - minor
     - Three pairs of M5 straps cross every macro and land on M6, and the pin columns get straps from the top's
       grid, completed by the power grid's channel repair where the pitch misses one net.
     - strap count per macro in the floorplan check, the placement gate's unconnected-supply check and the top's
       IR-drop check
   * - DR-19
     - At 500 ps of core insertion, the ``pkt_*`` outputs would reach the port after their 470 ps budget.
     - none
     - No fix. Port budgets count from the mean clock arrival at the port registers, so the insertion does not use
       them. The port registers must stay within 5% of the period of their mean, which the sign-off command checks.
     - port budget and port-register skew checks of the sign-off command
   * - DR-20
     - "Less its launch clock's insertion budget (about 500 ps lane-launched, 300 ps core-launched)" can be read
       as a 300 ps insertion budget for core-launched buses, which would allow a 600 ps bound and an arrival of
       about 1,050 ps.
     - minor
     - The bounds themselves are stated: 500 ps on lane-launched buses and 300 ps on core-launched ones, and the
       Gray-bus report measures arrival with clock latency included. The constraints already used these bounds.
     - Gray-bus report at SS and FF
   * - DR-21
     - The 2.16 um south strip is the 0.54 um core margin, four rows and the partitions' 0.54 um south keep-out.
       Keeping two rows for the lane port buffers saves 0.54 um, not 1.62 um.
     - serious
     - Only the rows count as movable. The tracks arrangement keeps two rows (run pcs_020 used 12.5% of four) and
       two rows of the partitions' north keep-out, which gives the band 1.08 um of rows, 412.5 um2.
     - the floorplan stage's strip, band and row areas in runs pcs_021 and pcs_024
   * - DR-22
     - A pin column of only the 1.2 um pin-side keep-out holds no row, so the macro pins' hold buffers would have
       nowhere beside the macro.
     - serious
     - The pin column keeps its row of hold buffers, and the partition takes the rest of the pitch (42.048 um in runs
       pcs_020 and pcs_033): in run pcs_020 the pin columns held up to 140 of a macro's buffers and were
       21.7% full.
     - ``scripts/zone_usage.tcl`` on run pcs_020 (run pcs_021's record); the SRAM pin access check in CI
   * - DR-23
     - At 6:1 M6 offers about 1,097 tracks across every cut whatever the band's height, and rows moved into the band
       add few M2 and M4 tracks across a cut.
     - serious
     - Every arrangement is judged by a cut table of nets and free tracks on M2, M4 and M6 in the band and on M6 over
       the partitions, written by the global-route stage. The power grid takes 80 of 1,080 M6 tracks (7.4%) and is
       kept, because the top's drop is close to its share.
     - cut tables of runs pcs_021 to pcs_025
   * - DR-24
     - Half of each queue is about 276 um2 of flops per centre tooth, and a queue split by index needs both 64-bit
       write buses in each tooth.
     - serious
     - Tried as the balanced arrangement: the control-symbol queue split by entry parity, one write bus per tooth,
       with each bank's head selected before the pointer's low bit. It did not route (2,699 overflowed edges) and is
       not used; the queue is placed by the timing-driven placer.
     - runs pcs_022 and pcs_023
   * - DR-25
     - The centre area was sized from its 826.7 um2 of flops. With all its cells the cluster is about 1,640 um2
       and spans 200 to 250 um of band.
     - serious
     - The balanced arrangement sizes the centre from all its cells (1,661 um2 over 285 um). No arrangement that
       fixes part of the cluster routed, because the placer then spreads the rest to the die's ends.
     - module spreads in runs pcs_021 to pcs_025
   * - DR-26
     - The ports of lanes 0 to 3 stand 28.6 to 37.0 um into their segments and those of lanes 4 to 7 17.1 to
       25.5 um, so lanes 3 and 4 are 42.05 um apart.
     - serious
     - On the 6:1 outline every lane port stands half a column (5.76 um) toward the other half's offset, and the
       strip's wiring takes the jog: every lane's ports at 22.860 to 31.260 um in their segment. The lane pin table
       checks each port's offset against lane 0's.
     - lane pin table, which fails on the release 1.2 layout and runs on every ``make signoff``
   * - DR-27
     - At one codeword per cycle per half, the worst beat would take 16 of the 16 cycles.
     - serious
     - Tried as the shared arrangement with two codewords per cycle on one 128-bit path per half; the first pair
       enters the launch register straight from the partition ports, so the worst beat stays at 13 cycles. It cut the
       centre cut from 757 to 625 nets (run pcs_025).
     - locked testbench's latency and throughput runs on the arrangement's RTL (``first_beat_cycles`` 13,
       ``cycles_per_group`` 4.016)
   * - DR-28
     - The group ``D SOP D D SOP D D SOP`` with a half beat pending reaches an empty buffer. The first lane pair's full
       beat goes straight to the output queue and its errored end is stored, so the group's later beats take the
       way through the macros, and the last errored end is valid 17 core cycles after its group.
     - serious
     - A full beat and the errored end after it go into the output queue together when two of its entries are free.
     - ``latency`` run, with that group once and twice after a group that leaves the half beat
       (``first_beat_cycles`` 15)

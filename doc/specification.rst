========================
Unimak-PCS specification
========================

Unimak-PCS is the receive PCS and packet delimiter of one x8 RapidIO 10xN port in a base-station switch, built in
ASAP7 for a 1.0625 GHz core clock. Eight lane partitions take 32 bits per recovered clock from their SerDes, find the
64b/67b codeword boundary, descramble, check control symbols and write the codewords into elastic buffers. The top reads
the eight buffers in lockstep, sends control symbols to the link layer, packs packet data into 128-bit beats, checks
CRC-32 and holds the packets in eight SRAM macros ahead of the switch fabric. An AHB-Lite slave gives you lane status
and error counts.

Ports, bit orders and registers are specified in *Unimak-PCS interface*. What your chip must supply is described in
*Unimak-PCS integration notes*. Figures marked "est." are planning estimates. Where a figure is also marked "set at
first synthesis", the measured value from the first synthesis replaces it.


Levels and names
================

.. list-table::
   :header-rows: 1
   :widths: 12 12 30 23 23

   * - Level
     - RTL module
     - Instances
     - Cells
     - Cell area
   * - Lane partition
     - ``unimak_lane``
     - ``u_lane_0`` to ``u_lane_7``, one hardened block placed eight times, all in R0
     - 7,951 each at the first synthesis (planned 20,000)
     - 1,336.5 um2 each
   * - Top
     - ``unimak_pcs``
     - one
     - 27,008 outside the partitions at the first synthesis, with the eight macros (planned 17,000)
     - 3,670.5 um2 of cells outside the partitions and 2,247 um2 of macros

The first synthesis (ORFS, flat, RVT, SS) replaced the planning estimates, which assumed 0.09 um2 per cell. The
partition is far below its planned 20,000 cells even at the largest accepted depth. Its storage is already the
largest part (2,416 of its flops are on the lane clock), and no function is missing, so the planned size is taken as
overstated and no logic is added to reach it. The eight macros are ``fakeregfile_128x64``
(8.36 x 33.6 um each). Each level is signed off under its module name in the modes ``func`` and ``shift``. At most 25%
of the cells of either level may be SLVT.

The one sizing parameter is ``EB_DEPTH`` in ``unimak_pkg``, the elastic buffer depth. Any even value from 16 to 28
is accepted, and it is set to 28, the value that comes nearest the planned partition size (7,431 cells at 24 and 7,951
at 28). Division by 3 in the rules below rounds down.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 26 16 22 14 22

   * - SDC clock
     - Port
     - Period
     - Uncertainty, setup / hold
     - Domain
   * - ``core_clk``
     - ``core_clk``
     - 941.17 ps (1.0625 GHz)
     - 30 / 8 ps
     - the top and the read side of each partition
   * - ``lane_clk0`` to ``lane_clk7`` (top), ``lane_clk`` (partition)
     - ``lane_clk[k]``, ``lane_clk``
     - 3102.7 ps (322.27 MHz + 100 ppm)
     - 90 / 8 ps
     - the write side of lane partition k
   * - ``ahb_clk``
     - ``ahb_clk``
     - 4000 ps (250 MHz)
     - 100 / 8 ps
     - AHB bridge at the east end of the top
   * - scan clocks (shift mode only, names starting with ``scan_clk``)
     - all clock ports
     - 10 ns (100 MHz)
     - 100 / 8 ps
     - all registers

The functional clocks are asynchronous to each other. The eight lanes carry the data of one transmitter, so their
recovered clocks differ in phase but not in mean frequency, and the elastic buffers absorb only the phase difference
(the skew). There are no divided or generated clocks. In shift mode your chip drives the scan clock onto all clock
ports, so the block has no clock multiplexer and each clock tree serves both modes.

Setup is timed at SS (0.63 V, 100 C), hold at SS and FF (0.77 V), and power is taken at TT (0.70 V). The SRAM macro has
a typical Liberty view only, so its arcs at SS and FF, and the figures that rest on them, are estimates.

Reset synchronization
---------------------

The resets are ``core_rst_n``, ``lane_rst_n[7:0]`` and ``ahb_hresetn``, all active low. ``core_rst_n`` and
``lane_rst_n`` are asynchronous at the ports and reach the partitions unsynchronized. Each domain that uses one of them
has a reset synchronizer of its clock, which asserts asynchronously and releases on its second edge, followed by two plain
flops of the same clock. The running logic resets synchronously, because the ASAP7 scan flops have no asynchronous
reset, and the two flops keep the asynchronous assertion away from its D inputs in mid-cycle. A domain's logic is
therefore in reset from the third rising edge of its clock after the port falls. Its first normal edge is the fifth
rising edge after the port rises, or the sixth when the synchronizer's first stage goes metastable. The lane's capture
register has no reset, so the first word that the lane takes after ``lane_rst_n`` rises is the one that the register
loaded at the fourth rising edge (the fifth when the first stage goes metastable). ``test_mode`` bypasses the
synchronizer and the two flops.

``ahb_hresetn`` is released synchronously to ``ahb_clk``, as AHB requires, and is used without a synchronizer. It is
timed with the AHB input budget, so the bridge accepts a transfer in the first cycle after release.

Hold ``core_rst_n`` and each ``lane_rst_n[k]`` low for at least eight cycles of the slowest clock that it reaches, with
those clocks running. That is 32 ns for ``core_rst_n``, which reaches ``ahb_clk``, and 25 ns for ``lane_rst_n``. A
shorter pulse can release one side of an elastic buffer or of an event crossing before the other side has seen it. If a
SerDes stops its recovered clock, keep that lane's reset asserted until the clock has run again for eight cycles,
because a stopped lane clock freezes the lane's state.

Lane error events cross to the core as toggles. Each toggle passes a synchronizer that is never reset and then two more
flops, so a reset of either side reaches the counting logic before any toggle change that the reset caused. While either
side's reset is asserted, as seen in the core domain, the history register follows the delayed toggle and nothing is
counted. A reset of one side alone therefore never adds a count (DR-4).

What one reset alone does
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Outcome
   * - ``lane_rst_n[k]``
     - * The lane-clock logic of lane k resets, so the lane loses block lock and its seed. No lock-loss event is counted.
       * The read side of lane k is emptied through the lane reset synchronized into the core domain, and ``lane_up``
         of lane k is 0.
       * If the port was aligned, the top loses alignment (ALIGN_LOSS counts one), stops the lockstep reads and closes
         an open packet with an errored end beat. Beats already in the packet buffer and symbols already queued still
         leave.
       * The other lanes keep their lock and search for alignment under the stale rule.
       * After release, lane k needs block lock and a seed before ``lane_up`` returns, and the port realigns on the
         next alignment codeword.
       * Counters keep their values. An event of lane k in the last 32 core cycles before the reset may be lost.
   * - ``core_rst_n``
     - * The core logic of the top and of all partitions resets: reader, decoder, control-symbol queue, compaction,
         CRC-32, packet buffer pointers, descriptor queue, output registers, counters and status. The macro contents
         are not cleared and are not read again.
       * ``pkt_valid`` and ``csym_valid`` are 0 while the core logic is in reset. A packet being delivered is cut
         without an end beat, and queued beats and symbols are lost.
       * The write side of each elastic buffer is emptied, and held empty, through the core reset synchronized into
         its lane domain. Lanes keep their lock and seed.
       * The AHB bridge answers ERROR, as *Unimak-PCS interface* states for core reset.
       * After release, the counters and status bits read 0 until events arrive, ``lane_up`` returns within a few
         cycles, and the port aligns on the first alignment codeword found at the head of all eight buffers.
   * - ``ahb_hresetn``
     - * The AHB bridge resets. A transfer in flight is abandoned, and the core side completes its four-phase
         handshake alone, so a write in flight may or may not have cleared its counter.
       * Counters, status and the data path are not affected.
       * After release the bridge accepts a transfer in the first cycle. It adds wait states until the acknowledge of
         an abandoned request has fallen.


Lane partition
==============

Codeword format
---------------

A codeword has 67 bits: a two-bit sync header, an inversion flag and a 64-bit payload. The data header marks a codeword
that carries eight packet bytes, and the control header one whose type field, ``payload[63:60]``, says what it is. The
two other header values are invalid. When the inversion flag is 1, the transmitter inverted the 64 payload bits after
scrambling, and the lane inverts them back before anything else. Bit positions and header values are given in
*Unimak-PCS interface*, section "Lane input".

Block lock
----------

While a lane is unlocked, each invalid header slips the codeword boundary by one bit and restarts the count, and 64
consecutive valid headers give lock. Each slip moves the boundary one bit later. It applies from the first codeword not
yet formed, so the codeword after an invalid one may still be taken at the old boundary, and its header is judged like
any other. The codeword that brings the 64th valid header is the last of the search. It is not written, and a SEED in it
is not loaded. While locked, the lane keeps a sliding window over the headers of the last 64 codewords since lock. The
sixteenth invalid header within that window loses lock, raises a lock-loss event and restarts the search with a slip.
Each invalid header seen while locked is a sync error event, the one that loses lock included.

A codeword with an invalid header while locked is treated as a data codeword. It is descrambled and written into the
elastic buffer, so that the lane keeps its place in the groups. Inside a packet its bytes then show as a CRC-32 error,
and outside a packet it counts as a decode error.

Descrambler and seeding
-----------------------

The transmitter uses a side-stream scrambler with the polynomial x^58 + x^39 + 1, whose keystream follows
k[n] = k[n-39] XOR k[n-58]. Codeword j uses keystream bits k[64j] to k[64j+63], and payload bit i of a data codeword is
XORed with k[64j+i]. Control payloads are sent plain, but the keystream advances 64 bits for each codeword, whatever its
header. The descrambler state is the last 58 keystream bits, with state bit m = k[N-58+m], where N is the first
keystream index of the next codeword.

A SEED codeword in slot j carries in ``payload[57:0]`` the state for the codeword that follows it, in the same order
(payload bit m = k[64(j+1)-58+m]). ``payload[59:58]`` are sent as 0 and ignored. The lane loads each seed. The first
seed after lock sets the lane's seeded flag, which lock loss and lane reset clear. When a seeded lane receives a seed
that differs from its running state, it raises a seed error event and loads the seed anyway.

Classification and CRC-24
-------------------------

All codewords after lock are written into the elastic buffer, control codewords of all types included. An entry has 68
bits: the payload in bits 63:0, ``ctrl`` (control codeword) in bit 64, ``align`` (exact alignment codeword) in bit 65,
``csym`` (control symbol with a good CRC-24) in bit 66 and ``csym_err`` (control symbol with a bad CRC-24) in bit 67. A
bad CRC-24 also raises a CRC-24 error event, whether or not the port is aligned.

.. list-table::
   :header-rows: 1
   :widths: 20 14 36 30

   * - Type, ``payload[63:60]``
     - Name
     - Rest of the payload
     - Handling in the top
   * - 0x0
     - IDLE
     - sent as 0, ignored
     - discarded
   * - 0x1
     - SEED
     - descrambler state (see above)
     - discarded
   * - 0x2
     - ALIGN
     - the whole payload is ``64'h26A3_5C9E_17B4_D082``
     - checked for lockstep, then discarded
   * - 0x4
     - SOP
     - sent as 0, ignored
     - opens a packet
   * - 0x5
     - EOP
     - sent as 0, ignored
     - closes a packet
   * - 0xC to 0xF
     - control symbol
     - the whole payload is the symbol, with its CRC-24 in bits 23:0
     - good CRC to the control-symbol queue, bad CRC dropped
   * - 0x3, 0x6 to 0xB, and 0x2 with any other payload
     - reserved
     -
     - discarded, counted as a decode error of its lane

The CRC-24 in ``payload[23:0]`` covers ``payload[63:24]``. It uses the polynomial 0x5D6DCB (x^24 + x^22 + x^20 + x^19 +
x^18 + x^16 + x^14 + x^13 + x^11 + x^10 + x^8 + x^7 + x^6 + x^3 + x + 1), starts at 0xFFFFFF and takes the 40 bits most
significant first, starting with bit 63. It is neither reflected nor inverted, and CRC bit 23 is payload bit 23. For
example, ``payload[63:24]`` = 40'hC0_0000_0000 gives 0x182901, so the symbol is ``64'hC000_0000_0018_2901``.

Alignment codeword spacing
--------------------------

The link sends the ALIGN codeword on all eight lanes in the same slot, once every ALIGN_SPACING codewords on each lane,
where ALIGN_SPACING is at least 32 and at most 65,536. The alignment rule below needs more than 2 x ``EB_DEPTH``/3
codewords between alignment codewords (DR-3). An early lane holds an ALIGN for at most ``EB_DEPTH``/3 + 2 entries and
its true partner arrives at most ``EB_DEPTH``/3 later, so a closer spacing would let a lane pair with the next
period's codeword. The bound is 16 at the planned depth and 18 at the largest accepted depth, so the link's minimum of
32 holds for every accepted depth.

Elastic buffer
--------------

The elastic buffer holds ``EB_DEPTH`` entries in lane-clock flops, with one clock gate per entry that opens only for that
entry's write. It is the dual-clock FIFO of the reference thesis *Power Management Scheme for FPGA-Based Customizable
Internet of Things (IoT) Sensor Nodes*, section 3.2.2, "Clock Domain Crossing in RISC32-LP", with Gray pointers and
two-flop synchronizers.

Both pointers are 6-bit reflected Gray codes of a binary count that runs from 32 - ``EB_DEPTH`` to 32 + ``EB_DEPTH`` - 1
(8 to 55 at the planned depth) and then wraps. The window is centred on the code space, so the wrap changes one bit like
the other steps. Both pointers reset to the code of 32 - ``EB_DEPTH``. The write pointer reaches the core clock and the
read pointer the lane clock through two-flop synchronizers. The core side reads the storage through an ``EB_DEPTH``:1
multiplexer, and only entries that the synchronized write pointer shows as written, so each bit it reads has been
stable for at least two core cycles.

A write to a full buffer is dropped and raises an overflow event. Overflow is counted only while the port is aligned,
and it then also ends the alignment.

Alignment
---------

Each lane's read side has two modes, which the top selects with ``rd_aligned``.

In search mode a lane pops its head on its own while the head is not an ALIGN codeword. These codewords are discarded
without being decoded, control symbols included. When the head is an ALIGN codeword, the lane holds it and reports
``eb_head_align``. If more than ``EB_DEPTH``/3 + 2 entries (11 at the depth of 28) queue behind the held codeword, it
is stale, because a partner within the skew limit would have arrived by then. ``eb_head_align`` then falls at once. The
lane pops the stale codeword four core cycles later, so that a start decision already in flight still finds it, and
searches again.

The stale rule counts the entries written behind a held ALIGN, so it holds only while the lane's written stream has
no gap. A lane takes part in no alignment on a codeword written before a gap in its stream, whatever the port's mode.
There are two such gaps: a write that the full buffer drops, and a lock loss, after which nothing is written until the
lane relocks. Once the overflow or lock-loss event reaches the core side, about six core cycles later, the lane
reports no ``eb_head_align`` and, in search mode, pops every entry, ALIGN codewords included, until its buffer is
empty. It then searches as usual. Every codeword written before the event is visible to the read side by then, except
the one that lost lock, which may arrive after the buffer has emptied; its header is invalid, so it is never an ALIGN.
A lane reset or a core reset empties the buffer itself, and a stopped lane clock is covered by the lane reset that
must be held while it is stopped (see `Reset synchronization`_). A buffer that is full when the port leaves lockstep
drops writes until the search has drained it, and once drained it does not fill again while the port searches.

When all eight lanes report ``lane_up`` and ``eb_head_align``, the top raises ``rd_aligned`` and starts the first
lockstep read, which pops the eight ALIGN codewords. In lockstep mode a lane pops one entry for each ``rd_en`` and never
on its own.

The port loses alignment, counts one ALIGN_LOSS and returns to search mode when a lane's ``lane_up`` falls, a lane
overflows, or a group holds ALIGN codewords on some lanes but not on all. A group with a partial ALIGN is discarded
whole. ``lane_up`` and the overflow event are registered above each partition before the reader uses them, so one more
lockstep group can be popped after such a loss, and it is discarded. From the cycle in which the loss is detected, the top decodes no further group and closes an open packet with an
errored end beat. Groups decoded before that are delivered as usual.


Top
===

Reader and decoder
------------------

A single register, ``rd_en``, near the centre of the band drives the lockstep read. It reaches the ``rd_en`` port
register of all eight partitions in one core cycle, across about 450 um. The top raises ``rd_en`` when all eight
``eb_avail`` are 1, and at most once in four core cycles, because ``eb_avail`` takes that long to show the previous
pop (see Latency_).

The decoder takes the eight codewords of a group in lane order, lane 0 first, and the groups in the order read. A packet
is made of the data codewords between an SOP and the next EOP, on any lanes and across any number of groups. Control
codewords between them are taken out of the packet and handled by their type.

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - Case
     - Outcome
     - Counted in
   * - SOP while a packet with data is open
     - the open packet is closed with an errored end beat, and a new packet opens
     - DELIM_ERR
   * - SOP while a packet without data is open
     - nothing is output for the open packet, and a new packet opens
     - DELIM_ERR
   * - EOP with no data codeword since the SOP
     - nothing is output
     - DELIM_ERR
   * - EOP with no packet open
     - ignored
     - DELIM_ERR
   * - data codeword with no packet open
     - discarded
     - DECODE_ERR of its lane
   * - reserved control type
     - discarded
     - DECODE_ERR of its lane
   * - control symbol with a bad CRC-24
     - dropped
     - CRC24_ERR of its lane, counted at the lane
   * - alignment loss with a packet open
     - an errored end beat if the packet has data
     - ALIGN_LOSS

After a realignment, the first data codewords often belong to a packet whose SOP was lost. They count as decode errors,
and that packet's EOP as a delimiter error.

Control-symbol queue
--------------------

Control symbols with a good CRC-24 go into a queue of 16 entries of 64 bits, which sends one symbol per cycle on
``csym_valid`` and ``csym_data`` without back-pressure. A group can bring up to eight symbols at once. A symbol is sent
at the earliest in the cycle after it is written. The entries counted as free for a group are those free before the same
cycle's send. Symbols that do not fit are dropped from lane 7 downwards and counted in CSYM_DROP (DR-11). Any sustained
rate above one symbol per core cycle overflows the queue, which at line rate means seven or more symbols per group.

Compaction and beat format
--------------------------

Compaction packs the data codewords of each packet, in order, into 128-bit beats, and each packet starts at byte 0 of
a beat. The first codeword of a beat goes to ``pkt_data[63:0]`` and the second to ``pkt_data[127:64]``. A full beat
leaves as soon as it is compacted, and a leftover codeword waits for the next group. The end of a packet is marked in
one of three ways (DR-2):

* If the EOP is in the same group as the codeword that completes the last full beat, that beat carries ``pkt_eop`` and
  ``pkt_bytes`` = 16.
* If a half beat is pending at the EOP, it leaves with ``pkt_eop`` and ``pkt_bytes`` = 8, and ``pkt_data[127:64]`` is 0.
* If the EOP comes in a later group than the last full beat, a zero-byte end beat closes the packet, with ``pkt_eop`` = 1,
  ``pkt_bytes`` = 0 and ``pkt_data`` = 0.

A beat without ``pkt_eop`` has ``pkt_bytes`` = 16. ``pkt_sop`` marks the first beat of a packet, and a one-codeword
packet is a single beat with ``pkt_sop``, ``pkt_eop`` and ``pkt_bytes`` = 8.

An errored end closes a packet that cannot complete because of an SOP inside it, an alignment loss, or a discard in the
packet buffer. It is a beat with ``pkt_eop`` = 1, ``pkt_crc_err`` = 1, ``pkt_bytes`` = 0 and ``pkt_data`` = 0. A pending
half beat is dropped, and the errored end carries ``pkt_sop`` when no beat of the packet has left yet. It counts in
PKT_ERR_END and not in CRC32_ERR.

Compaction takes a group one lane pair per core cycle, lanes 0 and 1 in the first cycle and lanes 6 and 7 in the
fourth, so every group takes four core cycles whatever its content. Within a pair each lane yields at most one beat. A
pair yields two beats in one case only, when its even lane's data codeword completes a full beat and its odd lane
holds the SOP that ends that packet with an errored end. The full beat and the errored end then go into the packet
buffer in the same cycle as two entries with one macro write, because the errored end carries no data. A group
therefore yields at most six beats. For example, ``D SOP D D SOP D D SOP`` with a half beat pending from the group
before yields a full beat and an errored end, then a full beat, then an errored end, and then a full beat and an
errored end. Because the packet buffer takes such a pair as one write, its one write per cycle keeps up with one group
every four core cycles.

CRC-32
------

The last four bytes of a packet hold the inverted CRC-32 of all the bytes before them. The CRC uses the polynomial
0x04C11DB7, starts at 0xFFFFFFFF, takes the bytes in order with bit 7 of each byte first, and is not reflected. The
inverted CRC is sent most significant byte first, so byte n-4 of an n-byte packet holds its bits 31:24. The check runs
the same CRC over the whole packet, the field included, and expects the residue 0xC704DD7B. For example, the 8-byte
packet 00 01 02 03 94 92 36 D5 passes, and one data codeword carries it as payload ``64'hD536_9294_0302_0100``.

The CRC runs in two stages beside the beats, so the end beat carries the result in ``pkt_crc_err`` without holding the
packet back. A failing end beat counts in CRC32_ERR. Packets are 1 to 35 codewords long (8 to 280 bytes, the RapidIO
maximum of 276 bytes padded to whole codewords). The block does not check the length.

Packet buffer
-------------

The packet buffer holds 512 beats of 128 bits in eight ``fakeregfile_128x64`` macros, arranged as four banks of 128
entries. Each bank is a west macro for bits 63:0 and an east macro for bits 127:64. The buffer takes at most one write
per cycle, is read once per cycle while the output can take a beat, and is bypassed when empty. A write holds one beat,
or a lane pair's full beat and errored end (see `Compaction and beat format`_) as two entries. An errored end is a
dataless entry, which is never written to or read from a macro. When such a pair reaches the empty buffer, both go
straight to the output queue in the same cycle, the errored end into the entry behind the full beat, if two of its
entries are free. With one free, the errored end is stored and the beats behind it take the way through the macros. A descriptor queue of 32 entries beside the macros holds the address, byte count and CRC result
of each end beat. The SRAM wrapper gates each macro's read and write clocks with its bank's enables, because the
macro's Liberty charges each clock edge (DR-9).

Full rule (DR-12). A beat needs at least two free data entries. A packet's first beat, whether or not it ends the
packet, and every end beat also need at least two free descriptor entries each. The last entry of each therefore stays
free for an errored end. When a beat is refused, an errored end beat is written at once into the kept entries, the rest
of the packet up to its EOP is discarded without a CRC check, and PKT_DISCARD counts one. If the packet's first beat is
refused, the packet is dropped whole, nothing of it appears, and PKT_DISCARD counts one. The errored end of a packet
that already has a beat in the buffer is always written, into the kept entries when needed. A packet that the buffer has
already closed with an errored end gets no second one. An errored end that would be a packet's first beat follows the
first-beat rule. The full beat of a lane pair that also yields an errored end follows this rule like any beat, and the
errored end then uses the kept entries, also when the full beat is the packet's first beat. If that full beat is refused
as the packet's first beat, the packet is dropped whole and no errored end appears. If it is refused as a later beat,
the errored end written in its place is the packet's only one. Group reads, decoding and control symbols go on
meanwhile, and new packets are accepted as soon as entries are free again.

A beat leaves the buffer for a four-entry output queue and the ``pkt_*`` output register, which frees its entry. While
``pkt_ready`` is held low the block therefore holds at most 516 beats of packet data (511 in the buffer, four in the
queue and one at the port) before the first beat is refused, and the 512th buffer entry is kept for the errored end.
With short packets the descriptor queue limits first: at most 31 end beats wait in the buffer, and the 32nd descriptor
is kept for an errored end.

Every bank read has the same latency. A fetch in cycle t registers the bank's read enable and row, the macros read at
the edge that ends cycle t+1, and the SRAM wrapper, which registers its read enable at that edge beside the macro,
passes the data into the output queue entry at the end of cycle t+2. Outside that cycle a wrapper's data are zero, so
each half's bank multiplexer is an OR of its four wrappers. The entry is allocated at the fetch, so a fetch needs only a free entry and never waits
for the data. With ``pkt_ready`` held high, one entry leaves per cycle and at most two are waiting for their data, so
the four entries keep one beat per cycle, and a stall of ``pkt_ready`` only stops the fetches. Both halves of a bank
lie at the same distance from the centre (see Floorplan), so both halves reach the queue in the same cycle.

The ``pkt_*`` outputs come from flops, and ``pkt_valid`` does not depend on ``pkt_ready`` within a cycle.


Latency
=======

Call E0 the ``lane_clk`` rising edge that loads into the capture register the 32-bit word holding a codeword's last
bit. The RTL has exactly the following lane write latency, which the testbench relies on.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Lane edge
     - Register
   * - E0
     - capture of ``lane_rxd``
   * - E0 + 1
     - gearbox
   * - E0 + 2
     - block lock and descrambler
   * - E0 + 3
     - classification and CRC-24
   * - E0 + 4
     - buffer entry and Gray write pointer

A group is readable at the second ``core_clk`` rising edge after the last of its eight write pointers changed, when the
pointer leaves the second synchronizer stage. That edge is cycle 0 of the latency bound.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Core cycle
     - Step
   * - 0
     - the group is readable in all eight buffers
   * - 1
     - partition ``eb_avail`` register
   * - 2
     - ``rd_en`` at the top
   * - 3
     - partition ``rd_en`` port register
   * - 4
     - pop and read multiplexer into the partition's codeword port register
   * - 5
     - top lane slot register
   * - 6 to 7
     - decode in two stages (look-back over the group, then the packet state)
   * - 8 to 11
     - compaction, one lane pair per cycle, lanes 2k and 2k + 1 into the beat register in cycle 8 + k
   * - 9 to 12
     - packet buffer write or bypass into the output queue, for lane pair k in cycle 9 + k
   * - 10 to 15
     - ``pkt_*`` output register, one beat a cycle: lane pair k in cycle 10 + k, one cycle later for each errored end
       that shares a lane pair with a full beat at or before pair k (two at most)
   * - 16
     - margin for wire stages found at placement

With the packet buffer empty and ``pkt_ready`` held at 1, for a group that becomes readable while the port is aligned
and no earlier group is waiting to be read, ``pkt_valid`` for a beat is 1 after core edge 16 at the latest, counted from
cycle 0 of the group that completes the beat. A beat is completed by the group that brings its last codeword or, for an
end beat, its EOP or the SOP that ends it. A lone codeword that opens a beat therefore waits for its partner in the next
group, and the beat is timed from that group, because a beat cannot leave before its bytes arrive (DR-2). Cycles 0 to 15
are used, so 1 cycle is left for wire stages. The testbench measures 15 cycles as the largest latency
(``FIGURE first_beat_cycles``), for the second errored end of ``D SOP D D SOP D D SOP`` with a half beat pending.


Throughput
==========

Each lane runs at 10.3125 Gbaud, 32 bits per ``lane_clk`` cycle, and so delivers 10.3125e9 / 67 = 153.92 M codewords
per second, one every 67/32 = 2.094 lane cycles. The eight lanes deliver a group every 1.0625e9 / 153.92e6 = 6.903 core
cycles, and its 64 bytes leave as four beats. The top takes one group every four core cycles, which the 128-bit port
sets at one beat per cycle, so at line rate it runs at 58% of its capacity and the packet port carries 0.58 beats per
core cycle. The bar is one group every 6.9 core cycles, sustained.


Sizes and margins
=================

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Derivation
   * - Elastic buffer depth
     - The buffer absorbs lane-to-lane skew of ``EB_DEPTH``/3 = 9 codewords, 58 ns at line rate. While searching, the
       earliest lane holds its ALIGN, at most ``EB_DEPTH``/3 + 2 = 11 entries behind it and about one more in the
       synchronizer, 13 entries in all. In lockstep it holds the skew and about one codeword in flight. Either case uses
       half of the 28 entries or less. At 16 the figures are 5, 7 and 9 entries, and at 24 they are 8, 10 and 12. The
       6-bit Gray window fits at 28, with counts 4 to 59.
   * - Elastic buffer storage
     - 28 entries of 68 bits, 1,904 flops and 28 clock gates per lane.
   * - Packet buffer
     - 512 x 128 bits. A maximum packet of 35 codewords takes 17 full beats and a half end beat, 18 entries, so the
       buffer holds 28 maximum-length packets.
   * - Fill time, data
     - With ``pkt_ready`` low at line rate, the 511 entries that normal beats can use fill at 0.58 beats per core cycle
       in 882 core cycles (0.83 us).
   * - Fill time, descriptors
     - 31 descriptor entries serve normal end beats, so packets shorter than 16 beats fill the descriptor queue before
       the data. One-codeword packets (SOP, data, EOP) at line rate fill it in 80 core cycles (75 ns).
   * - Control-symbol queue
     - 16 entries hold two full groups of symbols, and the queue drains one per core cycle, 6.9 per group at line rate.


Floorplan
=========

The outline is derived from area. Each partition is its cell area over 58% utilization, and the top's region, which is
the core less the eight partition outlines, is its cell area plus the macros over 52%. The die has an aspect ratio of
6:1, and the SerDes pitch is one eighth of its width. Each pitch segment holds one partition and one SRAM column, so
the macros stand in the partition row and the top's region is a comb: a thin band above the partitions with a tooth
above each macro. The partition is built before the top, so its floorplan stage (``flow/unimak_lane/floorplan.tcl``)
derives the pitch and its own outline from its synthesized cell area and the top's cell area budget
(``TOP_CELL_AREA_BUDGET``, 3,300 um2), with the procedure ``serdes_pitch`` that both levels share. The top's floorplan
stage (``flow/unimak_pcs/floorplan.tcl``) takes the partition's pitch and derives the die's height from its own
synthesized area. It stops where that area exceeds the budget, where the partition's pitch is narrower than a 6:1
strip of the top's own areas, or where the SRAM column leaves its limits, so the two levels cannot build on different
pitches. The table gives the derivation with the figures that the stages measured on the RTL with ``EB_DEPTH`` = 28
(run pcs_033 in ``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Item
     - Derivation
     - Measured
   * - partition core
     - synthesized cell area / 0.58
     - 1,333.6 / 0.58 = 2,299.3 um2
   * - top region for the pitch
     - (top cell area budget + 8 SRAMs) / 0.52; the budget covers the top's synthesized cell area
     - (3,300 + 2,247.2) / 0.52 = 10,667.6 um2; synthesized 3,276.4 um2
   * - SerDes pitch
     - the smallest pitch on the 0.576 um grid at which eight pitches are at least sqrt(6 x (8 partition outlines at
       that pitch + top region)) wide. A wider partition is shorter in whole rows, so the outline's area, and with it
       the die's, depends on the pitch itself.
     - 53.568 um (29,922.3 um2, whose 6:1 strip is 423.714 um wide; at 52.992 um the outlines give 30,016.7 um2 and
       424.382 um, wider than 423.936 um)
   * - SRAM column
     - at most 12.0 um (DR-17): back gap 0.576 um, macro 8.36 um, pin column
     - 11.520 um (pin column 2.584 um)
   * - partition outline
     - pitch less the column, rounded up to the 0.576 um grid; height from the core area plus the 0.54 um core margin,
       rounded up to 0.54 um rows
     - 42.048 x 57.240 um (2,406.8 um2)
   * - die
     - width 8 pitches; height the largest number of 0.54 um rows at which the top region, on the top's synthesized
       area, starts at least 52% full
     - 428.544 x 70.740 um, 6.06:1 (30,315.2 um2), derived from run pcs_033's areas and not built
   * - top region
     - core less the eight outlines
     - 10,522.5 um2, starting 52.5% full
   * - south strip, band
     - 2.16 um for the lane input and clock buffers; the band takes the rest of the height
     - 2.16 um, 11.34 um above the partitions (9.72 um of rows above their keep-out)

The default build (``TOP_PLAN=released``) grows the die north until the top region starts 45% full, 428.544 x
74.520 um (5.75:1, 31,935.1 um2, 45.5% in run pcs_033), because the 6:1 outline did not close timing with this flow
on the partition before commit 4d9dd0a (428.544 x 71.280 um, run pcs_028; see below).

From south to north the die holds the strip with the lane input buffers, the partition row and the band. In the west
half each segment holds its SRAM column at its west side and its partition east of it, and the east half mirrors
this, so ``u_lane_3`` and ``u_lane_4`` abut at the centre and every other pair of partitions is separated by one
column. Each macro stands at the south end of its column, on the strip, with its pins toward its own partition across
the pin column: MY in the west half and R0 in the east half. R90 and its mirrors cannot be used (DR-14). Bank k stands in
segment 3-k for bits 63:0 and in segment 4+k for bits 127:64, so both halves of a bank lie 48.8 um plus k pitches from
the centre (DR-16; positions of run pcs_033).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Bank
     - bits 63:0 (segment, x)
     - bits 127:64 (segment, x)
     - distance from the centre
   * - 0
     - 3, 161.28 to 169.64 um
     - 4, 258.91 to 267.27 um
     - 48.8 um
   * - 1
     - 2, 107.71 to 116.07 um
     - 5, 312.48 to 320.84 um
     - 102.4 um
   * - 2
     - 1, 54.14 to 62.50 um
     - 6, 366.05 to 374.41 um
     - 155.9 um
   * - 3
     - 0, 0.58 to 8.94 um
     - 7, 419.62 to 427.98 um
     - 209.5 um

The outline at 6:1 and 52% leaves the band 9.72 um of rows. Four placements of it did not route with the flow of
that time (runs pcs_010 to pcs_014), and release 1.2 grew the die north. Measured cut by cut at global route (run
pcs_021), the 6:1 outline carries 884 to 985 nets across the cuts between x 120 and 170 um and 757 across the centre,
against 80 free M6 tracks taken by the power straps out of 1,080. Its busiest cuts lie west of the centre because the
timing-driven placer puts the control-symbol queue at the die's west end. Three arrangements were tried against that
demand, each judged at global route:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Arrangement (``TOP_PLAN``)
     - Change
     - Global route at placement
   * - ``balanced`` (runs pcs_022, pcs_023)
     - the control-symbol queue placed by entry parity in teeth 3 and 4, the descriptors in tooth 5, the reader and
       decoder under the clock pin
     - 6,968 and 2,699 overflowed edges: the placer pushes the output stage and CRC to the die's west end
   * - ``tracks`` (run pcs_024)
     - a two-row strip and a two-row north keep-out over the partitions (the band gains 1.08 um of rows)
     - 10,378 overflowed edges: the compaction network spreads west
   * - shared path (run pcs_025)
     - ``tracks`` on RTL that sends each half's codewords to the centre two per cycle over one 128-bit path
     - 0 overflowed edges, 625 nets across the centre cut

The 6:1 outline itself (``6to1``) routes globally at placement with no overflow, and after the clock tree with none
once the route stage's global router may take 80 extra iterations instead of 30 (run pcs_021). It routes in detail
with no violation, but after two ECO rounds its routed top still misses setup at SS by 122.4 ps (run pcs_028), so it
is not the default build.

The space between neighbouring partitions, which is the column with its tooth above the macro, is 11.52 um, within the
12 um channel limit. The partitions carry keep-outs of 1.08 um to the north for their pin escapes and 0.54 um to the
south, the macros 1.2 um on their pin side and 0.54 um north and south.

The band is planned per module from the synthesized areas (DR-15). Before the timing-driven global placement, the
placement hints (``flow/unimak_pcs/place_hints.tcl``) move each planned group of flops into its area: the slot
registers of lane k above partition k, the reader, decoder, compaction, CRC, output queue and buffer control into a
centre area of 142 um at the band's full height (826.7 um2 of flops at 60%), the control-symbol and descriptor
queues into the teeth nearest the centre, the counters and the AHB bridge to the east end, and each SRAM wrapper's
cells into its pin column. A region fence was tried and is not used: with a region for the centre's flops the global
placer diverged at its first step (GPL-0305). The timing-driven placement keeps the slot registers and the counters
in their areas but spreads the centre's modules over about 230 um of the band, and it moves the control-symbol queue
to wherever the band has room (run pcs_012). The scan chains are stitched after that placement, on the flops where
they end up: formed earlier, they either held the queue at the die's west end (run pcs_011) or were pulled along the
band by the placer (run pcs_013, a third more wire).

Inside each partition the lane logic sits south near ``lane_clk``, the storage in the middle, and the read multiplexer
and core logic north near ``core_clk``. The Gray pointer registers and their synchronizers sit together on the line
between the lane and core regions.

Partitions route on M1 to M5 and the top on M1 to M7. In ASAP7, M2, M4 and M6 run east-west and M3, M5 and M7
north-south, so the only east-west layer over the partitions is M6, about 900 tracks at its 64 nm pitch over the
57.24 um row. The band adds M2, M4 and M6 over its 9.72 um of rows. East-west wiring is budgeted cut by cut (DR-6), and
the global route stage (``flow/unimak_pcs/global_route.tcl``) counts the nets across each cut on every horizontal
layer. M6 over the partition row keeps a routing reserve of 10% of its tracks and the band's layers 12%, where the
platform keeps 25%: no pin or via of the top lies on M6 over the partitions, and at 25% the global route of the
taller band ended with 440 overflowed edges (run pcs_015). On the 6:1 outline the route stage's global router may
take 80 extra iterations to clear its overflow.

Scan never runs east-west, because each chain's ports sit above the partition it serves, and M7 carries north-south
drops only.


Clock trees
===========

.. list-table::
   :header-rows: 1
   :widths: 14 36 28 22

   * - Tree
     - Structure
     - Insertion delay
     - Skew
   * - core
     - enters at the north centre; a scripted binary trunk to one tap per pitch segment, each tap driving its
       partition's ``core_clk`` pin and the leaf clusters of its segment
     - within 600 ps from the block pin, the partition's own tree included. The top's registers are balanced to
       the same total.
     - 80 ps within a partition, 100 ps across the hierarchy, measured flat
   * - lane k
     - enters at the partition's south edge, after a buffer at the block port
     - at most 350 ps from the partition pin, and about 50 ps for the port buffer (est.)
     - 80 ps
   * - AHB
     - small tree at the east end
     - within 300 ps from the block pin, the budget of the AHB crossings
     -

The core clock enters at the centre of the north edge and reaches the partitions through a balanced binary trunk
that the project's script builds (``flow/unimak_pcs/clock_trunk.tcl``), not the tree builder. The root buffer stands
in the band below the pin and drives two branches a quarter of the die's width to each side, which drive four, which
drive eight taps, one at the centre of each pitch segment. Every trunk net is repeated at each half pitch (26.8 um),
so every tap is reached through eight BUFx16f buffers and 3.5 pitches (187.5 um) of trunk wire along the band, and no
trunk net is longer than a tap's. Each tap drives its partition's ``core_clk`` pin, the clock gates of its segment
and one leaf buffer for the segment's ungated registers. The clock gates are split at the segment boundaries, so no
gate reaches into a neighbouring segment, and the tree builder builds only the trees below the leaf buffers and the
clock gates. Every branch below a tap starts with a chain of delay buffers, whose length the script sets so that the
branch's mean clock arrival at SS meets that of the latest branch. A partition counts as its pin arrival plus the
mean internal insertion of its timing view, 50.7 to 71.9 ps at SS, well below the 200 ps that the plan assumed.

The balance is set on placement parasitics, with every clock wire estimated on M5. The routed trunk does not keep to
that estimate where the band is full. Without the repeaters, one quarter-die trunk net west of the centre was
detoured through M2 and M3 and reached its node 118 ps after its twin on the east side, for 310 ps of core skew at
SS with global-route parasitics (run pcs_016). With the repeaters the extracted taps still lie between 224.5 and
316.0 ps at SS, the four west of the centre being the late ones, so the segments' registers reach 353.0 to 448.3 ps
on average (run pcs_017). The top's ECO stage therefore balances the taps once more on the routed database's own
extraction (``flow/unimak_pcs/trunk_balance.tcl``). It reads each tap's mean register arrival at SS and puts delay
buffers (BUFx2, about 20 ps each) ahead of every early tap until it meets the latest one.
The balance comes first in the ECO, ahead of any timing repair, because the port budgets count from the register
nearest the mean clock arrival, which the constraints pick when they are read on the extraction. Measured flat by
``scripts/flat_timing.tcl`` on the final database, the core skew is then 49.9 ps across the hierarchy at SS and 45.5
ps at FF, 8.5 ps (SS) and 8.4 ps (FF) inside each partition, and the insertion from the pin 449.2 ps at SS and
298.7 ps at FF (run pcs_031, whose taps were balanced with 16 buffers from 343.0 to 408.7 ps of mean register
arrival). The trunk's nets are named apart from their buffers (``<buffer>_net``), since the SPEF
reader leaves the loads of a net that shares a cell's name unannotated, and the ECO stage renames any such net before
it extracts.

Clock nets keep the default routing rule. A double-width rule cannot be drawn on ASAP7's M4 and M5, whose width table
allows nothing between 24 and 120 nm, and double spacing alone left 722 router markers after two passes against 509
without it, in five times the router's time (run lane_001). Clock wires are estimated on M5 during the tree and repair
stages. The ``lane_rxd`` inputs have a minimum input delay of 0 ns against the pin, so each capture register needs hold
delay equal to its clock insertion at FF, on 32 bits per lane. The capture registers sit on the balanced lane tree with
the other lane registers, and hold repair adds the delay on the 32 input paths; a separate short branch would have
to be balanced against the tree by hand, and the tree builder does not keep one apart.


Power
=====

Each partition has M1 and M2 rails with M5 straps, and its supply pins on M5. The top adds M6 and M7 straps that join the
partitions' M5 and the macros' M4 pins, and its supply pins are on M7. The standing macros' M4 rails run east-west, as
M6 does, so only vertical straps can join them (DR-18). Three pairs of M5 straps, 2.88 um apart, cross every macro
with a via to each M4 supply rail and land on M6. The pin columns get their straps from the top's M5 grid, and where
its pitch leaves a column without a strap of one net the power grid adds one there (pdngen's channel repair). The
static IR-drop limit of 2.5% per rail is divided into 1.0% inside a partition and 1.5% in the top, because the drops
add. Each SRAM macro is assumed to draw 1.5 mW, which the top's limits add to each macro instance on top of its
Liberty power.

The band's rows start at the partitions' north keep-out, so the first row's bottom rail lies on the keep-out edge.
The power grid cuts its straps at a block's halo, and with the halo on that edge it left the band's first VSS rail
without a via to M5 over the 86 um where partitions 3 and 4 abut with no macro column between them (4.03% static drop
on VSS, run pcs_017). The partitions' halos, which the power grid reads, therefore stop half a row (0.135 um)
short of their placement keep-outs, and the band's M5 straps reach that rail.


Test
====

Scan chains hold at most 300 flops each, and a chain stays within one functional domain, so no lockup latches are
needed. The chain count of each domain is its flop count over 300, rounded up. Scan flops are swapped in after the
floorplan, and the chains are stitched by location after global placement. No chain ends on a synchronizer's first
stage. The top's own chains are stitched after the port buffers are placed, so the stitching gives each of their
``scan_in`` and ``scan_out`` ports a buffer of its own (17 output ports met logic directly in run pcs_017). Clock
gates have their test enable tied to ``scan_en``, and ``test_mode`` bypasses the reset synchronizers, so resets come
from the ports in shift mode. The macros are not on the chains.

.. list-table::
   :header-rows: 1
   :widths: 32 28 20 20

   * - Domain
     - Flops
     - Chains
     - Port bits in ``unimak_pkg``
   * - lane domain of one partition
     - 2,416
     - 9
     - ``LANE_SCAN_CHAINS`` = 10 per partition
   * - core domain of one partition
     - 183
     - 1
     -
   * - core domain of the top
     - 5,058
     - 17
     - ``TOP_SCAN_CHAINS`` = 18
   * - AHB domain of the top
     - 53
     - 1
     -

The port widths in ``unimak_pkg`` are the chain counts measured at the first placement (scan flops after the swap,
reset synchronizer flops left out). The flop counts are those of run pcs_031's chains.


Crossings
=========

Each Gray bus bit and each AHB crossing must reach its first synchronizer stage within 900 ps of the launch edge at the
block's clock port, clock latency included, and the arrival spread across the bits of one bus must be within 150 ps.
The constraints use ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``, which leaves the latency out,
so each bus is bounded at 900 ps less its launch clock's insertion budget (DR-10). The budgets are 400 ps for a lane
clock (350 ps in the partition and the port buffer), 600 ps for the core clock and 300 ps for the AHB clock. The launch
registers of one bus have at most 80 ps of skew, which leaves 70 ps of the spread to the data paths, so the pointer
registers and first synchronizer stages are placed as one group.

.. list-table::
   :header-rows: 1
   :widths: 40 34 26

   * - Crossing
     - Scheme
     - Max delay, latency ignored
   * - write pointer, lane to core, one per partition
     - 6-bit Gray, two-flop synchronizer
     - 500 ps
   * - read pointer, core to lane, one per partition
     - 6-bit Gray, two-flop synchronizer
     - 300 ps
   * - buffer storage read by the core multiplexer
     - qualified by the synchronized write pointer
     - 900 ps
   * - lane status level and event toggles, lane to core
     - two-flop synchronizer, toggles two more stages
     - 900 ps
   * - AHB request with held address and write flag, AHB to core
     - request synchronized, address and flag qualified
     - 600 ps
   * - acknowledge and read data, core to AHB
     - acknowledge synchronized, data qualified
     - 300 ps
   * - reset ports, and each reset into the domains that use it
     - reset synchronizer and two retiming flops
     - 900 ps: 400 ps from the top's ports to the partition pins and 500 ps inside the partition

A project script reports, at SS and FF, the delay and spread of all 16 lane Gray buses and of the AHB crossings with
clock latency included, against the 900 ps and 150 ps targets.


Verification
============

A Python reference model and this specification come before the RTL. The self-checking top-level testbench is written
from the specification, separately from the RTL, and checks the ports and counters against the model. It drives the
ports only. The lane partition is judged with the same testbench, at ``u_lane_0``. A generator runs the model and
writes each run's lane words, expected beats, expected control symbols and register script as case files, and its
``--check`` option shows whether the committed files are current. In every run the testbench also checks the packet
port handshake, the beat format and that no codeword is duplicated, lost without a count or mixed between lanes.

Runs marked exact compare every beat and control symbol, in order, with the model. The others match packets in order
and allow loss only from an event up to the realignment after it. Around a lane reset or an overflow, every packet
delivered must then be whole or end in an errored end, while a bit slip may also deliver damaged data.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - Traffic
     - Checks and figures
   * - ``workload``
     - random packets of 1 to 35 codewords, one in ten with a CRC-32 error, with control symbols and idles for 1,300
       groups at line rate, ALIGN_SPACING 160, ``pkt_ready`` low in about one cycle of four at random
     - exact, and eight counters against the model. Its activity gives power.
   * - ``throughput``
     - 35-codeword packets and control symbols from lane clocks at about twice line rate, held back by the backlog
       seen at the port, ALIGN_SPACING 128, then 1,740 groups of ``D SOP D D SOP D D SOP`` at line rate (five beats
       a group)
     - exact, ``FIGURE cycles_per_group`` over at least 64 groups against the throughput bar, ALIGN_LOSS and every
       lane's OVERFLOW at 0
   * - ``latency``
     - ten rounds of a packet whose first data codeword is on lane 7 after idle, an EOP in the group after the last
       full beat, an odd packet whose EOP comes a group later, a lone one-codeword packet on each lane in turn, and
       mixed packets at line rate, with skew up to 4 codewords, then groups after idle with an SOP on an odd lane
       beside a data codeword or an SOP (``IDLE IDLE IDLE IDLE D SOP D D`` and ``D SOP D D SOP D D SOP`` with a half
       beat pending among them), and seven groups in which a packet ends on one of lanes 0 to 6 and an SOP follows
       on lane 7
     - exact, every beat against the latency bound, ``FIGURE first_beat_cycles`` as the worst, and the worst latency
       from the first contributing group for information
   * - ``skew``
     - lanes spread over exactly ``EB_DEPTH``/3 codewords, lane clocks 100 ppm fast and slow in turn, lane 6 locking
       more than one alignment interval late, ALIGN_SPACING 64, 700 groups of random traffic with back-pressure, and
       a partial ALIGN group three groups ahead of a true ALIGN
     - exact, alignment at start-up, one ALIGN_LOSS and realignment on the next true ALIGN with only the idle groups
       between lost, no OVERFLOW (DR-3)
   * - ``lockloss``
     - five invalid headers on lane 1, bit slips in mid-packet on lanes 2 and 6, a 1.2 us reset of lane 3, lane
       clocks at 3.3 times line rate until a buffer overflows, and lane 0 running 60% faster than the others until its
       buffer overflows in lockstep, then as much slower
     - errored ends of the packets cut, realignment, SYNC_ERR, LOCK_LOSS, OVERFLOW and ALIGN_LOSS, and
       ``eb_head_align`` in LANE_STATUS of other lanes while the port searches (DR-3)
   * - ``errors``
     - register accesses before any lane is up, CRC-32 errors, bad CRC-24 symbols, reserved types, a damaged ALIGN,
       data outside packets, every delimiter error (packets cut after 1, 2 and 4 codewords among them), control
       codewords and invalid headers inside packets, a wrong seed
     - exact, every counter against the model and read again 17 core cycles later, a clear amid CRC-24 errors,
       write to clear, a read behind a write, ERROR for other than word transfers (DR-11)
   * - ``csym``
     - bursts of eight and seven control symbols a group, some with a bad CRC-24
     - exact beats, symbols dropped from lane 7 down, CSYM_DROP against the drops seen at the port (DR-11)
   * - ``stalls``
     - random back-pressure at line rate, then ``pkt_ready`` held low from an empty buffer under 35-codeword packets and
       under 1- and 3-codeword packets, with control symbols and CRC-32 errors
     - first refusal with exactly 511 beats (516 held in all) or 31 end beats in the buffer, errored ends, packets
       dropped whole, PKT_DISCARD, exact symbols throughout (DR-12), and a directed stall of 36 one-codeword packets
       followed by a four-codeword packet, which must be dropped whole
   * - ``reset_lane``
     - after three CRC-24 errors on lane 5, a 150 ns reset of lane 5 inside a 35-codeword packet, then a reset of
       lane 0 with only an SOP open, after which lane 0 sees an invalid header every 60 codewords for a while, then
       a reset of lane 2 four codewords after an ALIGN with no packet open
     - LANE_STATUS in the first AHB cycle after release, ``eb_head_align`` while the port searches, one errored end,
       counters kept, no lock and no SYNC_ERR on runs shorter than 64 valid headers, LANE_STATUS of lane 2 at 0 twice
       before it relocks, ALIGN_LOSS of 3 (DR-4)
   * - ``reset_core``
     - after three CRC-24 errors on lane 3, a 300 ns core reset in mid-traffic, with a read in flight as it falls
     - no ``pkt_valid`` or ``csym_valid`` during reset, no errored end, ERROR during reset and in the first AHB cycle
       after release, either response for the read in flight, counters at 0 and realignment after it (DR-4, DR-5)
   * - ``reset_ahb``
     - ``ahb_hresetn`` for three cycles during a read in flight, then a clear and a read behind it in the first cycle
       after release, and a write that another slave's ERROR cancels while ``ahb_hready`` is low, with back-pressure
     - exact, both transfers served, the cancelled write not started, other counters unchanged (DR-5)
   * - ``realign``
     - three bursts of lane clocks at 2.5 times their rate, each timed so that every buffer overflows a few codewords
       after an ALIGN, the third with ``pkt_ready`` held low from 12 groups before that ALIGN until every
       purge has ended, then a fourth burst in which the lane that overflows first is reset for 100 ns while its
       buffer purges, then three lock losses of the leading lane, which runs at 4/3 of its rate until it leads by
       EB_DEPTH/3 codewords less one half or less, each on the SEED just behind an ALIGN, with an idle gap chosen so
       that the lane relocks, and a SEED placed behind the relock brings it up, while the other lanes hold a later
       ALIGN and its held ALIGN is not yet stale; every data codeword is tagged with its group and lane in bits 31:0
     - every delivered codeword's tag in slot order, packets whole or ending in an errored end, CRC32_ERR and
       PKT_DISCARD at 0, LANE_STATUS in the first AHB cycle after the reset, realignment after each relock, ALIGN_LOSS
       of 7 (the reset while the port searches counts none), LOCK_LOSS of 3 on the leading lane

In the third burst of ``realign`` about 40 beats wait in the packet buffer when alignment is lost, so the errored end
of the cut packet is stored behind them and does not take the bypass. The lane reset of the fourth burst must fall
inside a purge that lasts only 20 to 33 lane words, and it is placed from fill times found by trying depths 16, 24 and
28. If you change the reader's read spacing or the elastic buffer, confirm that the lane still purges when its reset
asserts.

The lock losses of ``realign`` show whether a lane takes part in an alignment on an ALIGN written before its lock
loss. The generator finds each relock from the block lock rules, with every slip taking effect from the next codeword,
and tries idle gaps after the loss until the relock falls in place. A reader that kept the held ALIGN aligns the port
across slots there. With the lane RTL of commit 2ce410e, which did not purge on a lock loss, the run fails with 748
mismatches at the depth of 28, 785 at 24 and 759 at 16 (scratch copies with cases generated for each depth, where the
other eleven runs pass). At 28 the first of them are codewords of lane 2 from slots eleven later than the rest of
their group. If you change the reader, the block lock or the gearbox, confirm that the run still fails with the
lock-loss event taken out of the purge.

The third reset of ``reset_lane`` shows whether a lane reset empties the write side of the buffer. If the write
pointer kept its place, the read side would read the entries behind it again after release, hold the ALIGN written
just before the reset and report ``eb_head_align`` while the lane is down. This shows only when the write pointer
stands at least six codes past its reset code at the reset, 23 at the depth of 28. If you change ``EB_DEPTH`` or the
traffic ahead of that reset, confirm that the run still fails with the write side's reset taken from the core reset
alone.

Two counter rules are not checked directly. Saturation at 0xFFFF needs more events than a run of this length brings,
and a clear cannot be placed in the same core cycle as an event from the ports. Instead, the clear amid CRC-24 errors
in the ``errors`` run checks that no event after the write is lost and that none from well before it survives.

Beside the sign-off command, the project's scripts run a scan shift simulation through all chains, a short
four-state simulation in which no control output is unknown after reset, flat timing across the hierarchy, and the
Gray-bus report.


RTL freeze
==========

The RTL was frozen at commit 7675657. One change followed, for the floorplan with the SRAMs in the partition row
(DR-16, run pcs_011): each SRAM wrapper registers its read enable beside its macro and passes its data only in the
cycle after a read, so the bank multiplexers are plain ORs and no bank select runs from the centre out to the far
macros and back. The read latency, the 16-cycle bound and the throughput are unchanged (``first_beat_cycles`` 13,
``cycles_per_group`` 4.016). A later RTL change needs a reason from a report, a review finding or a failing test,
named in its commit.

A second change mended three faults, each of which a testbench run above now fails on the frozen RTL (``latency``,
``throughput``, ``stalls`` and ``realign``): a group with an SOP on an odd lane was compacted one lane per cycle, which broke the
latency bound and the line rate, a packet's first beat was taken with one free descriptor, and a lane that dropped a
write after the port left lockstep could align on an ALIGN written before the drop. Compaction, the packet buffer's
full rule and the lane's search now work as the sections above describe (``first_beat_cycles`` 15,
``cycles_per_group`` 4.016).

A third change mended one fault, which the lock losses of ``realign`` now fail on the RTL before it: a lane that lost
lock just after writing an ALIGN held that ALIGN through its search and could align the port on it after relocking.
The lock-loss event now starts the same purge as an overflow (see `Alignment`_). Latency and throughput are unchanged.

====================
Unimak-PCS interface
====================

Unimak-PCS meets the outside world at three edges. The eight SerDes lanes enter on the south edge. The packet stream to
the switch fabric and the control-symbol stream to the link layer leave at the centre of the north edge, and an AHB-Lite
slave for status and error counts sits at the north-east end. This document gives what you see at these ports and in
the registers. The behaviour behind them, with the codeword content, the CRC definitions and the latency bound, is in
*Unimak-PCS specification*.


Top-level ports
===============

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 13 20 23

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``lane_clk[7:0]``
     - in
     - 8
     -
     - south, lane k in its pitch segment
     - clock
   * - ``lane_rst_n[7:0]``
     - in
     - 8
     - none
     - south, lane k in its pitch segment
     - asynchronous
   * - ``lane_rxd[255:0]``, lane k in bits 32k+31 to 32k
     - in
     - 256
     - ``lane_clk[k]``
     - south, lanes 0 to 7 west to east
     - input 1.10 ns max, 0 ns min, against the pin
   * - ``core_clk``
     - in
     - 1
     -
     - north centre
     - clock
   * - ``core_rst_n``
     - in
     - 1
     - none
     - north centre
     - asynchronous
   * - ``pkt_valid``, ``pkt_sop``, ``pkt_eop``, ``pkt_bytes[4:0]``, ``pkt_crc_err``, ``pkt_data[127:0]``
     - out
     - 137
     - ``core_clk``
     - north centre
     - output 470 ps max, 0 ns min
   * - ``pkt_ready``
     - in
     - 1
     - ``core_clk``
     - north centre
     - input 520 ps max, 0 ns min
   * - ``csym_valid``, ``csym_data[63:0]``
     - out
     - 65
     - ``core_clk``
     - north centre
     - output 420 ps max, 0 ns min
   * - ``ahb_clk``
     - in
     - 1
     -
     - north-east end
     - clock
   * - ``ahb_hresetn``
     - in
     - 1
     - ``ahb_clk``
     - north-east end
     - input 1.6 ns max, 0 ns min
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     - 52
     - ``ahb_clk``
     - north-east end
     - input 1.6 ns max, 0 ns min
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 34
     - ``ahb_clk``
     - north-east end
     - output 1.6 ns max, 0 ns min
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static
     - north-west end
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in[SCAN_CHAINS-1:0]``
     - in
     - 96 (est., set at first synthesis)
     - scan clock
     - north, above the partition or top region that the chain serves
     - input 4.0 ns max, 0 ns min, in ``shift``
   * - ``scan_out[SCAN_CHAINS-1:0]``
     - out
     - 96 (est., set at first synthesis)
     - scan clock
     - as ``scan_in``
     - output 4.0 ns max, 0 ns min, in ``shift``

Budgets are the time used outside the block and count from the mean clock arrival at the registers, except for
``lane_rxd``, which counts from the ``lane_clk`` pin. Each input is taken as driven by a ``BUFx2_ASAP7_75t_R`` and each
output as loaded with 4 fF. ``SCAN_CHAINS`` is 8 x ``LANE_SCAN_CHAINS`` + ``TOP_SCAN_CHAINS``. Bits
``[LANE_SCAN_CHAINS*k +: LANE_SCAN_CHAINS]`` serve partition k, and the highest ``TOP_SCAN_CHAINS`` bits serve the top's
chains. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``.


Partition ports
===============

The lane partition ``unimak_lane`` is hardened once and placed eight times. Its budgets are set in the partition's constraints
from the top's placement.

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 13 13 30

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``lane_clk``
     - in
     - 1
     -
     - south
     - clock
   * - ``lane_rst_n``
     - in
     - 1
     - none
     - south
     - asynchronous
   * - ``lane_rxd[31:0]``
     - in
     - 32
     - ``lane_clk``
     - south
     - as ``lane_rxd`` at the top, against the partition's ``lane_clk`` pin
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - clock
   * - ``core_rst_n``
     - in
     - 1
     - none
     - north
     - asynchronous
   * - ``rd_en``, ``rd_aligned``
     - in
     - 1 each
     - ``core_clk``
     - north
     - input 550 ps max, 0 ns min (est.)
   * - ``eb_avail``, ``eb_head_align``, ``lane_up``
     - out
     - 1 each
     - ``core_clk``
     - north
     - output 500 ps max, 0 ns min (est.)
   * - ``cw_valid``, ``cw_data[63:0]``, ``cw_ctrl``, ``cw_align``, ``cw_csym``, ``cw_csym_err``
     - out
     - 69
     - ``core_clk``
     - north
     - as ``eb_avail``
   * - ``evt_sync_err``, ``evt_lock_loss``, ``evt_seed_err``, ``evt_crc24_err``, ``evt_overflow``
     - out
     - 1 each
     - ``core_clk``
     - north
     - as ``eb_avail``
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static
     - north
     - as at the top
   * - ``scan_in[LANE_SCAN_CHAINS-1:0]``, ``scan_out[LANE_SCAN_CHAINS-1:0]``
     - in, out
     - 10 each (est., set at first synthesis)
     - scan clock
     - north
     - as at the top

The partition outputs come from flops, and ``rd_en`` and ``rd_aligned`` go straight into port registers. The top
drives the partition's ``core_rst_n`` and ``lane_rst_n`` from the block ports without synchronizing them.

The partition's core side behaves as follows. Edge n is the ``core_clk`` edge at which the port register samples
``rd_en``.

* ``rd_aligned`` = 0 selects search mode and 1 lockstep mode. The top raises it together with the first ``rd_en``.
* In lockstep mode each ``rd_en`` pops one entry. The codeword appears on ``cw_*`` with ``cw_valid`` = 1 after edge
  n + 1, for one cycle. ``cw_valid`` is 0 in all other cycles, pops in search mode included.
* ``eb_avail`` is 1 when at least one entry is readable in lockstep mode. It shows the pop after edge n + 2, so the top
  raises ``rd_en`` at most once in any four cycles, and only while ``eb_avail`` is 1. A ``rd_en`` that finds the
  buffer empty pops nothing and gives ``cw_valid`` = 0.
* ``eb_head_align`` is 1 in search mode while the head holds an ALIGN codeword that is not stale. It is 0 from the
  arrival of an overflow event on the core side until the buffer has been drained (see *Unimak-PCS specification*,
  section "Alignment").
* ``lane_up`` is 1 while the lane is locked, seeded and out of reset, synchronized into the core domain.
* Each ``evt_*`` output is a pulse of one core cycle for one event.


Lane input
==========

``lane_rxd[32k+31:32k]`` is lane k's 32-bit word, taken at each rising edge of ``lane_clk[k]``. Bit 32k, bit 0 of the
word, is the first on the wire. A codeword is 67 consecutive wire bits, and its boundaries can fall anywhere in the
words. Bit 0 of the codeword is the first on the wire.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Codeword bits
     - Content
   * - ``cw[1:0]``
     - sync header
   * - ``cw[2]``
     - inversion flag, 1 when the payload is sent inverted. The transmitter sets the inversion flag to keep the
       running disparity bounded, as the 64b/67b code of RapidIO 10xN requires, and block lock relies on it.
   * - ``cw[66:3]``
     - ``payload[63:0]``, payload bit 0 first on the wire

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - ``cw[0]``
     - ``cw[1]``
     - Header
   * - 0
     - 1
     - data codeword
   * - 1
     - 0
     - control codeword
   * - 0
     - 0
     - invalid
   * - 1
     - 1
     - invalid

A data codeword carries eight packet bytes in order, byte b of the codeword in ``payload[8b+7:8b]``. A control
codeword has its type in ``payload[63:60]``.


Packet stream
=============

A beat moves at each rising ``core_clk`` edge at which ``pkt_valid`` and ``pkt_ready`` are both 1. Once ``pkt_valid``
is 1, it stays 1 and all ``pkt_*`` outputs stay unchanged until the beat has moved. No output depends on ``pkt_ready``
within a cycle, and ``pkt_ready`` may change in any cycle. The ``pkt_*`` outputs other than ``pkt_valid`` carry meaning
only while ``pkt_valid`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Output
     - Meaning
   * - ``pkt_data[127:0]``
     - packet byte n is in the beat n/16, rounded down, at ``pkt_data[8m+7:8m]`` with m = n mod 16. Bytes beyond
       ``pkt_bytes`` are 0.
   * - ``pkt_bytes[4:0]``
     - 16 on a beat without ``pkt_eop``. On an end beat 16, 8 or 0.
   * - ``pkt_sop``
     - first beat of a packet
   * - ``pkt_eop``
     - last beat of a packet
   * - ``pkt_crc_err``
     - on an end beat, 1 when the CRC-32 check failed or the end is errored. 0 on other beats.

Examples, with D for a data codeword and groups separated by a bar:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Codewords
     - Beats (sop, eop, bytes)
   * - SOP D EOP
     - (1, 1, 8)
   * - SOP D D D EOP
     - (1, 0, 16) (0, 1, 8)
   * - SOP D D D D EOP
     - (1, 0, 16) (0, 1, 16)
   * - SOP D D D D \| EOP
     - (1, 0, 16) (0, 0, 16) (0, 1, 0)
   * - SOP D D D SOP
     - (1, 0, 16) (0, 1, 0) with ``pkt_crc_err`` = 1, then the second packet

The errored end, the discard rule and the latency bound are defined in *Unimak-PCS specification*, sections
"Compaction and beat format", "Packet buffer" and "Latency".


Control-symbol stream
=====================

``csym_valid`` is 1 for one cycle for each control symbol, and ``csym_data[63:0]`` then holds the symbol's whole
payload, its CRC-24 in bits 23:0 included. There is no back-pressure. Symbols leave in lane order within a group and in
the order of the groups. Only symbols with a good CRC-24, read in lockstep mode, appear. ``csym_data`` carries meaning
only while ``csym_valid`` is 1. The order between control symbols and packet beats is free.


AHB-Lite slave
==============

The slave decodes ``ahb_haddr[11:0]``, a 4 KB window. A transfer starts at a rising ``ahb_clk`` edge with
``ahb_hsel``, ``ahb_htrans[1]`` (NONSEQ or SEQ) and ``ahb_hready`` all 1. IDLE and BUSY transfers get an OKAY response
without wait states.

* Only word transfers are served, with ``ahb_hsize`` = 3'b010 and ``ahb_haddr[1:0]`` = 0. Any other transfer gets an
  ERROR response at once.
* A word transfer waits, with ``ahb_hreadyout`` = 0 and ``ahb_hresp`` = 0, while the core side completes a
  four-phase handshake. The number of wait states is not fixed.
* A read ends with ``ahb_hreadyout`` = 1 and ``ahb_hresp`` = 0, and ``ahb_hrdata`` is valid in that cycle.
* A write takes ``ahb_hwdata`` in its data phase. A write to a counter clears it. A write to a read-only or unmapped
  address is ignored and ends with OKAY.
* A read of an unmapped address returns 0 with OKAY.
* An ERROR response takes two cycles, ``ahb_hreadyout`` = 0 and then 1, with ``ahb_hresp`` = 1 in both.
* From the first ``ahb_clk`` edge at which ``ahb_hresetn`` is 0 until its release, ``ahb_hreadyout`` is 1 and
  ``ahb_hresp`` is 0.


Register map
============

Access RO is read-only. WC is a counter that any written value clears. The reset values are those after ``core_rst_n``.
``ahb_hresetn`` and ``lane_rst_n`` do not change any register.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 16 44

   * - Offset
     - Register
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x554D_0100
     - [31:0] identifier
   * - 0x004
     - PORT_STATUS
     - RO
     - 0
     - [7:0] ``lane_up`` of lanes 7 to 0, [8] aligned, other bits 0
   * - 0x010
     - ALIGN_LOSS
     - WC
     - 0
     - [15:0] count, other bits 0
   * - 0x014
     - CRC32_ERR
     - WC
     - 0
     - as ALIGN_LOSS
   * - 0x018
     - CSYM_DROP
     - WC
     - 0
     - as ALIGN_LOSS
   * - 0x01C
     - PKT_DISCARD
     - WC
     - 0
     - as ALIGN_LOSS
   * - 0x020
     - PKT_ERR_END
     - WC
     - 0
     - as ALIGN_LOSS
   * - 0x024
     - DELIM_ERR
     - WC
     - 0
     - as ALIGN_LOSS
   * - 0x028
     - PKT_COUNT
     - WC
     - 0
     - as ALIGN_LOSS
   * - 0x100 + 0x20 k
     - LANE_STATUS, lane k
     - RO
     - 0
     - [0] ``lane_up``, [1] ``eb_head_align``, other bits 0
   * - 0x104 + 0x20 k
     - SYNC_ERR, lane k
     - WC
     - 0
     - as ALIGN_LOSS
   * - 0x108 + 0x20 k
     - LOCK_LOSS, lane k
     - WC
     - 0
     - as ALIGN_LOSS
   * - 0x10C + 0x20 k
     - SEED_ERR, lane k
     - WC
     - 0
     - as ALIGN_LOSS
   * - 0x110 + 0x20 k
     - CRC24_ERR, lane k
     - WC
     - 0
     - as ALIGN_LOSS
   * - 0x114 + 0x20 k
     - OVERFLOW, lane k
     - WC
     - 0
     - as ALIGN_LOSS
   * - 0x118 + 0x20 k
     - DECODE_ERR, lane k
     - WC
     - 0
     - as ALIGN_LOSS

Lane k is 0 to 7, so the lane registers occupy 0x100 to 0x1FB. All other addresses in the window are unmapped.

Counters
--------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Counter
     - Counts
   * - ALIGN_LOSS
     - returns from lockstep to search mode
   * - CRC32_ERR
     - end beats whose CRC-32 check failed, errored ends excluded
   * - CSYM_DROP
     - control symbols dropped at the full queue, one per symbol
   * - PKT_DISCARD
     - packets cut short or dropped whole at the full packet buffer, one per packet
   * - PKT_ERR_END
     - errored end beats
   * - DELIM_ERR
     - SOP inside a packet, EOP outside a packet, EOP with no data since the SOP
   * - PKT_COUNT
     - end beats, errored ends included
   * - SYNC_ERR
     - invalid sync headers while the lane is locked
   * - LOCK_LOSS
     - losses of block lock
   * - SEED_ERR
     - seeds that differ from the running state of a seeded lane
   * - CRC24_ERR
     - control symbols with a bad CRC-24, whether or not the port is aligned
   * - OVERFLOW
     - writes to a full elastic buffer while the port is aligned
   * - DECODE_ERR
     - reserved control types and data codewords outside a packet, decoded in lockstep mode

All counters follow the same rules:

* It has 16 bits, read in [15:0], and saturates at 0xFFFF. PKT_COUNT is the exception: it holds the low 16 bits of the
  packet count and wraps.
* A write of any value clears it.
* Several events in one cycle add up (CSYM_DROP, PKT_DISCARD and DELIM_ERR can count more than one).
* A clear and n events in the same core cycle leave the counter at n, so a clear and one event leave 1.
* Events of the packet path count when the beat enters the packet buffer, whether or not the fabric has taken it.
* Events reach the counters a fixed few cycles late, and a counter is exact once its events have stopped for 32 core
  cycles.


Resets at the ports
===================

The reset timing and the full outcome of each reset are in *Unimak-PCS specification*, section "Clocks and resets".
While logic is in reset, its ports accept no transfer.

.. list-table::
   :header-rows: 1
   :widths: 16 28 30 26

   * - Port
     - ``lane_rst_n[k]`` alone
     - ``core_rst_n`` alone
     - ``ahb_hresetn`` alone
   * - ``lane_rxd`` of lane k
     - ignored, then lock and seed are searched again
     - taken in, but no codeword is written until the lane domain sees the release
     - no effect
   * - ``lane_rxd`` of other lanes
     - codewords are discarded in search mode until the port realigns
     - as for lane k
     - no effect
   * - ``pkt_*`` outputs
     - beats already buffered leave, an open packet ends with an errored end beat, new beats follow the realignment
     - ``pkt_valid`` is 0 while the core logic is in reset and until data follows the alignment. A packet being
       delivered is cut without an end beat.
     - no effect
   * - ``pkt_ready``
     - no effect
     - ignored while ``pkt_valid`` is 0
     - no effect
   * - ``csym_*``
     - queued symbols leave, and no new symbol appears until the port realigns
     - ``csym_valid`` is 0 while the core logic is in reset, and queued symbols are lost
     - no effect
   * - AHB
     - served, with ``lane_up`` of lane k at 0
     - ERROR, see below
     - ``ahb_hreadyout`` and ``ahb_hresp`` as in `AHB-Lite slave`_, and a transfer in the first cycle after release is
       served
   * - registers
     - lane k counters keep their values. ALIGN_LOSS, PKT_ERR_END and PKT_COUNT count the loss and the errored end.
     - all 0 after release
     - unchanged

Edge n after a change of ``core_rst_n`` is the n-th rising ``ahb_clk`` edge after it, and a transfer belongs to the
edge that samples its address phase. A transfer at edge 3 or later after ``core_rst_n`` falls gets ERROR, and so does
a transfer at edges 1 to 4 after ``core_rst_n`` rises. From edge 8 after the rise, transfers are served. A transfer in
flight when ``core_rst_n`` falls ends with either its normal response or ERROR, and one that starts between these points
gets either response. A read that ends with OKAY returns a value from before the reset.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - a clear and an event on one counter in the same core cycle
     - the counter holds the number of events of that cycle (1 for one event). An event that happened up to the
       counters' fixed delay before the write may survive the clear.
   * - a read of a counter while it counts
     - the read returns the count at one core edge between the address phase and the end of the transfer. An event in
       that edge's cycle may or may not be included, and no event is lost.
   * - an event on a saturated counter
     - the counter stays at 0xFFFF, except PKT_COUNT, which wraps to 0
   * - an AHB access during ``core_rst_n``, or in the first cycle after it
     - ERROR, as in `Resets at the ports`_
   * - an AHB access in the first cycle after ``ahb_hresetn`` rises
     - served. Wait states last until an abandoned request's acknowledge has fallen.
   * - an AHB access in the first cycle after ``lane_rst_n[k]`` rises
     - served, with lane k still down
   * - ``ahb_hresetn`` during a transfer
     - the transfer is abandoned. A write may or may not have cleared its counter.
   * - packet buffer full with a packet open
     - an errored end beat goes into the kept entries, the rest of the packet is discarded up to its EOP, and
       PKT_DISCARD counts one
   * - packet buffer full at a packet's first beat
     - the packet is dropped whole, and PKT_DISCARD counts one
   * - control-symbol queue full
     - the symbols of the group that do not fit are dropped from lane 7 downwards and counted in CSYM_DROP. A symbol
       sent in the same cycle does not free its entry for that group.
   * - SOP inside a packet, EOP outside a packet, EOP right after SOP
     - as in the delimiter rules of *Unimak-PCS specification*, section "Reader and decoder"
   * - alignment loss with a packet open
     - an errored end beat if the packet has data, and ALIGN_LOSS counts one
   * - a write to a full elastic buffer
     - the codeword is dropped. While aligned, OVERFLOW counts each dropped write until the port leaves lockstep,
       which can be more than one, and ALIGN_LOSS counts one. The lane takes part in no alignment until its buffer
       has been drained.
   * - events of several lanes in one cycle
     - each is counted
   * - a control symbol and a packet beat from one group
     - the order between the two streams is free

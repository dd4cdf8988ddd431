# Unimak-PCS reference model

LANES = 8
CODEWORD_BITS = 67
WORD_BITS = 32

# control codeword types, payload[63:60]
TYPE_IDLE = 0x0
TYPE_SEED = 0x1
TYPE_ALIGN = 0x2
TYPE_SOP = 0x4
TYPE_EOP = 0x5

ALIGN_WORD = 0x26A35C9E17B4D082
MASK64 = (1 << 64) - 1
MASK58 = (1 << 58) - 1

CRC24_POLY = 0x5D6DCB
CRC32_POLY = 0x04C11DB7
CRC32_RESIDUE = 0xC704DD7B

# register map
REG_ID = 0x000
REG_PORT_STATUS = 0x004
REG_ALIGN_LOSS = 0x010
REG_CRC32_ERR = 0x014
REG_CSYM_DROP = 0x018
REG_PKT_DISCARD = 0x01C
REG_PKT_ERR_END = 0x020
REG_DELIM_ERR = 0x024
REG_PKT_COUNT = 0x028
LANE_BASE = 0x100
LANE_STRIDE = 0x20
LANE_STATUS = 0x00
LANE_SYNC_ERR = 0x04
LANE_LOCK_LOSS = 0x08
LANE_SEED_ERR = 0x0C
LANE_CRC24_ERR = 0x10
LANE_OVERFLOW = 0x14
LANE_DECODE_ERR = 0x18
ID_VALUE = 0x554D0100

PORT_COUNTERS = {
    "align_loss": REG_ALIGN_LOSS, "crc32_err": REG_CRC32_ERR, "csym_drop": REG_CSYM_DROP,
    "pkt_discard": REG_PKT_DISCARD, "pkt_err_end": REG_PKT_ERR_END, "delim_err": REG_DELIM_ERR,
    "pkt_count": REG_PKT_COUNT,
}
LANE_COUNTERS = {
    "sync_err": LANE_SYNC_ERR, "lock_loss": LANE_LOCK_LOSS, "seed_err": LANE_SEED_ERR,
    "crc24_err": LANE_CRC24_ERR, "overflow": LANE_OVERFLOW, "decode_err": LANE_DECODE_ERR,
}


def lane_register(lane, offset):
    return LANE_BASE + LANE_STRIDE * lane + offset


# CRC-24 of a control symbol, over payload[63:24] from bit 63 down
def crc24(payload):
    crc = 0xFFFFFF
    for bit in range(63, 23, -1):
        feedback = ((crc >> 23) & 1) ^ ((payload >> bit) & 1)
        crc = (crc << 1) & 0xFFFFFF
        if feedback:
            crc ^= CRC24_POLY
    return crc


# CRC-32 register after a run of bytes, each byte from bit 7 down
def crc32_update(crc, data):
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = ((crc >> 31) & 1) ^ ((byte >> bit) & 1)
            crc = (crc << 1) & 0xFFFFFFFF
            if feedback:
                crc ^= CRC32_POLY
    return crc


def crc32_field(data):
    crc = crc32_update(0xFFFFFFFF, data) ^ 0xFFFFFFFF
    return bytes([(crc >> 24) & 0xFF, (crc >> 16) & 0xFF, (crc >> 8) & 0xFF, crc & 0xFF])


def payload_bytes(payload):
    return bytes((payload >> (8 * index)) & 0xFF for index in range(8))


def bytes_payload(data):
    return sum(byte << (8 * index) for index, byte in enumerate(data))


def control_symbol(body):
    # body is the 38 free bits of payload[61:24]
    upper = (0b11 << 62) | ((body & ((1 << 38) - 1)) << 24)
    return upper | crc24(upper)


class Scrambler:
    """Side-stream keystream x^58 + x^39 + 1; state bit m is k[N-58+m]."""

    def __init__(self, state):
        self.state = state & MASK58

    def next64(self):
        stream = 0
        made = 0
        while made < 64:
            step = min(19, 64 - made)
            fresh = ((self.state >> 19) ^ self.state) & ((1 << step) - 1)
            stream |= fresh << made
            self.state = (self.state >> step) | (fresh << (58 - step))
            made += step
        return stream


class Slot:
    """One codeword as the transmitter means it, before scrambling."""

    __slots__ = ("ctrl", "payload", "packet", "csym", "header", "seed_flip", "group", "lane")

    def __init__(self, ctrl, payload, packet=None, csym=None):
        self.ctrl = ctrl
        self.payload = payload
        self.packet = packet
        self.csym = csym
        self.header = None
        self.seed_flip = 0
        self.group = None
        self.lane = None


def idle_slot():
    return Slot(True, TYPE_IDLE << 60)


def ordered_slot(kind):
    return Slot(True, ALIGN_WORD if kind == TYPE_ALIGN else kind << 60)


class Packet:
    def __init__(self, index, words, crc_ok):
        self.index = index
        self.words = words
        self.crc_ok = crc_ok
        self.slots = []
        self.safe = True


class Link:
    """Codeword slots of all eight lanes, one group per list, packets striped in lane order."""

    def __init__(self, rng, align_spacing, first_align):
        self.rng = rng
        self.align_spacing = align_spacing
        self.first_align = first_align
        self.extra_seeds = set()
        self.groups = []
        self.open = None
        self.lane = 0
        self.packets = []
        self.symbols = []

    def ordered_kind(self, group):
        if group in self.extra_seeds:
            return TYPE_SEED
        if group < self.first_align:
            return None
        phase = (group - self.first_align) % self.align_spacing
        return TYPE_ALIGN if phase == 0 else TYPE_SEED if phase == 1 else None

    def align_groups(self):
        return [group for group in range(len(self.groups)) if self.ordered_kind(group) == TYPE_ALIGN]

    @property
    def cursor(self):
        return len(self.groups) - (self.lane != 0), self.lane

    def put(self, slot):
        if self.lane == 0:
            while self.ordered_kind(len(self.groups)) is not None:
                kind = self.ordered_kind(len(self.groups))
                self.groups.append([ordered_slot(kind) for _ in range(LANES)])
            self.groups.append([None] * LANES)
        group = len(self.groups) - 1
        slot.group = group
        slot.lane = self.lane
        self.groups[group][self.lane] = slot
        self.lane = (self.lane + 1) % LANES
        return slot

    def idle(self, count=1):
        for _ in range(count):
            self.put(idle_slot())

    def pad_to_lane(self, lane):
        while self.lane != lane:
            self.put(idle_slot())

    def finish_group(self):
        self.pad_to_lane(0)

    def quiet(self, groups):
        self.finish_group()
        self.idle(groups * LANES)

    def until_group(self, group):
        self.finish_group()
        while len(self.groups) < group:
            self.idle(LANES)

    def control(self, kind, rest=0):
        return self.put(Slot(True, (kind << 60) | rest))

    def sop(self):
        return self.control(TYPE_SOP)

    def eop(self):
        return self.control(TYPE_EOP)

    def data(self, payload, packet=None):
        return self.put(Slot(False, payload, packet=packet))

    def new_packet(self, words, crc_ok=True):
        body = bytes(self.rng.getrandbits(8) for _ in range(8 * words - 4))
        field = crc32_field(body)
        if not crc_ok:
            field = bytes([field[0] ^ (1 << self.rng.randrange(8))]) + field[1:]
        raw = body + field
        packet = Packet(len(self.packets), [bytes_payload(raw[8 * index:8 * index + 8]) for index in range(words)], crc_ok)
        self.packets.append(packet)
        return packet

    def packet(self, words, crc_ok=True):
        packet = self.new_packet(words, crc_ok)
        packet.slots.append(self.sop())
        for word in packet.words:
            packet.slots.append(self.data(word, packet))
        packet.slots.append(self.eop())
        return packet

    def csym(self, good=True):
        payload = control_symbol(self.rng.getrandbits(38))
        if not good:
            payload ^= 1 << self.rng.randrange(24)
        slot = self.put(Slot(True, payload, csym=len(self.symbols)))
        self.symbols.append(slot)
        return slot

    def close(self):
        self.finish_group()
        while self.ordered_kind(len(self.groups)) is not None:
            self.idle(LANES)


class LaneTransmitter:
    """Scrambling, inversion and headers of one lane."""

    def __init__(self, seed_state):
        self.scrambler = Scrambler(seed_state)
        self.disparity = 0

    def codeword(self, slot):
        stream = self.scrambler.next64()
        if slot.ctrl and (slot.payload >> 60) == TYPE_SEED:
            payload = (TYPE_SEED << 60) | ((self.scrambler.state ^ slot.seed_flip) & MASK58)
        elif slot.ctrl:
            payload = slot.payload
        else:
            payload = slot.payload ^ stream

        # invert to keep the running disparity near zero
        weight = 2 * bin(payload).count("1") - 64
        invert = 1 if weight * self.disparity > 0 else 0
        if invert:
            payload ^= MASK64
            weight = -weight
        self.disparity += weight

        header = slot.header if slot.header is not None else (0b01 if slot.ctrl else 0b10)
        return header | (invert << 2) | (payload << 3)


class LaneEntry:
    """What the lane writes into its elastic buffer for one codeword."""

    __slots__ = ("ctrl", "payload", "align", "csym", "csym_err", "header_ok")

    def __init__(self, ctrl, payload, header_ok=True):
        self.ctrl = ctrl
        self.payload = payload
        self.header_ok = header_ok
        self.align = ctrl and payload == ALIGN_WORD
        is_symbol = ctrl and (payload >> 62) == 0b11
        self.csym = is_symbol and crc24(payload) == (payload & 0xFFFFFF)
        self.csym_err = is_symbol and not self.csym


class LaneReceiver:
    """Inversion, descrambling and seed checks of one locked lane, codeword by codeword."""

    def __init__(self):
        self.scrambler = Scrambler(0)
        self.seeded = False
        self.seed_errors = 0
        self.crc24_errors = 0
        self.sync_errors = 0

    def entry(self, codeword):
        header = codeword & 0b11
        invert = (codeword >> 2) & 1
        payload = (codeword >> 3) & MASK64
        if invert:
            payload ^= MASK64
        stream = self.scrambler.next64()

        # an invalid header while locked is a sync error, and the codeword is taken as data
        ctrl = header == 0b01
        if header in (0b00, 0b11):
            self.sync_errors += 1
        if not ctrl:
            payload ^= stream
        if ctrl and (payload >> 60) == TYPE_SEED:
            seed = payload & MASK58
            if self.seeded and seed != self.scrambler.state:
                self.seed_errors += 1
            self.scrambler.state = seed
            self.seeded = True
        entry = LaneEntry(ctrl, payload, header in (0b01, 0b10))
        if entry.csym_err:
            self.crc24_errors += 1
        return entry


class Beat:
    __slots__ = ("sop", "eop", "bytes", "crc_err", "data", "packet", "first_group", "done_group", "errored", "flags")

    def __init__(self, sop, eop, count, crc_err, data, packet, first_group, done_group, errored=False):
        self.sop = sop
        self.eop = eop
        self.bytes = count
        self.crc_err = crc_err
        self.data = data
        self.packet = packet
        self.first_group = first_group
        self.done_group = done_group
        self.errored = errored
        self.flags = 0


class Counters:
    def __init__(self):
        self.port = dict.fromkeys(PORT_COUNTERS, 0)
        self.lane = [dict.fromkeys(LANE_COUNTERS, 0) for _ in range(LANES)]

    def copy(self):
        other = Counters()
        other.port = dict(self.port)
        other.lane = [dict(entry) for entry in self.lane]
        return other

    def registers(self):
        values = {}
        for name, offset in PORT_COUNTERS.items():
            values[offset] = self.port[name]
        for lane in range(LANES):
            for name, offset in LANE_COUNTERS.items():
                values[lane_register(lane, offset)] = self.lane[lane][name]
        return values


class TopModel:
    """Group decode, compaction, CRC-32 and counters of the top in lockstep mode."""

    def __init__(self, packets):
        self.packets = packets
        self.beats = []
        self.symbols = []
        self.counters = Counters()
        self.open = False
        self.packet = None
        self.words = 0
        self.half = None
        self.half_group = None
        self.crc = 0
        self.last_full = None
        self.current = None

    def _emit(self, beat):
        self.beats.append(beat)
        if beat.eop:
            self.counters.port["pkt_count"] += 1
            if beat.errored:
                self.counters.port["pkt_err_end"] += 1
            elif beat.crc_err:
                self.counters.port["crc32_err"] += 1
        return beat

    def _errored_end(self, group):
        self._emit(Beat(self.words < 2, True, 0, True, 0, self.packet, group, group, errored=True))
        self.open = False

    def _open(self, packet):
        self.open = True
        self.packet = packet
        self.words = 0
        self.half = None
        self.crc = 0xFFFFFFFF
        self.last_full = None

    def decode_group(self, group, entries, slots):
        for lane, entry in enumerate(entries):
            slot = slots[lane]
            if entry.csym_err:
                continue
            if not entry.ctrl:
                if not self.open:
                    self.counters.lane[lane]["decode_err"] += 1
                    continue
                self.crc = crc32_update(self.crc, payload_bytes(entry.payload))
                self.words += 1
                if self.half is None:
                    self.half = entry.payload
                    self.half_group = group
                else:
                    data = self.half | (entry.payload << 64)
                    self.last_full = self._emit(Beat(self.words == 2, False, 16, False, data, self.packet,
                                                     self.half_group, group))
                    self.half = None
                continue
            kind = entry.payload >> 60
            if entry.csym:
                self.symbols.append((group, lane, entry.payload, slot.csym))
            elif kind in (TYPE_IDLE, TYPE_SEED) or entry.align:
                pass
            elif kind == TYPE_SOP:
                if self.open:
                    self.counters.port["delim_err"] += 1
                    if self.words:
                        self._errored_end(group)
                self._open(self._packet_of(group, lane))
            elif kind == TYPE_EOP:
                self._close(group)
            else:
                self.counters.lane[lane]["decode_err"] += 1

    def _packet_of(self, group, lane):
        for packet in self.packets:
            if packet.slots and packet.slots[0].group == group and packet.slots[0].lane == lane:
                return packet
        return None

    def _close(self, group):
        if not self.open:
            self.counters.port["delim_err"] += 1
            return
        self.open = False
        if self.words == 0:
            self.counters.port["delim_err"] += 1
            return
        bad = self.crc != CRC32_RESIDUE
        if self.half is not None:
            self._emit(Beat(self.words == 1, True, 8, bad, self.half, self.packet, self.half_group, group))
            self.half = None
        elif self.last_full is not None and self.last_full.done_group == group:
            # the last full beat and the end delimiter were decoded from one group
            self.last_full.eop = True
            self.last_full.crc_err = bad
            self.counters.port["pkt_count"] += 1
            if bad:
                self.counters.port["crc32_err"] += 1
        else:
            self._emit(Beat(False, True, 0, bad, 0, self.packet, group, group))


def build_lane_codewords(link, seeds):
    """The 67-bit codewords of each lane, in group order."""
    streams = []
    for lane in range(LANES):
        transmitter = LaneTransmitter(seeds[lane])
        streams.append([transmitter.codeword(group[lane]) for group in link.groups])
    return streams


def receive(link, streams):
    """Elastic buffer entries of each lane, and per-lane event counts up to each group."""
    receivers = [LaneReceiver() for _ in range(LANES)]
    entries = []
    history = []
    for group in range(len(link.groups)):
        entries.append([receivers[lane].entry(streams[lane][group]) for lane in range(LANES)])
        history.append([(receiver.seed_errors, receiver.crc24_errors, receiver.sync_errors) for receiver in receivers])
    return entries, history


def bits_of(codewords):
    return "".join(format(codeword, f"0{CODEWORD_BITS}b")[::-1] for codeword in codewords)


def words_of(bits):
    count = len(bits) // WORD_BITS
    return [int(bits[WORD_BITS * index:WORD_BITS * (index + 1)][::-1], 2) for index in range(count)]


def lock_search(bits, start, direction=1, good=64, limit=None):
    """Bit offset and codeword count at which block lock as specified is reached, from a given boundary."""
    offset = start
    count = 0
    seen = 0
    limit = limit if limit is not None else len(bits)
    while offset + CODEWORD_BITS <= len(bits) and offset < limit:
        header = bits[offset:offset + 2]
        seen += 1
        if header in ("01", "10"):
            count += 1
            offset += CODEWORD_BITS
            if count == good:
                return offset, seen
        else:
            count = 0
            offset += CODEWORD_BITS + direction
    return None, seen


def random_bits(rng, count):
    return "".join(rng.choice("01") for _ in range(count))


def decode_example(text):
    """Beats (sop, eop, bytes, errored) of a codeword sequence such as "S D D | E", groups padded with idles."""
    top = TopModel([])
    kinds = {"S": TYPE_SOP, "E": TYPE_EOP}
    for group, part in enumerate(text.split("|")):
        entries = []
        for token in part.split():
            if token == "D":
                entries.append(LaneEntry(False, 0x0123_4567_89AB_CDEF))
            else:
                entries.append(LaneEntry(True, kinds[token] << 60))
        entries += [LaneEntry(True, TYPE_IDLE << 60)] * (LANES - len(entries))
        top.decode_group(group, entries, [None] * LANES)
    return [(int(beat.sop), int(beat.eop), beat.bytes, int(beat.errored)) for beat in top.beats], top.counters.port


def reference_check():
    """Self-test of the CRC and scrambler definitions against the specification's examples."""
    assert crc24(0xC0_0000_0000 << 24) == 0x182901
    assert control_symbol(0) == 0xC000_0000_0018_2901
    example = bytes([0x00, 0x01, 0x02, 0x03, 0x94, 0x92, 0x36, 0xD5])
    assert crc32_update(0xFFFFFFFF, example) == CRC32_RESIDUE
    assert bytes_payload(example) == 0xD536_9294_0302_0100
    assert crc32_field(example[:4]) == example[4:]
    assert crc32_update(0xFFFFFFFF, b"123456789") ^ 0xFFFFFFFF == 0xFC891918
    sender = Scrambler(0x2A5A5A5A5A5A5A5)
    receiver = Scrambler(0)
    sender.next64()
    receiver.state = sender.state
    assert all(sender.next64() == receiver.next64() for _ in range(10))

    # delimiter examples of the interface and the errored-end rules
    examples = {
        "S D E": [(1, 1, 8, 0)],
        "S D D D E": [(1, 0, 16, 0), (0, 1, 8, 0)],
        "S D D D D E": [(1, 0, 16, 0), (0, 1, 16, 0)],
        "S D D D D | E": [(1, 0, 16, 0), (0, 0, 16, 0), (0, 1, 0, 0)],
        "S D D D S D E": [(1, 0, 16, 0), (0, 1, 0, 1), (1, 1, 8, 0)],
        "S D S D E": [(1, 1, 0, 1), (1, 1, 8, 0)],
        "S D D S D E": [(1, 0, 16, 0), (0, 1, 0, 1), (1, 1, 8, 0)],
        "S D | D S D E": [(1, 0, 16, 0), (0, 1, 0, 1), (1, 1, 8, 0)],
        "S S D E": [(1, 1, 8, 0)],
        "S E": [],
    }
    for text, wanted in examples.items():
        beats, counters = decode_example(text)
        assert beats == wanted, f"{text}: {beats}"
        errored = sum(beat[3] for beat in wanted)
        assert counters["pkt_err_end"] == errored and counters["pkt_count"] == sum(beat[1] for beat in wanted), text
    assert decode_example("S S D E")[1]["delim_err"] == 1
    assert decode_example("S E")[1]["delim_err"] == 1

    stream = Scrambler(1)
    history = [(1 >> index) & 1 for index in range(58)]
    for _ in range(4):
        word = stream.next64()
        for index in range(64):
            expected = history[-39] ^ history[-58]
            assert (word >> index) & 1 == expected
            history.append(expected)
    return True


if __name__ == "__main__":
    reference_check()
    print("model self-test passed")

#!/usr/bin/env python3
# ==========================================================================
# ior_model.py
# Transaction-level reference model of Gamelan-IOR
# ==========================================================================

import random
import zlib


# ==========================================================================
# 8b/10b code
# ==========================================================================

# 5b/6b and 3b/4b sub-blocks for a negative running disparity, written in
# transmission order (abcdei, fghj)
SIX_BIT = [
    "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
    "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
    "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
    "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011",
]
SIX_BIT_K28 = "001111"
FOUR_BIT_DATA = ["1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"]
FOUR_BIT_ALT7 = "0111"
FOUR_BIT_CONTROL = ["1011", "0110", "1010", "1100", "1101", "0101", "1001", "0111"]

CONTROL_CODES = [0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE]

K28_3 = 0x7C
K28_5 = 0xBC
K27_7 = 0xFB
K29_7 = 0xFD
SKIP = K28_5
SOP = K27_7
EOP = K29_7
RESTART_ACK = K28_3


def invert(bits):
    return "".join("1" if c == "0" else "0" for c in bits)


def disparity(bits):
    return 2 * bits.count("1") - len(bits)


def flip_after(bits, rd):
    # Running disparity after a sub-block, as in IEEE 802.3 clause 36
    if disparity(bits) > 0:
        return 1
    if disparity(bits) < 0:
        return -1
    if bits in ("000111", "0011"):
        return 1
    if bits in ("111000", "1100"):
        return -1
    return rd


def encode(byte, control, rd):
    """Return (code group in transmission order, running disparity after)."""
    low = byte & 0x1F
    high = byte >> 5
    if control:
        if byte not in CONTROL_CODES:
            raise ValueError("no such control code K%d.%d" % (low, high))
        six = SIX_BIT_K28 if low == 28 else SIX_BIT[low]
    else:
        six = SIX_BIT[low]
    if rd > 0 and (disparity(six) != 0 or six == "111000"):
        six = invert(six)
    rd_mid = flip_after(six, rd)

    if control:
        four = FOUR_BIT_CONTROL[high]
        if rd_mid > 0 and (disparity(four) != 0 or low == 28):
            four = invert(four)
    else:
        alternate = high == 7 and ((rd_mid < 0 and low in (17, 18, 20)) or
                                   (rd_mid > 0 and low in (11, 13, 14)))
        four = FOUR_BIT_ALT7 if alternate else FOUR_BIT_DATA[high]
        if rd_mid > 0 and (disparity(four) != 0 or four in ("1100",)):
            four = invert(four)
    return six + four, flip_after(four, rd_mid)


def code_error_group(rd):
    # Invalid 6b sub-block with a legal 4b sub-block behind it. A receiver
    # that follows the clause 36 rule and one that holds its disparity on an
    # error both end where the transmitter does, and no comma can form.
    if rd < 0:
        return "1101110010", rd
    return "0010001101", rd


def disparity_error_group(rd):
    # D.0.0 from the wrong column; the 4b sub-block sets the disparity after it
    group = encode(0x00, False, -rd)[0]
    return group, flip_after(group[6:], flip_after(group[:6], rd))


def group_to_int(group):
    # sym[0] = a, the first bit on the wire
    return sum(1 << i for i, c in enumerate(group) if c == "1")


def build_decode_table():
    table = {}
    for rd in (-1, 1):
        for control in (False, True):
            for byte in range(256):
                if control and byte not in CONTROL_CODES:
                    continue
                group, rd_out = encode(byte, control, rd)
                table[(group, rd)] = (byte, control, rd_out)
    return table


DECODE = build_decode_table()


def decode(group, rd):
    """Return (byte, control, error, running disparity after)."""
    entry = DECODE.get((group, rd))
    if entry is not None:
        return entry[0], entry[1], False, entry[2]
    rd_out = flip_after(group[6:], flip_after(group[:6], rd))
    return 0, False, True, rd_out


def is_comma(window):
    return window[:7] in ("0011111", "1100000")


# ==========================================================================
# CRC-32 (IEEE 802.3, reflected)
# ==========================================================================

CRC_TABLE = []
for index in range(256):
    value = index
    for _ in range(8):
        value = (value >> 1) ^ 0xEDB88320 if value & 1 else value >> 1
    CRC_TABLE.append(value)


def crc32(data):
    value = 0xFFFFFFFF
    for byte in data:
        value = CRC_TABLE[(value ^ byte) & 0xFF] ^ (value >> 8)
    return value ^ 0xFFFFFFFF


# ==========================================================================
# Packets
# ==========================================================================

TYPE_DMA = 0x01
TYPE_INTERRUPT = 0x02

KIND_DMA = 0
KIND_INTERRUPT = 1
KIND_CLOSING = 2

MAX_BEATS = 32
MAX_BYTES = 268


class Packet:
    def __init__(self, lane, kind, address, beats=0, vector=0, payload=None):
        self.lane = lane
        self.type = kind
        self.address = address & ((1 << 40) - 1)
        self.beats = beats
        self.vector = vector
        self.payload = list(payload or [])
        self.header_type = kind
        self.header_beats = beats
        self.crc_xor = 0

    def header(self):
        return (self.header_type | (self.header_beats << 8) | (self.vector << 16) |
                (self.address << 24))

    def body(self):
        data = self.header().to_bytes(8, "little")
        for word in self.payload:
            data += word.to_bytes(8, "little")
        return data

    def wire_bytes(self):
        body = self.body()
        crc = crc32(body) ^ self.crc_xor
        return body + crc.to_bytes(4, "little")

    def wire_words(self):
        data = self.wire_bytes()
        return [int.from_bytes(data[i:i + 4], "little") for i in range(0, len(data), 4)]

    def beats_out(self):
        if self.type == TYPE_INTERRUPT:
            data = (self.lane << 8) | self.vector
            return [(KIND_INTERRUPT, self.address, data)]
        mask = (1 << 40) - 1
        return [(KIND_DMA, (self.address + 8 * k) & mask, word)
                for k, word in enumerate(self.payload)]


def random_packet(rng, lane, address, interrupt_share=0.25, beats=None):
    if beats is None and rng.random() < interrupt_share:
        return Packet(lane, TYPE_INTERRUPT, address, vector=rng.randrange(256))
    count = beats if beats is not None else rng.randint(1, MAX_BEATS)
    payload = [rng.getrandbits(64) for _ in range(count)]
    return Packet(lane, TYPE_DMA, address, beats=count, payload=payload)


# ==========================================================================
# Receive side: symbols to records
# ==========================================================================

GOOD = 0
CODE = 1
FRAMING = 2
ORPHAN = 3
ABORT = 4
RESTART = 5
RESTART_ACK_RECORD = 6
OVERFLOW = 7

STATUS_NAMES = ["GOOD", "CODE", "FRAMING", "ORPHAN", "ABORT", "RESTART",
                "RESTART_ACK", "OVERFLOW"]


class Symbol:
    """One received symbol: a data byte, a control code or a code error."""

    def __init__(self, value, control=False, error=False):
        self.value = value
        self.control = control
        self.error = error

    def __repr__(self):
        if self.error:
            return "ERR"
        return ("K%02X" if self.control else "D%02X") % self.value


def data_symbols(data):
    return [Symbol(b) for b in data]


class RxFrame:
    """Packet framing of one lane, fed with decoded symbols."""

    def __init__(self):
        self.records = []
        self.code_errors = 0
        self.in_packet = False
        self.in_orphan = False
        self.bytes = bytearray()
        self.error = False

    def close(self, status, words=None):
        if words is None:
            words = len(self.bytes) // 4
        self.records.append((status, words, bytes(self.bytes)))
        self.in_packet = False
        self.bytes = bytearray()
        self.error = False

    def push(self, symbol):
        # Known K symbols out of place change the record, not the code error count
        if symbol.error or (symbol.control and symbol.value not in (SKIP, SOP, EOP, RESTART_ACK)):
            self.code_errors += 1

        # Only SOP, EOP and K28.3 end an orphan run
        if self.in_orphan and symbol.control and symbol.value in (SOP, EOP, RESTART_ACK):
            self.in_orphan = False
            self.records.append((ORPHAN, 0, b""))

        if symbol.control and symbol.value == SKIP:
            return
        if symbol.control and symbol.value == SOP:
            if self.in_packet:
                self.close(CODE if self.error else FRAMING)
            self.in_packet = True
            return
        if symbol.control and symbol.value == EOP:
            if not self.in_packet:
                return
            if self.error:
                self.close(CODE)
            elif len(self.bytes) == 0 or len(self.bytes) % 4 != 0:
                self.close(FRAMING)
            elif len(self.bytes) > MAX_BYTES:
                self.close(ABORT)
            else:
                self.close(GOOD)
            return
        if not self.in_packet:
            if not symbol.control and not symbol.error:
                self.in_orphan = True
            return
        if symbol.control or symbol.error:
            self.error = True
            return
        self.bytes.append(symbol.value)


# ==========================================================================
# Core side: record check, descriptors, drain
# ==========================================================================

def parse_record(status, data):
    """Return (delivered, reason) for a record and its bytes."""
    if status != GOOD:
        return False, STATUS_NAMES[status]
    words = len(data) // 4
    header = int.from_bytes(data[0:8], "little")
    kind = header & 0xFF
    beats = (header >> 8) & 0xFF
    vector = (header >> 16) & 0xFF
    body = data[:-4]
    crc = int.from_bytes(data[-4:], "little")
    if crc32(body) != crc:
        return False, "CRC"
    if kind == TYPE_DMA and 1 <= beats <= MAX_BEATS and vector == 0 and words == 3 + 2 * beats:
        return True, "GOOD"
    if kind == TYPE_INTERRUPT and beats == 0 and words == 3:
        return True, "GOOD"
    return False, "HEADER"


def restarts_credits(status, reason, waiting):
    """A consumed record that starts a credit restart.

    FRAMING, ORPHAN, ABORT and RESTART records leave the adapter's packet
    count uncertain and always restart. Any other record that drops its
    packet gets no ack, so it restarts too, but only outside a restart wait.
    """
    if status in (FRAMING, ORPHAN, ABORT, RESTART):
        return True
    if status == RESTART_ACK_RECORD:
        return False
    return reason != "GOOD" and not waiting


def lane_counter(status, reason):
    """Lane register counting a dropped record: 2 CRC errors, 3 framing drops."""
    if status == GOOD and reason == "CRC":
        return 2
    if status == GOOD and reason == "HEADER":
        return 3
    if status in (CODE, FRAMING, ORPHAN, ABORT, OVERFLOW):
        return 3
    return None


def extend_stamp(now, stamp):
    """56-bit extension of a 32-bit stamp against the 56-bit time count."""
    distance = ((now & 0xFFFFFFFF) - stamp) & 0xFFFFFFFF
    return (now - distance) & ((1 << 56) - 1)


def merge_bound(lane, head_valid, head_times, floors, floor_valid):
    """A lane's bound is its floor while online, else its head while one is shown."""
    if floor_valid[lane]:
        return floors[lane]
    if head_valid[lane]:
        return head_times[lane]
    return None


def may_pop(lane, head_valid, head_times, floors, floor_valid):
    """Merge rule: a head passes when no other lane can still show an older one."""
    if not head_valid[lane]:
        return False
    for other in range(len(floors)):
        bound = merge_bound(other, head_valid, head_times, floors, floor_valid)
        if other == lane or bound is None:
            continue
        if other < lane and not head_times[lane] < bound:
            return False
        if other > lane and not head_times[lane] <= bound:
            return False
    return True


def closing_beat(entries, beats, marker):
    return (KIND_CLOSING, entries, (beats << 32) | marker)


class EpochModel:
    """Merge by stamp into epochs and drain them as beats."""

    def __init__(self):
        self.filling = []
        self.beats = []

    def merge(self, descriptors):
        # descriptors: (stamp56, lane, packet); lane order breaks ties
        for stamp, lane, packet in sorted(descriptors, key=lambda d: (d[0], d[1])):
            self.filling.append((lane, packet))

    def release(self, marker):
        count = 0
        for lane, packet in self.filling:
            for beat in packet.beats_out():
                self.beats.append(beat)
                count += 1
        self.beats.append(closing_beat(len(self.filling), count, marker))
        self.filling = []


# ==========================================================================
# Self-test
# ==========================================================================

def self_test():
    rng = random.Random(1)

    for _ in range(200):
        data = bytes(rng.getrandbits(8) for _ in range(rng.randrange(1, 300)))
        assert crc32(data) == zlib.crc32(data)

    # Every code group is balanced within two, and decodes back
    for rd in (-1, 1):
        seen = set()
        for control in (False, True):
            for byte in range(256):
                if control and byte not in CONTROL_CODES:
                    continue
                group, rd_out = encode(byte, control, rd)
                assert abs(disparity(group)) <= 2
                assert group not in seen
                seen.add(group)
                assert decode(group, rd) == (byte, control, False, rd_out)
                if disparity(group) != 0:
                    assert rd_out == -rd
        assert len(seen) == 268

    # Commas appear only inside K28.1, K28.5 and K28.7, at bit 0
    for _ in range(300):
        rd = -1
        stream = ""
        for _ in range(40):
            control = rng.random() < 0.2
            byte = rng.choice(CONTROL_CODES) if control else rng.getrandbits(8)
            if control and byte in (0x3C, 0xFC):
                control, byte = False, rng.getrandbits(8)
            group, rd = encode(byte, control, rd)
            stream += group
        for offset in range(len(stream) - 7):
            if is_comma(stream[offset:offset + 10]):
                assert offset % 10 == 0

    # Injected errors decode as errors and leave the disparity as sent
    for rd in (-1, 1):
        group, rd_out = code_error_group(rd)
        assert decode(group, rd)[2] and decode(group, rd)[3] == rd_out
        group, rd_out = disparity_error_group(rd)
        assert decode(group, rd)[2] and decode(group, rd)[3] == rd_out

    symbols = [(b, False) for b in range(256)] + [(b, True) for b in CONTROL_CODES]
    for rd in (-1, 1):
        for error in (code_error_group, disparity_error_group):
            group, rd_out = error(rd)
            for byte, control in symbols:
                for rd_before in (-1, 1):
                    before, rd_end = encode(byte, control, rd_before)
                    if rd_end != rd:
                        continue
                    for byte_after, control_after in symbols:
                        after = encode(byte_after, control_after, rd_out)[0]
                        stream = before + group + after
                        for offset in range(1, 21):
                            if offset % 10:
                                assert not is_comma(stream[offset:offset + 10])

    # Stamp extension across 2^31 and 2^32
    for now in (5, 1 << 31, (1 << 32) - 3, (1 << 32) + 7, (1 << 40) + 12345):
        for age in (0, 1, 1000, (1 << 31) - 1):
            if age > now:
                continue
            stamp = (now - age) & 0xFFFFFFFF
            assert extend_stamp(now, stamp) == now - age

    # A packet survives the receive and parse steps
    packet = random_packet(rng, 2, 0x12345678, beats=5)
    frame = RxFrame()
    frame.push(Symbol(SOP, True))
    for symbol in data_symbols(packet.wire_bytes()):
        frame.push(symbol)
    frame.push(Symbol(EOP, True))
    status, words, data = frame.records[0]
    assert status == GOOD and words == 13
    assert parse_record(status, data) == (True, "GOOD")
    # Out-of-place K symbols, empty packets and the counters they reach
    frame = RxFrame()
    for symbol in [Symbol(SOP, True), Symbol(EOP, True), Symbol(EOP, True),
                   Symbol(SOP, True), Symbol(1), Symbol(RESTART_ACK, True), Symbol(2),
                   Symbol(3), Symbol(4), Symbol(EOP, True), Symbol(0xF7, True)]:
        frame.push(symbol)
    assert [r[0] for r in frame.records] == [FRAMING, CODE]
    assert frame.code_errors == 1

    # A code error and then an SOP inside a packet end it as CODE
    frame = RxFrame()
    for symbol in [Symbol(SOP, True), Symbol(1), Symbol(0, error=True), Symbol(2), Symbol(3),
                   Symbol(SOP, True), Symbol(4), Symbol(5), Symbol(6), Symbol(7), Symbol(EOP, True)]:
        frame.push(symbol)
    assert [r[0] for r in frame.records] == [CODE, GOOD]

    # Restarts: always after FRAMING, ORPHAN, ABORT and RESTART, after other
    # drops only outside a restart wait, never after a delivered packet
    for waiting in (False, True):
        assert restarts_credits(FRAMING, "FRAMING", waiting)
        assert restarts_credits(RESTART, "RESTART", waiting)
        assert not restarts_credits(GOOD, "GOOD", waiting)
        assert not restarts_credits(RESTART_ACK_RECORD, "RESTART_ACK", waiting)
        for status, reason in ((CODE, "CODE"), (OVERFLOW, "OVERFLOW"), (GOOD, "CRC"), (GOOD, "HEADER")):
            assert restarts_credits(status, reason, waiting) == (not waiting)
    assert lane_counter(GOOD, "HEADER") == 3 and lane_counter(GOOD, "CRC") == 2
    assert lane_counter(GOOD, "GOOD") is None

    # An epoch drains in stamp order, ties to the lower lane, then closes
    epochs = EpochModel()
    write = random_packet(rng, 1, 0x1000, beats=3)
    interrupt = Packet(0, TYPE_INTERRUPT, 0x2000, vector=7)
    epochs.merge([(1010, 0, interrupt), (1000, 1, write)])
    epochs.release(0x55)
    assert [b[0] for b in epochs.beats] == [KIND_DMA] * 3 + [KIND_INTERRUPT, KIND_CLOSING]
    assert epochs.beats[-1] == (KIND_CLOSING, 2, (4 << 32) | 0x55)
    assert epochs.beats[3] == (KIND_INTERRUPT, 0x2000, 7)
    print("ior_model self-test passed")


if __name__ == "__main__":
    self_test()

#!/usr/bin/env python3
import os
import random
import sys

import mxe_model as model

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
TOP = model.ADDRESS_TOP
WINDOW = model.WINDOW
PAGE = model.PAGE


def align_up(value, step=16):
    return (value + step - 1) // step * step


class Case:
    def __init__(self, name, seed, size, stream_end=False):
        self.name = name
        self.random = random.Random(seed)
        self.stream = bytearray(self.random.getrandbits(8) for _ in range(align_up(size)))
        self.overrides = {}
        self.cache = model.Cache()
        self.candidates = []
        self.errors = set()
        self.stream_end = stream_end

    def address(self, low=1 << 20, high=1 << 44):
        return self.random.randrange(low, high)

    def override(self, line):
        line &= ~31
        self.overrides[line] = bytes(self.random.getrandbits(8) for _ in range(32))
        self.cache = model.Cache(self.overrides)

    def plant(self, offset, address, behind, ahead):
        """Copy cache bytes so the stream matches exactly `behind` bytes back and `ahead` bytes on."""
        for k in range(-behind, ahead):
            if 0 <= offset + k < len(self.stream) and 0 <= address + k < TOP:
                self.stream[offset + k] = self.cache.byte(address + k)
        before = offset - behind - 1
        if before >= 0 and address - behind - 1 >= 0:
            self.stream[before] = self.cache.byte(address - behind - 1) ^ 0x5A
        after = offset + ahead
        if after < len(self.stream) and address + ahead < TOP:
            self.stream[after] = self.cache.byte(address + ahead) ^ 0x5A

    def candidate(self, offset, address, length, after=None):
        if after is None:
            after = min(len(self.stream), align_up(offset + max(length, 1)))
        self.candidates.append((after, offset, address, length))

    def match(self, offset, address, behind, ahead, length, after=None):
        self.plant(offset, address, behind, ahead)
        self.candidate(offset, address, length, after)

    def write(self):
        folder = os.path.join(ROOT, self.name)
        errors = sorted(self.errors)
        self.candidates.sort(key=lambda entry: entry[0])
        matches, counters = model.write_case(folder, bytes(self.stream), self.overrides,
                                             self.candidates, errors, self.stream_end)
        print("%-22s %3d candidates %3d matches  %s" % (
            self.name, len(self.candidates), len(matches),
            " ".join("%s=%d" % (name, counters[name]) for name in model.COUNTERS[2:] if counters[name])))


# ALIGNMENT
def align_mod32():
    case = Case("align_mod32", 101, 32 * 128)
    for remainder in range(32):
        address = (case.address() & ~31) + remainder
        offset = 64 + remainder * 128
        length = case.random.randint(1, 16)
        case.match(offset, address, case.random.randint(0, 40), length + case.random.randint(0, 40), length)
    return case


# ADDRESS LIMITS
def address_low():
    case = Case("address_low", 102, 24 * 400)
    for index, address in enumerate(range(0, 64, 3)):
        offset = 200 + index * 400
        length = case.random.randint(1, 12)
        ahead = length + case.random.choice([5, 60, 150, 290])
        case.match(offset, address, 80, ahead, length)
    return case


def address_top():
    case = Case("address_top", 103, 24 * 400)
    distances = [1, 2, 17, 31, 32, 33, 64, 100, 160, 191, 192, 193, 200, 255, 256, 257, 300, 420]
    for index, distance in enumerate(distances):
        address = TOP - distance
        offset = 200 + index * 400
        length = min(distance, case.random.randint(1, 12))
        base = model.window_base(address)
        ahead = distance + 8
        if base + WINDOW < TOP < base + 2 * WINDOW:
            # keep the forward run inside the first window
            ahead = min(ahead, base + WINDOW - address - 1)
        case.match(offset, address, 70, ahead, length)
    return case


# 4 KB SPLIT WINDOWS
def cross_4k():
    case = Case("cross_4k", 104, 24 * 700)
    for index in range(20):
        page = case.address() & ~(PAGE - 1)
        if index < 12:
            # fresh window straddles the boundary at every beat position
            base = page + PAGE - 32 * (index % 7 + 1)
            address = base + 64 + case.random.randint(0, 31)
            ahead = case.random.randint(20, 150)
        else:
            # replay window straddles it
            base = page + PAGE - 256 - 32 * (index % 7 + 1)
            address = base + 64 + case.random.randint(0, 31)
            ahead = (base + WINDOW - address) + case.random.randint(40, 250)
        offset = 100 + index * 700
        length = case.random.randint(1, 16)
        case.match(offset, address, case.random.randint(0, 70), ahead, length)
    return case


# BACKWARD LIMITS
def backward_limits():
    case = Case("backward_limits", 105, 40 * 300)
    for index in range(10):
        # 64-byte reach with more matching bytes behind
        offset = 1000 + index * 300
        address = case.address()
        case.match(offset, address, 64 + 10 * index, 20, 4)
    diagonal = case.address()
    case.plant(0, diagonal, 0, 150)
    for offset in range(0, 64, 7):
        # stream offset 0, one run shared along a diagonal
        case.candidate(offset, diagonal + offset, 4, after=256)
    for index, address in enumerate([0, 1, 31, 32, 63, 64, 65]):
        # cache address 0
        offset = 5000 + index * 300
        case.match(offset, address, 100, 30, 4)
    return case


# FORWARD LIMITS
def forward_park():
    case = Case("forward_park", 106, 30 * 1200)
    for index in range(20):
        offset = 200 + index * 1200
        address = case.address()
        base = model.window_base(address)
        end = base + WINDOW - address
        windows = index % 4
        ahead = end + windows * WINDOW + case.random.choice([-1, 0, 1, 17, 100])
        ahead = max(ahead, 1)
        length = case.random.randint(1, 16)
        case.match(offset, address, case.random.randint(0, 64), ahead, length)
    for index in range(4):
        # anchors that park before their end
        offset = 200 + (20 + index) * 1200
        address = case.address()
        end = model.window_base(address) + WINDOW - address
        length = end + 20 + 30 * index
        case.match(offset, address, 10, length + 5 * index, length)
    return case


def length_limit():
    case = Case("length_65535", 107, 70000 + 2048)
    address = case.address()
    case.match(200, address, 200, 69000, 16, after=256)
    address = case.address()
    case.match(70200, address, 0, 1500, 8)
    return case


# ANCHOR AND INTAKE DROPS
def anchor_mismatch():
    case = Case("anchor_mismatch", 108, 30 * 600)
    for index in range(12):
        offset = 100 + index * 600
        address = case.address()
        length = case.random.randint(2, 16)
        case.match(offset, address, case.random.randint(0, 20), case.random.randint(0, length - 1), length)
    for index in range(4):
        # mismatch inside a long anchor after a park
        offset = 100 + (12 + index) * 600
        address = case.address()
        end = model.window_base(address) + WINDOW - address
        length = end + 40
        case.match(offset, address, 5, end + 10 + index, length)
    for index in range(6):
        # override line breaks the anchor
        offset = 100 + (16 + index) * 600
        address = case.address()
        case.override(address + 4)
        case.plant(offset, address, 8, 60)
        line = (address + 4) & ~31
        data = bytearray(case.overrides[line])
        position = max(address + 4, line) - line
        data[position] ^= 0xFF
        case.overrides[line] = bytes(data)
        case.cache = model.Cache(case.overrides)
        case.candidate(offset, address, 20)
    for index in range(4):
        # override lines that carry the whole match
        offset = 100 + (22 + index) * 600
        address = case.address()
        for line in range(address - 64, address + 96, 32):
            case.override(line)
        case.match(offset, address, 30, 50 + index, 12)
    return case


def malformed():
    case = Case("malformed", 109, 12000)
    for index in range(6):
        offset = 200 + index * 300
        case.match(offset, case.address(), 10, 30, 0)
    for index in range(6):
        after = 1024 + 256 * index
        offset = after + model.PROMPT + model.MAX_LEAD + 1 + index
        case.candidate(offset, case.address(), 8, after=after)
    for index in range(6):
        # leads the stream by the most allowed, waits for its bytes
        after = 1024 + 256 * index
        offset = after + model.MAX_LEAD - 16 * index
        case.match(offset, case.address(), 20, 40, 8, after=after)
    return case


# STREAM_END
def stream_end():
    case = Case("stream_end", 110, 6000, stream_end=True)
    total = len(case.stream)
    for index in range(8):
        offset = 200 + index * 500
        case.match(offset, case.address(), 10, 30, 8)
    diagonal = case.address()
    case.plant(total - 120, diagonal, 0, 120)
    for index in range(4):
        # match runs into the last byte
        offset = total - 40 - 3 * index
        case.candidate(offset, diagonal - (total - 120) + offset, 8, after=offset)
    for index in range(4):
        # anchor reaches past the end
        offset = total - 10 + index
        case.candidate(offset, diagonal - (total - 120) + offset, 16, after=offset)
    return case


# READ ERRORS
def read_error():
    case = Case("read_error", 111, 30 * 700)
    for index in range(8):
        # fresh window, error on one beat
        offset = 100 + index * 700
        address = case.address()
        case.match(offset, address, 10, 30, 8)
        case.errors.add(model.window_base(address) + 32 * index)
    for index in range(8):
        # replay window, error on one beat
        offset = 100 + (8 + index) * 700
        address = case.address()
        base = model.window_base(address)
        end = base + WINDOW - address
        case.match(offset, address, 10, end + 200, 8)
        case.errors.add(base + WINDOW + 32 * index)
    for index in range(4):
        # error in the second burst of a split window
        offset = 100 + (16 + index) * 700
        page = case.address() & ~(PAGE - 1)
        base = page + PAGE - 96
        address = base + 70
        case.match(offset, address, 10, 40, 8)
        case.errors.add(page + PAGE + 32 * index)
    for index in range(4):
        # error on a beat nobody reads
        offset = 100 + (20 + index) * 700
        address = case.address()
        case.match(offset, address, 10, 30, 8)
        case.errors.add(model.window_base(address) + 2 * WINDOW + 32 * index)
    return case


# STREAM HOLD-OFF
def stream_wait_holdoff():
    """Six matches wait on the stream while a late window holds the stream off."""
    case = Case("stream_wait_holdoff", 112, 12288)
    start = 8192
    low = start + model.PROMPT + 512 - model.AGE_LIMIT
    held = start + (low & ~255)
    for index in range(6):
        offset = held + 384 + 320 * index
        case.match(offset, case.address(), 64, 200, 8, after=start)
    case.match(low + 64, case.address(), 64, 40, 8, after=start)
    return case


def holdoff_block_edge():
    """Floors that start on a 256-byte block, overwritten bytes would shorten the backward run."""
    case = Case("holdoff_block_edge", 113, 12288)
    start = 8192
    for index in range(4):
        low = 1280 + 256 * index
        address = case.address()
        case.match(low + 64, address, 64, 30, 8, after=start)
        for k in range(16):
            case.stream[low + 8192 + k] = case.cache.byte(address - 64 + k) ^ 0xA5
    for index in range(4):
        # ordinary traffic behind the edge candidates
        offset = 9000 + 300 * index
        case.match(offset, case.address(), 20, 30, 8, after=start)
    return case


# LONG ANCHORS
def window_end(address):
    return model.window_base(address) + WINDOW - address


def anchor_long():
    case = Case("anchor_long", 115, 48 * 300 + 6 * 5000)
    offset = 100
    for index in range(36):
        # 17, 48 and 96 bytes at several alignments, half offered before the anchor is sent
        length = (17, 48, 96)[index % 3]
        address = (case.address() & ~31) + (0, 7, 16, 31)[index // 3 % 4]
        after = None if index % 2 else align_up(offset) - 16
        case.match(offset, address, case.random.randint(0, 64), length + case.random.randint(0, 50), length, after)
        offset += 300
    for index in range(12):
        # the longest anchor whose match ends in the window, one byte less, and one byte more
        address = case.address()
        end = window_end(address)
        length = end - 1 + index % 3
        case.match(offset, address, case.random.randint(0, 64), max(end - 1, length), length)
        offset += 300
    for index, windows in enumerate([1, 2, 3, 15]):
        # anchors over several windows, offered before their bytes are sent
        address = case.address()
        length = window_end(address) + WINDOW * windows - case.random.randint(1, 200)
        case.match(offset, address, 20, length + 30, length, after=align_up(offset))
        offset += align_up(length + 400)
    for index in range(2):
        # the same, offered once the anchor is sent
        address = case.address()
        length = window_end(address) + WINDOW * (2 + index) + 5
        case.match(offset, address, 30, length + 10, length)
        offset += align_up(length + 400)
    case.stream = case.stream[:align_up(offset)]
    return case


def anchor_stale():
    case = Case("anchor_stale", 116, 40 * 600 + 3 * 5000)
    offset = 100
    for length in (17, 48, 96, 300, 1000):
        for where in (0, 1, 2, length // 2, length - 2, length - 1):
            # one wrong stream byte early, in the middle and late in the anchor
            address = case.address()
            case.plant(offset, address, 10, length + 20)
            case.stream[offset + where] ^= 0x5A
            after = align_up(offset + length) if where % 2 else align_up(offset)
            case.candidate(offset, address, length, after)
            offset += align_up(length + 200)
    for index in range(4):
        # cache line of a later window rewritten since the anchor was indexed
        address = case.address()
        length = window_end(address) + WINDOW * (index % 2) + 100
        line = address + window_end(address) + WINDOW * (index % 2) + 40
        case.override(line)
        case.plant(offset, address, 10, length + 20)
        case.override(line)
        case.candidate(offset, address, length, align_up(offset))
        offset += align_up(length + 200)
    for index in range(2):
        # 4000-byte anchor wrong in its last window
        address = case.address()
        case.plant(offset, address, 10, 4020)
        case.stream[offset + 3990 + index] ^= 0x5A
        case.candidate(offset, address, 4000, align_up(offset))
        offset += 4400
    case.stream = case.stream[:align_up(offset)]
    return case


def anchor_error():
    case = Case("anchor_error", 117, 24 * 1600)
    for index in range(20):
        offset = 100 + index * 1600
        address = case.address()
        base = model.window_base(address)
        end = window_end(address)
        kind = index % 5
        if kind == 0:
            # second window of a 300-byte anchor fails
            length = max(300, end + 20)
            case.match(offset, address, 10, length + 20, length, align_up(offset))
            case.errors.add(base + WINDOW + 32 * (index % 8))
        elif kind == 1:
            # third window of a long anchor fails
            length = end + WINDOW + 150
            case.match(offset, address, 10, length + 20, length)
            case.errors.add(base + 2 * WINDOW + 32 * (index % 8))
        elif kind == 2:
            # fresh window of a long anchor fails
            length = end + 100
            case.match(offset, address, 10, length + 20, length)
            case.errors.add(base + 32 * (index % 8))
        elif kind == 3:
            # mismatch in the first window, the unread second one would fail
            length = end + 100
            case.plant(offset, address, 10, length + 20)
            case.stream[offset + end - 30] ^= 0x5A
            case.candidate(offset, address, length)
            case.errors.add(base + WINDOW)
        else:
            # mismatch inside the failed window, the failure decides
            length = end + 100
            case.plant(offset, address, 10, length + 20)
            case.stream[offset + end + 50] ^= 0x5A
            case.candidate(offset, address, length)
            case.errors.add(base + WINDOW + 32 * 7)
    return case


def anchor_limits():
    """Anchors that end at the length limit, and anchors that run into 2^48."""
    case = Case("anchor_limits", 118, 66400 + 2 * 2048)
    address = case.address()
    case.plant(200, address, 0, 66000)
    for shift, length in [(0, 65535), (6, 65530), (7, 65530), (64, 65471)]:
        case.candidate(200 + shift, address + shift, length, after=256)
    offset = 66400
    top_base = TOP - 2 * WINDOW
    for index, (start, length) in enumerate([(64, 448), (70, 442), (80, 460), (95, 300), (256 + 216, 64)]):
        address = top_base + start
        case.match(offset, address, 40, TOP - address, length, align_up(offset))
        offset += 600
    address = top_base + 90
    case.plant(offset, address, 40, TOP - address)
    case.stream[offset + 400] ^= 0x5A
    case.candidate(offset, address, TOP - address, align_up(offset))
    return case


def anchor_zero():
    case = Case("anchor_zero", 119, 16 * 300)
    for index in range(8):
        offset = 100 + index * 300
        address = (0, 5, 64, TOP - 40)[index % 4] if index < 4 else case.address()
        case.match(offset, address, 20, 40, 0 if index % 2 == 0 else 1)
    for index in range(4):
        # at stream offset 0 and ahead of the count
        offset = (0, 16, 3000, 4000)[index]
        case.candidate(offset, case.address(), 0, after=16 * index)
    return case


def anchor_past_count():
    """Anchors that run past the count while an older slot holds the stream off."""
    case = Case("anchor_past_count", 120, 16384)
    start = 8192
    low = start + model.PROMPT + 16 - model.AGE_LIMIT
    case.match(low + 64, case.address(), 64, 40, 8, after=start)
    for index in range(6):
        offset = start + 2048 + 320 * index
        case.match(offset, case.address(), 64, 200 + 8 * index, (120, 200)[index % 2], after=start)
    return case


# MIXED
def mixed():
    case = Case("mixed", 114, 64 * 200)
    for index in range(48):
        offset = 100 + index * 250
        address = case.address()
        length = case.random.randint(1, 24)
        ahead = case.random.choice([length, length + 5, length + 80, length + 200])
        case.match(offset, address, case.random.randint(0, 70), ahead, length)
    return case


BUILDERS = [
    align_mod32,
    address_low,
    address_top,
    cross_4k,
    backward_limits,
    forward_park,
    length_limit,
    anchor_mismatch,
    malformed,
    stream_end,
    read_error,
    stream_wait_holdoff,
    holdoff_block_edge,
    anchor_long,
    anchor_stale,
    anchor_error,
    anchor_limits,
    anchor_zero,
    anchor_past_count,
    mixed,
]


def main():
    os.makedirs(ROOT, exist_ok=True)
    names = []
    for builder in BUILDERS:
        case = builder()
        case.write()
        names.append(case.name)
    with open(os.path.join(ROOT, "list.txt"), "w") as handle:
        handle.write("# Generated by model/gen_cases.py.\n")
        for name in names:
            handle.write(name + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

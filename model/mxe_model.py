#!/usr/bin/env python3
import argparse
import os
import sys
import tempfile
from collections import namedtuple

# CONSTANTS
ADDRESS_TOP = 1 << 48
WINDOW = 256
BEAT = 32
PAGE = 4096
BACKWARD_REACH = 64
MAX_LENGTH = 65535
MAX_LEAD = 4096
AGE_LIMIT = 8128

COUNTERS = (
    "CAND_COUNT",
    "MATCH_COUNT",
    "DROP_MALFORMED",
    "DROP_AGE",
    "DROP_ANCHOR",
    "ERR_DROP",
    "ERR_TRUNC",
    "PARK_COUNT",
)

Candidate = namedtuple("Candidate", "offset address length count count_high stream_end", defaults=(None, False))

Match = namedtuple("Match", "offset address length")


class Unspecified(Exception):
    """Input whose outcome the specification leaves open, or that depends on timing."""


# CACHE IMAGE
def default_byte(address):
    weights = (151, 89, 53, 31, 17, 7)
    total = 0x5A
    for index, weight in enumerate(weights):
        total += ((address >> (8 * index)) & 0xFF) * weight % 256
    return total % 256


class Cache:
    def __init__(self, overrides=None):
        self.lines = {}
        for address, data in (overrides or {}).items():
            if address % BEAT or len(data) != BEAT:
                raise ValueError("override line must be 32 aligned bytes")
            self.lines[address] = bytes(data)

    def byte(self, address):
        line = self.lines.get(address & ~(BEAT - 1))
        if line is not None:
            return line[address % BEAT]
        return default_byte(address)

    def read(self, address, count):
        return bytes(self.byte(address + k) for k in range(count))


# WINDOWS
def window_base(address):
    base = 0 if address < BACKWARD_REACH else (address - BACKWARD_REACH) & ~(BEAT - 1)
    return min(base, ADDRESS_TOP - WINDOW)


def window_bursts(base):
    boundary = (base // PAGE + 1) * PAGE
    if boundary < base + WINDOW:
        return [(base, (boundary - base) // BEAT), (boundary, (base + WINDOW - boundary) // BEAT)]
    return [(base, WINDOW // BEAT)]


def window_failed(base, error_beats):
    return any(base + BEAT * k in error_beats for k in range(WINDOW // BEAT))


# INTAKE
def intake_drop(candidate, count, stream_end):
    if candidate.length == 0:
        return "DROP_MALFORMED"
    if candidate.offset > count + MAX_LEAD:
        return "DROP_MALFORMED"
    if stream_end and candidate.offset >= count:
        return "DROP_MALFORMED"
    low = max(0, candidate.offset - BACKWARD_REACH)
    if count > AGE_LIMIT and low < count - AGE_LIMIT:
        return "DROP_AGE"
    return None


# EXTENSION
def anchor_end(candidate, backward):
    return min(candidate.length, ADDRESS_TOP - candidate.address, MAX_LENGTH - backward)


def extend(candidate, stream, cache, error_beats, stream_end):
    """Outcome of one accepted candidate: (counter names, match or None, error base or None, parks)."""
    offset, address, length = candidate.offset, candidate.address, candidate.length

    def stream_byte(position):
        if position < len(stream):
            return stream[position]
        if stream_end:
            return None
        raise Unspecified("candidate at offset %d waits for stream byte %d, never sent" % (offset, position))

    # fresh window
    base = window_base(address)
    if window_failed(base, error_beats):
        return ["ERR_DROP"], None, base, 0

    # backward
    backward = 0
    while backward < BACKWARD_REACH and backward < address and backward < offset:
        value = stream_byte(offset - backward - 1)
        if value is None or value != cache.byte(address - backward - 1):
            break
        backward += 1

    # forward with parks
    forward = 0
    parks = 0
    while address + forward < ADDRESS_TOP and backward + forward < MAX_LENGTH:
        position = address + forward
        if position == base + WINDOW:
            base += WINDOW
            parks += 1
            if base + WINDOW > ADDRESS_TOP:
                raise Unspecified("replay window at 0x%x runs past 2^48" % base)
            # Anchor bytes that the stage writer compared in a failed window are
            # not counted, so the length stays the one reached at the park.
            if window_failed(base, error_beats):
                match = Match((offset - backward) & 0xFFFFFFFF, address - backward, backward + forward)
                return ["ERR_TRUNC", "MATCH_COUNT"], match, base, parks
        value = stream_byte(offset + forward)
        if value is None or value != cache.byte(position):
            break
        forward += 1

    # the length and address limits end the anchor early
    if forward < anchor_end(candidate, backward):
        return ["DROP_ANCHOR"], None, None, parks
    match = Match((offset - backward) & 0xFFFFFFFF, address - backward, backward + forward)
    return ["MATCH_COUNT"], match, None, parks


def run(stream, cache, candidates, error_beats=(), stream_end=False):
    """Matches (sorted, duplicates kept), counters, and the possible ERR_ADDR values."""
    stream = bytes(stream)
    if not isinstance(cache, Cache):
        cache = Cache(cache)
    error_beats = set(error_beats)
    for beat in error_beats:
        if beat % BEAT:
            raise ValueError("error beat 0x%x is not 32-byte aligned" % beat)

    counters = dict.fromkeys(COUNTERS, 0)
    matches = []
    error_bases = []
    for candidate in candidates:
        counters["CAND_COUNT"] += 1

        drop = intake_drop(candidate, candidate.count, candidate.stream_end)
        if candidate.count_high is not None:
            if intake_drop(candidate, candidate.count_high, candidate.stream_end) != drop:
                raise Unspecified("intake outcome of offset %d depends on the count at acceptance" % candidate.offset)
        if drop:
            counters[drop] += 1
            continue

        names, match, error_base, parks = extend(candidate, stream, cache, error_beats, stream_end)
        counters["PARK_COUNT"] += parks
        for name in names:
            counters[name] += 1
        if match is not None:
            matches.append(match)
        if error_base is not None:
            error_bases.append(error_base)

    for name in counters:
        counters[name] &= 0xFFFFFFFF
    return sorted(matches), counters, error_bases


# CASE FILES
def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def load_case(folder):
    sizes = read_hex(os.path.join(folder, "sizes.hex"))
    words, lines, count, expected, stream_end = sizes[0:5]
    errors = sizes[13]

    stream = bytearray()
    for word in read_hex(os.path.join(folder, "stream.hex"))[:words]:
        stream += word.to_bytes(16, "little")

    overrides = {}
    for entry in read_hex(os.path.join(folder, "cache.hex"))[:lines]:
        overrides[entry >> 256] = (entry & ((1 << 256) - 1)).to_bytes(32, "little")

    candidates = []
    for entry in read_hex(os.path.join(folder, "cand.hex"))[:count]:
        after = entry >> 128
        offset = entry & ((1 << 64) - 1)
        address = (entry >> 64) & ((1 << 48) - 1)
        length = (entry >> 112) & 0xFFFF
        candidates.append((after, offset, address, length))

    error_beats = read_hex(os.path.join(folder, "err.hex"))[:errors]

    matches = []
    for entry in read_hex(os.path.join(folder, "expect.hex"))[:expected]:
        matches.append(Match(entry & 0xFFFFFFFF, (entry >> 32) & ((1 << 48) - 1), entry >> 80))

    counters = dict(zip(COUNTERS, sizes[5:13]))
    return {
        "stream": bytes(stream),
        "overrides": overrides,
        "candidates": candidates,
        "error_beats": error_beats,
        "stream_end": bool(stream_end),
        "matches": sorted(matches),
        "counters": counters,
    }


GENERATED = "// Generated by model/gen_cases.py from the reference model."


def write_hex(path, width, values):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        handle.write(GENERATED + "\n")
        for value in values or [0]:
            handle.write("%0*x\n" % (digits, value))


def write_case(folder, stream, overrides, raw_candidates, error_beats, stream_end):
    """Compute the expectation with the model and write the case folder."""
    if len(stream) % 16:
        raise ValueError("stream must be whole 16-byte words")
    total = len(stream)
    candidates = case_candidates(raw_candidates, total)
    matches, counters, _ = run(stream, overrides, candidates, error_beats, stream_end)

    os.makedirs(folder, exist_ok=True)
    sizes = [total // 16, len(overrides), len(raw_candidates), len(matches), int(stream_end)]
    sizes += [counters[name] for name in COUNTERS]
    sizes.append(len(error_beats))
    write_hex(os.path.join(folder, "sizes.hex"), 32, sizes)

    words = [int.from_bytes(stream[k:k + 16], "little") for k in range(0, total, 16)]
    write_hex(os.path.join(folder, "stream.hex"), 128, words)

    lines = [(address << 256) | int.from_bytes(data, "little") for address, data in sorted(overrides.items())]
    write_hex(os.path.join(folder, "cache.hex"), 304, lines)

    entries = []
    for after, offset, address, length in raw_candidates:
        entries.append((after << 128) | (length << 112) | (address << 64) | offset)
    write_hex(os.path.join(folder, "cand.hex"), 192, entries)

    write_hex(os.path.join(folder, "err.hex"), 48, sorted(error_beats))

    expected = [(m.length << 80) | (m.address << 32) | m.offset for m in matches]
    write_hex(os.path.join(folder, "expect.hex"), 96, expected)
    return matches, counters


# Candidate i is accepted between `after` and `after + prompt` stream bytes,
# because the bench offers it as soon as `after` is reached.
PROMPT = 1024


def case_candidates(raw, total):
    candidates = []
    for after, offset, address, length in raw:
        high = min(total, after + PROMPT)
        candidates.append(Candidate(offset, address, length, after, high, False))
    return candidates


def check_case(folder):
    case = load_case(folder)
    total = len(case["stream"])
    candidates = case_candidates(case["candidates"], total)
    matches, counters, _ = run(case["stream"], case["overrides"], candidates, case["error_beats"], case["stream_end"])
    problems = []
    if matches != case["matches"]:
        missing = [m for m in case["matches"] if m not in matches]
        extra = [m for m in matches if m not in case["matches"]]
        problems.append("matches differ: %d expected not produced, %d produced not expected" % (len(missing), len(extra)))
    for name in COUNTERS:
        if counters[name] != case["counters"][name]:
            problems.append("%s is %d, expected %d" % (name, counters[name], case["counters"][name]))
    return problems


# SELF TEST
def selftest():
    failures = []

    def expect(condition, text):
        print("%s  %s" % ("pass" if condition else "FAIL", text))
        if not condition:
            failures.append(text)

    def raises(function, text):
        try:
            function()
        except Unspecified:
            expect(True, text)
            return
        expect(False, text)

    # default content
    expect(default_byte(0) == 0x5A, "default byte at address 0 is 0x5A")
    expect(default_byte(0x010203040506) == (6 * 151 + 5 * 89 + 4 * 53 + 3 * 31 + 2 * 17 + 1 * 7 + 0x5A) % 256,
           "default byte weights follow the address bytes")

    # windows
    expect(window_base(0x20) == 0, "window base clamps at 0")
    expect(window_base(0x1000 + 100) == 0x1000 + 32, "window base rounds down to 32 bytes")
    expect(window_base(ADDRESS_TOP - 10) == ADDRESS_TOP - WINDOW, "window base clamps below 2^48")
    expect(window_bursts(0x0F80) == [(0x0F80, 4), (0x1000, 4)], "4 KB crossing splits into two bursts")

    # a plain match: 10 bytes behind, 30 ahead
    cache = Cache()
    address = 0x12345
    offset = 500
    stream = bytearray((k * 37 + 11) % 256 for k in range(1000))
    for k in range(-10, 30):
        stream[offset + k] = cache.byte(address + k)
    stream[offset - 11] = cache.byte(address - 11) ^ 0xFF
    stream[offset + 30] = cache.byte(address + 30) ^ 0xFF
    good = [Candidate(offset, address, 8, 1000)]
    matches, counters, _ = run(stream, cache, good)
    expect(matches == [Match(offset - 10, address - 10, 40)], "plain match gives offset-10, address-10, length 40")
    expect(counters["MATCH_COUNT"] == 1 and counters["CAND_COUNT"] == 1, "plain match counts one candidate and one match")

    # a deliberately wrong expectation must not compare equal
    expect(matches != [Match(offset - 10, address - 10, 41)], "wrong length is told apart")
    expect(counters["DROP_ANCHOR"] != 1, "wrong counter expectation is told apart")

    # anchor longer than the match
    matches, counters, _ = run(stream, cache, [Candidate(offset, address, 31, 1000)])
    expect(matches == [] and counters["DROP_ANCHOR"] == 1, "anchor of 31 over a 30-byte run is dropped")

    # malformed and age
    matches, counters, _ = run(stream, cache, [Candidate(offset, address, 0, 1000)])
    expect(counters["DROP_MALFORMED"] == 1, "anchor length 0 is malformed")
    matches, counters, _ = run(stream, cache, [Candidate(10000, address, 4, 1000)])
    expect(counters["DROP_MALFORMED"] == 1, "offset beyond count + 4096 is malformed")
    matches, counters, _ = run(stream, cache, [Candidate(offset, address, 4, offset - 64 + AGE_LIMIT + 1)])
    expect(counters["DROP_AGE"] == 1, "one byte outside the age limit is dropped")
    matches, counters, _ = run(stream, cache, [Candidate(offset, address, 4, offset - 64 + AGE_LIMIT)])
    expect(counters["DROP_AGE"] == 0, "exactly at the age limit is kept")
    raises(lambda: run(stream, cache, [Candidate(offset, address, 4, 1000, offset - 64 + AGE_LIMIT + 1)]),
           "age outcome that depends on the count is refused")

    # park and replay, then an error on the replay window
    long_stream = bytearray(stream) + bytearray(600)
    for k in range(0, 400):
        long_stream[offset + k] = cache.byte(address + k)
    long_stream[offset + 400] = cache.byte(address + 400) ^ 0xFF
    matches, counters, _ = run(long_stream, cache, [Candidate(offset, address, 8, 1600)])
    expect(matches == [Match(offset - 10, address - 10, 410)] and counters["PARK_COUNT"] == 1,
           "400-byte forward run parks once")
    second = window_base(address) + WINDOW
    matches, counters, bases = run(long_stream, cache, [Candidate(offset, address, 8, 1600)], [second + 64])
    reached = second - address
    expect(matches == [Match(offset - 10, address - 10, 10 + reached)] and counters["ERR_TRUNC"] == 1
           and bases == [second], "error on the replay window emits the length reached before the park")
    matches, counters, bases = run(long_stream, cache, [Candidate(offset, address, 8, 1600)], [window_base(address)])
    expect(matches == [] and counters["ERR_DROP"] == 1, "error on the fresh window drops the candidate")

    # long anchors
    reached = window_base(address) + WINDOW - address
    matches, counters, _ = run(long_stream, cache, [Candidate(offset, address, 400, 1600)])
    expect(matches == [Match(offset - 10, address - 10, 410)] and counters["PARK_COUNT"] == 1,
           "400-byte anchor over two windows is sent")
    matches, counters, _ = run(long_stream, cache, [Candidate(offset, address, 401, 1600)])
    expect(matches == [] and counters["DROP_ANCHOR"] == 1, "stale anchor with its last byte wrong is dropped")
    matches, counters, bases = run(long_stream, cache, [Candidate(offset, address, 300, 1600)], [second + 64])
    expect(matches == [Match(offset - 10, address - 10, 10 + reached)] and counters["ERR_TRUNC"] == 1
           and counters["DROP_ANCHOR"] == 0, "failed window inside the anchor sends the length reached at the park")
    early = bytearray(long_stream)
    early[offset + 3] ^= 0xFF
    matches, counters, _ = run(early, cache, [Candidate(offset, address, 300, 1600)], [second + 64])
    expect(matches == [] and counters["DROP_ANCHOR"] == 1 and counters["ERR_TRUNC"] == 0,
           "mismatch in the first window of a long anchor drops it before the failed window")

    # stream end
    short = bytes(long_stream[:offset + 20])
    matches, counters, _ = run(short, cache, [Candidate(offset, address, 8, len(short))], stream_end=True)
    expect(matches == [Match(offset - 10, address - 10, 30)], "STREAM_END ends the match at the count")
    raises(lambda: run(short, cache, [Candidate(offset, address, 8, len(short))], stream_end=False),
           "match that would wait forever is refused")

    # address limits
    low = Cache()
    stream = bytearray(200)
    for k in range(0, 40):
        stream[100 + k] = low.byte(k)
    matches, _, _ = run(stream, low, [Candidate(105, 5, 4, 200)])
    expect(matches and matches[0].address == 0 and matches[0].offset == 100, "backward stops at address 0")

    # limits at the compared-up-to position
    top = Cache()
    stream = bytearray(70200)
    start = 0x10000
    for k in range(-6, 65600):
        stream[100 + k] = top.byte(start + k)
    stream[100 - 7] = top.byte(start - 7) ^ 0xFF
    matches, counters, _ = run(stream, top, [Candidate(100, start, 65530, 200)])
    expect(matches == [Match(94, start - 6, 65535)] and counters["DROP_ANCHOR"] == 0,
           "anchor that reaches 65535 with its backward bytes is sent with 65535")
    stream[100 + 65531] ^= 0xFF
    matches, counters, _ = run(stream, top, [Candidate(100, start, 65533, 200)])
    expect(matches == [Match(94, start - 6, 65535)], "anchor bytes beyond the length limit are not compared")
    stream = bytearray(400)
    for k in range(-20, 10):
        stream[200 + k] = top.byte(ADDRESS_TOP - 10 + k)
    matches, counters, _ = run(stream, top, [Candidate(200, ADDRESS_TOP - 10, 16, 400)])
    expect(matches == [Match(180, ADDRESS_TOP - 30, 30)] and counters["DROP_ANCHOR"] == 0,
           "anchor that runs past 2^48 is sent with the bytes below it")

    # case files round trip, and a corrupted expectation is caught
    with tempfile.TemporaryDirectory() as folder:
        raw = [(1000, offset, address, 8)]
        write_case(folder, bytes(long_stream), {}, raw, [], False)
        expect(check_case(folder) == [], "written case checks clean")
        path = os.path.join(folder, "expect.hex")
        lines = open(path).read().splitlines()
        lines[1] = "%024x" % (int(lines[1], 16) + (1 << 80))
        open(path, "w").write("\n".join(lines) + "\n")
        expect(check_case(folder) != [], "case with a wrong expected length fails")
        path = os.path.join(folder, "sizes.hex")
        lines = open(path).read().splitlines()
        lines[1 + 5] = "%08x" % 2
        open(path, "w").write("\n".join(lines) + "\n")
        expect(len(check_case(folder)) == 2, "wrong CAND_COUNT is reported beside the match")

    print("%d failed" % len(failures))
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--check", nargs="*", metavar="CASE")
    arguments = parser.parse_args()

    if arguments.selftest:
        return 0 if selftest() else 1

    status = 0
    for folder in arguments.check or []:
        problems = check_case(folder)
        print("%s  %s" % ("pass" if not problems else "FAIL", folder))
        for problem in problems:
            print("      " + problem)
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())

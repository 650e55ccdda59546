#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field, replace

NUM_LANES = 12
CODE_BLOCKS = 48
SUBBANDS = 3
GRID = 4
BANK_WORDS = 256
PRECINCT_BYTE_LIMIT = 8192
CODE_BLOCK_BYTE_LIMIT = 8191
DISTORTION_CEILING = (1 << 32) - 1
SLOPE_LIMIT = 16383
SLOPE_OFFSET = 4096
FULLNESS_CEILING = (1 << 20) - 1
OFFSET_LOW = -2048
OFFSET_HIGH = 2047
LBLOCK_START = 3

# ring register map
ADDRESS_TARGET = 0x02
ADDRESS_BUCKET = 0x03
ADDRESS_FILL_TARGET = 0x04
ADDRESS_STEP = 0x05
ADDRESS_BASE_INIT = 0x06
ADDRESS_GAIN = 0x07
ADDRESS_UPDATE = 0x08
REGISTER_FIELDS = {
    ADDRESS_TARGET: ("target", 16),
    ADDRESS_BUCKET: ("bucket", 20),
    ADDRESS_FILL_TARGET: ("fill_target", 20),
    ADDRESS_STEP: ("step", 10),
    ADDRESS_BASE_INIT: ("base_init", 14),
    ADDRESS_GAIN: ("gain", 4),
}

# test case files
RX_END = 0x80000
TX_END = 0x80000
CFG_END = 0xFFFFFFFF
CFG_PAUSE = 0xFFFFFFFE


def clamp(value, low, high):
    return max(low, min(high, value))


@dataclass
class Configuration:
    target: int = 3000
    bucket: int = 32768
    fill_target: int = 16384
    step: int = 64
    base_init: int = 7168
    gain: int = 4


@dataclass
class Record:
    precinct: int
    last_code_block: bool
    last_pass: bool
    empty: bool
    code_block: int
    pass_index: int
    zero_planes: int
    length: int
    distortion: int
    data: bytes = b""

    def header_words(self):
        first = (self.precinct & 3) << 14
        first |= int(self.last_code_block) << 13
        first |= int(self.last_pass) << 12
        first |= int(self.empty) << 11
        first |= (self.code_block & 0x3F) << 5
        first |= self.pass_index & 0x1F
        second = ((self.zero_planes & 0x1F) << 11) | (self.length & 0x7FF)
        return [first, second, (self.distortion >> 16) & 0xFFFF, self.distortion & 0xFFFF]

    def data_words(self):
        if self.empty:
            return []
        padded = bytes(self.data) + b"\x00"
        return [(padded[i] << 8) | padded[i + 1] for i in range(0, self.length, 2)]

    def words(self):
        return self.header_words() + self.data_words()


def decode_header(words):
    first, second, high, low = words
    return Record(
        precinct=first >> 14,
        last_code_block=bool(first >> 13 & 1),
        last_pass=bool(first >> 12 & 1),
        empty=bool(first >> 11 & 1),
        code_block=first >> 5 & 0x3F,
        pass_index=first & 0x1F,
        zero_planes=second >> 11,
        length=second & 0x7FF,
        distortion=(high << 16) | low,
    )


def data_word_count(record):
    if record.empty:
        return 0
    return (record.length + 1) // 2


# log and slope

def log_value(x):
    position = x.bit_length() - 1
    fraction = ((x << 8) >> position) & 0xFF
    return 256 * position + fraction


def slope(distortion, length):
    if distortion == 0:
        return 0
    if length == 0:
        return SLOPE_LIMIT
    return log_value(distortion) - log_value(length) + SLOPE_OFFSET


# record parser

@dataclass
class CodeBlock:
    index: int
    zero_planes: int
    passes: list = field(default_factory=list)
    data: bytearray = field(default_factory=bytearray)
    open: bool = True
    pass_rejected: bool = False


@dataclass
class Precinct:
    number: int
    code_blocks: list = field(default_factory=list)
    closed_by_number: bool = False
    receive_drop: bool = False
    limit: bool = False
    seen_last_code_block: bool = False
    accepted_bytes: int = 0
    end: int = 0

    def current_code_block(self):
        if self.code_blocks and self.code_blocks[-1].open:
            return self.code_blocks[-1]
        return None

    def highest_index(self):
        if self.code_blocks:
            return self.code_blocks[-1].index
        return -1


class RecordParser:
    def __init__(self):
        self.precinct = None
        self.closed = []

    def close_precinct(self, word_position):
        current = self.precinct.current_code_block()
        if current is not None:
            current.open = False
        self.precinct.closed_by_number = not self.precinct.seen_last_code_block
        self.precinct.end = word_position
        self.closed.append(self.precinct)
        self.precinct = None

    def record_rejected(self, record):
        if record.code_block >= CODE_BLOCKS:
            return True
        current = self.precinct.current_code_block()
        if current is not None and record.code_block == current.index:
            return False
        return record.code_block <= self.precinct.highest_index()

    def pass_accepted(self, code_block, record):
        if code_block.pass_rejected:
            return False
        if record.pass_index != len(code_block.passes):
            return False
        if self.precinct.accepted_bytes + record.length > PRECINCT_BYTE_LIMIT:
            return False
        return len(code_block.data) + record.length <= CODE_BLOCK_BYTE_LIMIT

    def take_record(self, record, data, header_position, last_position):
        if self.precinct is not None and record.precinct != self.precinct.number:
            self.close_precinct(header_position)
        if self.precinct is None:
            self.precinct = Precinct(record.precinct)
        precinct = self.precinct

        if self.record_rejected(record):
            precinct.limit = True
            return

        code_block = precinct.current_code_block()
        if code_block is None or code_block.index != record.code_block:
            if code_block is not None:
                code_block.open = False
            code_block = CodeBlock(record.code_block, record.zero_planes)
            precinct.code_blocks.append(code_block)
        if record.last_code_block:
            precinct.seen_last_code_block = True

        if not record.empty:
            if self.pass_accepted(code_block, record):
                code_block.passes.append((record.length, record.distortion))
                code_block.data += data[:record.length]
                precinct.accepted_bytes += record.length
            else:
                code_block.pass_rejected = True
                precinct.limit = True

        if record.last_pass:
            code_block.open = False
            if record.last_code_block:
                precinct.end = last_position
                self.closed.append(precinct)
                self.precinct = None


def parse_words(words):
    parser = RecordParser()
    position = 0
    while position + 4 <= len(words):
        record = decode_header(words[position:position + 4])
        count = data_word_count(record)
        data_words = words[position + 4:position + 4 + count]
        if len(data_words) < count:
            break
        data = bytearray()
        for word in data_words:
            data += bytes([word >> 8, word & 0xFF])
        last_position = position + 3 + count
        parser.take_record(record, bytes(data), position, last_position)
        position = last_position + 1
    return parser.closed, parser.precinct


# hull tracker

@dataclass
class HullEntry:
    length: int
    distortion: int
    slope: int
    count: int


def build_hull(code_block, words_before):
    stack = []
    length = 0
    distortion = 0
    limited = False
    reserved = CODE_BLOCKS - 1 - code_block.index
    for count, (pass_length, pass_distortion) in enumerate(code_block.passes, 1):
        length += pass_length
        distortion = min(distortion + pass_distortion, DISTORTION_CEILING)
        # the first comparison takes the slope unit's value, also when the distortion sum saturates
        segment = slope(pass_distortion, pass_length)
        while stack and segment >= stack[-1].slope:
            stack.pop()
            below = stack[-1] if stack else HullEntry(0, 0, 0, 0)
            segment = slope(distortion - below.distortion, length - below.length)
        if words_before + len(stack) + 1 + reserved > BANK_WORDS:
            limited = True
            break
        stack.append(HullEntry(length, distortion, segment, count))
    return stack, limited


def lane_thresholds(base, step, num_lanes):
    return [clamp(base + (k - num_lanes // 2) * step, 1, SLOPE_LIMIT) for k in range(num_lanes)]


def slope_level(value, thresholds):
    return sum(1 for threshold in thresholds if threshold <= value)


def window(stack, thresholds):
    levels = [slope_level(entry.slope, thresholds) for entry in stack]
    survivors = []
    for i, entry in enumerate(stack):
        last = i == len(stack) - 1
        if levels[i] >= 1 and (last or levels[i + 1] < levels[i]):
            survivors.append((entry, levels[i]))
    return survivors


@dataclass
class StoredEntry:
    last: bool
    level: int
    length: int
    count: int
    code_block: int
    zero_planes: int
    written: int


def track_precinct(precinct, thresholds):
    entries = []
    totals = [0] * len(thresholds)
    limited = False
    for code_block in precinct.code_blocks:
        stack, refused = build_hull(code_block, len(entries))
        limited = limited or refused
        survivors = window(stack, thresholds)
        previous_length = 0
        for entry, level in survivors:
            step_length = entry.length - previous_length
            previous_length = entry.length
            for k, threshold in enumerate(thresholds):
                if entry.slope >= threshold:
                    totals[k] += step_length
        written = len(code_block.data)
        if not survivors:
            entries.append(StoredEntry(True, 0, 0, 0, code_block.index, code_block.zero_planes, written))
            continue
        for i, (entry, level) in enumerate(survivors):
            last = i == len(survivors) - 1
            entries.append(StoredEntry(last, level, entry.length, entry.count, code_block.index,
                                       code_block.zero_planes, written))
    assert len(entries) <= BANK_WORDS
    return entries, totals, limited


# rate controller

class RateController:
    def __init__(self, configuration=None, num_lanes=NUM_LANES):
        self.configuration = configuration or Configuration()
        self.num_lanes = num_lanes
        self.pending = None
        self.reset_state()

    def reset_state(self):
        self.fullness = 0
        self.offset = 0
        self.base = self.configuration.base_init

    def thresholds(self):
        return lane_thresholds(self.base, self.configuration.step, self.num_lanes)

    def end_precinct(self, totals):
        configuration = self.configuration
        thresholds = self.thresholds()
        chosen = self.num_lanes - 1
        for k in range(self.num_lanes):
            if self.fullness + totals[k] - configuration.target <= configuration.bucket:
                chosen = k
                break
        self.fullness = clamp(self.fullness + totals[chosen] - configuration.target, 0, FULLNESS_CEILING)
        error = self.fullness - configuration.fill_target
        self.offset = clamp(self.offset + (error >> configuration.gain), OFFSET_LOW, OFFSET_HIGH)
        self.base = clamp(thresholds[chosen] + self.offset, 1, SLOPE_LIMIT)
        if self.pending is not None:
            self.configuration = self.pending
            self.pending = None
            self.reset_state()
        return chosen, thresholds[chosen]


# truncation scan

@dataclass
class Summary:
    received: bool = False
    included: bool = False
    count: int = 0
    zero_planes: int = 0
    kept: int = 0
    written: int = 0


def truncation_scan(entries, chosen):
    summaries = [Summary() for _ in range(CODE_BLOCKS)]
    for entry in entries:
        summary = summaries[entry.code_block]
        summary.received = True
        summary.zero_planes = entry.zero_planes
        summary.written = entry.written
        if entry.level > chosen:
            summary.included = True
            summary.kept = entry.length
            summary.count = entry.count
    return summaries


# packet header

class BitWriter:
    def __init__(self):
        self.data = bytearray()
        self.current = 0
        self.filled = 0
        self.capacity = 8

    def put(self, bit):
        self.current = (self.current << 1) | bit
        self.filled += 1
        if self.filled == self.capacity:
            self.emit()

    def put_value(self, value, width):
        for position in range(width - 1, -1, -1):
            self.put(value >> position & 1)

    def emit(self):
        self.data.append(self.current)
        self.capacity = 7 if self.current == 0xFF else 8
        self.current = 0
        self.filled = 0

    def finish(self):
        if self.filled:
            self.current <<= self.capacity - self.filled
            self.emit()
        if self.data and self.data[-1] == 0xFF:
            self.data.append(0x00)
        return bytes(self.data)


class TagTree:
    LEAVES = GRID * GRID
    ROOT = LEAVES + 4

    def __init__(self, leaf_values):
        self.value = list(leaf_values) + [0] * 5
        for group in range(4):
            self.value[self.LEAVES + group] = min(self.value[leaf] for leaf in self.group_leaves(group))
        self.value[self.ROOT] = min(self.value[self.LEAVES:self.ROOT])
        self.low = [0] * (self.ROOT + 1)
        self.known = [False] * (self.ROOT + 1)

    @staticmethod
    def group_leaves(group):
        row = (group // 2) * 2
        column = (group % 2) * 2
        return [(row + i) * GRID + column + j for i in range(2) for j in range(2)]

    @staticmethod
    def path(leaf):
        row = leaf // GRID
        column = leaf % GRID
        group = (row // 2) * 2 + column // 2
        return [TagTree.ROOT, TagTree.LEAVES + group, leaf]

    def encode(self, leaf, threshold, writer):
        low = 0
        for node in self.path(leaf):
            if low > self.low[node]:
                self.low[node] = low
            else:
                low = self.low[node]
            while low < threshold:
                if low >= self.value[node]:
                    if not self.known[node]:
                        writer.put(1)
                        self.known[node] = True
                    break
                writer.put(0)
                low += 1
            self.low[node] = low


def put_pass_count(count, writer):
    if count == 1:
        writer.put(0)
    elif count == 2:
        writer.put_value(0b10, 2)
    elif count <= 5:
        writer.put_value(0b11, 2)
        writer.put_value(count - 3, 2)
    else:
        writer.put_value(0b1111, 4)
        writer.put_value(count - 6, 5)


def put_length(kept, count, writer):
    bits = LBLOCK_START + count.bit_length() - 1
    missing = max(kept.bit_length() - bits, 0)
    for _ in range(missing):
        writer.put(1)
    writer.put(0)
    writer.put_value(kept, bits + missing)


def packet_header(summaries):
    writer = BitWriter()
    if not any(summary.included for summary in summaries):
        writer.put(0)
        return writer.finish()
    writer.put(1)
    for subband in range(SUBBANDS):
        cells = summaries[subband * TagTree.LEAVES:(subband + 1) * TagTree.LEAVES]
        inclusion = TagTree([0 if cell.included else 1 for cell in cells])
        zero_planes = TagTree([cell.zero_planes if cell.received else 0 for cell in cells])
        for leaf, cell in enumerate(cells):
            inclusion.encode(leaf, 1, writer)
            if not cell.included:
                continue
            zero_planes.encode(leaf, cell.zero_planes + 1, writer)
            put_pass_count(cell.count, writer)
            put_length(cell.kept, cell.count, writer)
    return writer.finish()


def packet_body(precinct, summaries):
    body = bytearray()
    for code_block in precinct.code_blocks:
        summary = summaries[code_block.index]
        if summary.included:
            body += code_block.data[:summary.kept]
    return bytes(body)


# output frame

def frame_words(number, flags, chosen, packet):
    closed_by_number, receive_drop, limit = flags
    first = (number & 3) << 14
    first |= int(closed_by_number) << 13
    first |= int(receive_drop) << 12
    first |= int(limit) << 11
    first |= (chosen & 0x1F) << 6
    words = [first, len(packet)]
    padded = packet + b"\x00"
    for i in range(0, len(packet), 2):
        words.append((padded[i] << 8) | padded[i + 1])
    return words


@dataclass
class PrecinctResult:
    number: int
    flags: tuple
    thresholds: list
    totals: list
    chosen: int
    chosen_threshold: int
    entries: list
    summaries: list
    header: bytes
    body: bytes
    words: list


def run_precincts(precincts, updates=(), num_lanes=NUM_LANES, controller=None):
    controller = controller or RateController(num_lanes=num_lanes)
    waiting = sorted(updates, key=lambda update: update[0])
    results = []
    for precinct in precincts:
        # The model has no cycles, so an update counts at a precinct's end when it arrives before the
        # precinct's last record. The chip applies it in the controller's base stage, 5 cycles after the
        # end-of-precinct marker in Release 1.2 and 6 in Release 1.1, and its marker leaves a cycle after
        # the last survivor in Release 1.2 and after the walk in Release 1.1. The thresholds that the
        # model gives the next precinct are valid in the chip at most 8 cycles after the last point in
        # Release 1.2, and 8 cycles after the marker in Release 1.1. The cases keep updates clear of
        # precinct ends, where both releases agree.
        while waiting and waiting[0][0] < precinct.end:
            controller.pending = waiting.pop(0)[1]
        thresholds = controller.thresholds()
        entries, totals, limited = track_precinct(precinct, thresholds)
        chosen, chosen_threshold = controller.end_precinct(totals)
        summaries = truncation_scan(entries, chosen)
        header = packet_header(summaries)
        body = packet_body(precinct, summaries)
        flags = (precinct.closed_by_number, precinct.receive_drop, precinct.limit or limited)
        words = frame_words(precinct.number, flags, chosen, header + body)
        results.append(PrecinctResult(precinct.number, flags, thresholds, totals, chosen,
                                      chosen_threshold, entries, summaries, header, body, words))
    return results


# ring frames

def apply_ring_frames(frames, registers):
    commits = []
    for frame in frames:
        if not frame >> 31:
            continue
        address = frame >> 24 & 0x7F
        data = frame & 0xFFFFFF
        if address in REGISTER_FIELDS:
            name, width = REGISTER_FIELDS[address]
            registers = replace(registers, **{name: data & ((1 << width) - 1)})
        elif address == ADDRESS_UPDATE:
            commits.append(registers)
    return registers, commits


def configuration_updates(initial_frames, timed_frames):
    registers, commits = apply_ring_frames(initial_frames, Configuration())
    updates = [(-1, commit) for commit in commits]
    for receive_line, frames in timed_frames:
        registers, commits = apply_ring_frames(frames, registers)
        updates += [(receive_line, commit) for commit in commits]
    return updates


def run_chip(receive_lines, updates=(), num_lanes=NUM_LANES):
    words = []
    line_of_word = []
    for line, (valid, start, data) in enumerate(receive_lines):
        if valid:
            words.append(data)
            line_of_word.append(line)
    precincts, unfinished = parse_words(words)
    for precinct in precincts:
        precinct.end = line_of_word[precinct.end]
    results = run_precincts(precincts, updates, num_lanes)
    return results, unfinished


# file formats

def read_hex_lines(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def read_receive(path):
    lines = []
    for value in read_hex_lines(path):
        if value == RX_END:
            break
        lines.append((value >> 17 & 1, value >> 16 & 1, value & 0xFFFF))
    return lines


def read_configuration(path):
    values = read_hex_lines(path)
    initial = []
    timed = []
    position = 0
    while position < len(values) and values[position] not in (CFG_END, CFG_PAUSE):
        initial.append(values[position])
        position += 1
    while position < len(values) and values[position] == CFG_PAUSE:
        receive_line = values[position + 1]
        position += 2
        frames = []
        while values[position] not in (CFG_END, CFG_PAUSE):
            frames.append(values[position])
            position += 1
        timed.append((receive_line, frames))
    return initial, timed


def transmit_lines(results):
    lines = []
    for result in results:
        for i, word in enumerate(result.words):
            lines.append((int(i == 0) << 16) | word)
    return lines


def main():
    parser = argparse.ArgumentParser(description="expected transmit words for a receive stream")
    parser.add_argument("receive")
    parser.add_argument("configuration", nargs="?")
    parser.add_argument("--lanes", type=int, default=NUM_LANES)
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()

    updates = []
    if arguments.configuration:
        updates = configuration_updates(*read_configuration(arguments.configuration))
    results, unfinished = run_chip(read_receive(arguments.receive), updates, arguments.lanes)

    if arguments.verbose:
        for result in results:
            print(f"// precinct {result.number} flags {result.flags} lane {result.chosen} "
                  f"threshold {result.chosen_threshold} entries {len(result.entries)} "
                  f"header {len(result.header)} body {len(result.body)}")
    for line in transmit_lines(results):
        print(f"{line:05x}")
    print(f"{TX_END:05x}")
    if unfinished is not None:
        print(f"// precinct {unfinished.number} was not closed", file=sys.stderr)


if __name__ == "__main__":
    main()

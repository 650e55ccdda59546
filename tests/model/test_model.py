#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import gunnel_model as model


def bits_of(action):
    writer = model.BitWriter()
    sent = []
    writer.put = lambda bit: sent.append(bit)
    action(writer)
    return "".join(str(bit) for bit in sent)


def test_log():
    assert model.log_value(1) == 0
    assert model.log_value(2) == 256
    assert model.log_value(3) == 384
    assert model.log_value(255) == 2046
    assert model.log_value(0x180) == 2176
    assert model.log_value(0x12345678) == 7203
    assert model.log_value(0xFFFFFFFF) == 8191


def test_slope():
    assert model.slope(0, 5) == 0
    assert model.slope(0, 0) == 0
    assert model.slope(7, 0) == 16383
    assert model.slope(4096, 1) == 7168
    assert model.slope(3000, 12) == 6135
    assert model.slope(1, 8191) == 769
    assert model.slope(0xFFFFFFFF, 1) == 12287


def test_hull():
    code_block = model.CodeBlock(0, 0, passes=[(10, 40960), (10, 10240), (10, 20480)])
    stack, limited = model.build_hull(code_block, 0)
    assert not limited
    assert [(e.length, e.distortion, e.slope, e.count) for e in stack] == [
        (10, 40960, 7168, 1), (30, 71680, 6816, 3)]

    thresholds = model.lane_thresholds(7168, 64, 16)
    assert thresholds[0] == 6656 and thresholds[8] == 7168 and thresholds[15] == 7616
    survivors = model.window(stack, thresholds)
    assert [(entry.length, level) for entry, level in survivors] == [(10, 9), (30, 3)]

    precinct = model.Precinct(0, code_blocks=[code_block])
    entries, totals, limited = model.track_precinct(precinct, thresholds)
    assert totals == [30] * 3 + [10] * 6 + [0] * 7
    assert [(e.last, e.level, e.length, e.count) for e in entries] == [(False, 9, 10, 1), (True, 3, 30, 3)]


def test_equal_slope_pops():
    code_block = model.CodeBlock(0, 0, passes=[(10, 40960), (10, 40960)])
    stack, limited = model.build_hull(code_block, 0)
    assert [(e.length, e.distortion, e.slope, e.count) for e in stack] == [(20, 81920, 7168, 2)]


def test_saturated_distortion():
    passes = [(100, 1 << 31), (200, 1 << 31), (50, 1 << 31), (30, 1 << 20)]
    stack, limited = model.build_hull(model.CodeBlock(0, 0, passes=passes), 0)
    ceiling = (1 << 32) - 1
    assert [(e.length, e.distortion, e.slope, e.count) for e in stack] == [
        (100, 1 << 31, 10352, 1), (350, ceiling, 9995, 3), (380, ceiling, 7968, 4)]


def test_tag_tree():
    values = [1, 3, 2, 2,
              2, 2, 2, 3,
              4, 4, 0, 1,
              4, 5, 1, 1]
    tree = model.TagTree(values)
    assert tree.value[16:] == [1, 2, 4, 0, 0]
    sequence = [(0, 2, "1011"), (1, 4, "001"), (10, 1, "11"), (4, 3, "01"), (8, 2, "00"), (8, 5, "0011")]
    for leaf, threshold, expected in sequence:
        assert bits_of(lambda writer: tree.encode(leaf, threshold, writer)) == expected, (leaf, threshold)


def test_pass_counts():
    expected = {1: "0", 2: "10", 3: "1100", 4: "1101", 5: "1110", 6: "111100000", 32: "111111010"}
    for count, code in expected.items():
        assert bits_of(lambda writer: model.put_pass_count(count, writer)) == code, count


def test_lengths():
    assert bits_of(lambda writer: model.put_length(5, 1, writer)) == "0101"
    assert bits_of(lambda writer: model.put_length(0, 1, writer)) == "0000"
    assert bits_of(lambda writer: model.put_length(8, 1, writer)) == "101000"
    assert bits_of(lambda writer: model.put_length(40, 4, writer)) == "10101000"
    assert bits_of(lambda writer: model.put_length(8188, 4, writer)) == "1" * 8 + "0" + "1111111111100"


def test_stuffing():
    writer = model.BitWriter()
    writer.put_value(0xFF, 8)
    assert writer.finish() == bytes([0xFF, 0x00])

    writer = model.BitWriter()
    writer.put_value(0xFFFF, 16)
    assert writer.finish() == bytes([0xFF, 0x7F, 0x80])


def single_summary(count, kept):
    summaries = [model.Summary() for _ in range(model.CODE_BLOCKS)]
    summaries[0] = model.Summary(True, True, count, 0, kept, kept)
    return summaries


def test_header():
    assert model.packet_header([model.Summary() for _ in range(model.CODE_BLOCKS)]) == bytes([0x00])
    assert model.packet_header(single_summary(1, 5)) == bytes([0xFE, 0x50, 0x00])
    assert model.packet_header(single_summary(2, 5)) == bytes([0xFF, 0x0A, 0x00])


def test_rate_controller():
    configuration = model.Configuration(target=1000, bucket=500, fill_target=101, step=64, base_init=7168, gain=2)
    controller = model.RateController(configuration, num_lanes=16)
    totals = [2000 - 200 * k for k in range(16)]
    assert controller.end_precinct(totals) == (3, 6848)
    assert (controller.fullness, controller.offset, controller.base) == (400, 74, 6922)
    assert controller.end_precinct([0] * 16) == (0, 6410)
    assert (controller.fullness, controller.offset, controller.base) == (0, 48, 6458)
    assert controller.end_precinct([5000] * 16) == (15, 6458 + 7 * 64)


def test_frame():
    data = bytes([0xB0, 0xB1, 0xB2, 0xB3, 0xB4])
    record = model.Record(1, True, True, False, 0, 0, 0, 5, 20480, data)
    lines = [(1, int(i == 0), word) for i, word in enumerate(record.words())]
    assert [word for valid, start, word in lines] == [0x7000, 0x0005, 0x0000, 0x5000, 0xB0B1, 0xB2B3, 0xB400]
    results, unfinished = model.run_chip(lines)
    assert unfinished is None
    assert results[0].words == [0x4000, 0x0008, 0xFE50, 0x00B0, 0xB1B2, 0xB3B4]


def test_refused_records():
    records = [
        model.Record(2, False, False, False, 3, 0, 1, 4, 1 << 20, bytes(4)),
        model.Record(2, False, False, False, 3, 2, 1, 4, 1 << 19, bytes(4)),
        model.Record(2, False, True, False, 3, 1, 1, 4, 1 << 19, bytes(4)),
        model.Record(2, False, True, False, 1, 0, 1, 4, 1 << 20, bytes(4)),
        model.Record(2, True, True, False, 60, 0, 1, 4, 1 << 20, bytes(4)),
        model.Record(3, True, True, True, 5, 0, 4, 0, 0),
    ]
    words = [word for record in records for word in record.words()]
    precincts, unfinished = model.parse_words(words)
    assert unfinished is None
    first, second = precincts
    assert (first.closed_by_number, first.limit) == (True, True)
    assert [(block.index, len(block.passes)) for block in first.code_blocks] == [(3, 1)]
    assert (second.closed_by_number, second.limit) == (False, False)
    assert [(block.index, block.zero_planes, block.passes) for block in second.code_blocks] == [(5, 4, [])]


def test_bank_limit():
    thresholds = model.lane_thresholds(7168, 64, 16)
    slopes = [7700] + [(thresholds[level - 1] + thresholds[level]) // 2 for level in range(15, 0, -1)]
    passes = []
    for value in slopes:
        target = value - model.SLOPE_OFFSET + model.log_value(4)
        passes.append((4, (256 + target % 256) << (target // 256 - 8)))
    precinct = model.Precinct(0, code_blocks=[model.CodeBlock(index, 0, passes=list(passes)) for index in range(48)])
    entries, totals, limited = model.track_precinct(precinct, thresholds)
    assert limited
    assert len(entries) == 256
    counts = [sum(1 for entry in entries if entry.code_block == index) for index in range(48)]
    assert counts[:13] == [16] * 13
    assert counts[13] == 256 - (47 - 13) - 13 * 16
    assert counts[14:] == [1] * 34


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
    print(f"{len(tests)} model tests passed")


if __name__ == "__main__":
    main()

# Reference model self-tests

import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import block
import page_codec
import throughput
from block import Beat, Row
from casefile import COUNT_NAMES, read_case
from gen_cases import plan_long_runs
from ordering import OrderError, Scheduler, check_order, page_spans
from page_codec import (ColumnConfig, PageFormatError, Segment, ceil_div, decode_page,
                        decode_values, encode_hybrid, encode_page, leb128, pack_bits,
                        parse_header, plan_hybrid)

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                     "tests", "cases")
CASE_NAMES = ("short", "widths", "groups", "interleave", "malformed", "overlong_header",
              "tlast_late", "disabled", "workload")


def only(column, config):
    """Schema with one enabled column and the others disabled."""
    schema = [ColumnConfig(False, 8, False, False, c) for c in range(8)]
    schema[column] = config
    return schema


def page_beats(page):
    beats = page.beats
    return [Beat(page.column, k == len(beats) - 1, data) for k, data in enumerate(beats)]


# hand-computed encodings

def test_leb128_examples():
    assert leb128(1) == b"\x01"
    assert leb128(127) == b"\x7f"
    assert leb128(300) == b"\xac\x02"
    assert leb128(16384) == b"\x80\x80\x01"
    assert leb128(4, 3) == b"\x84\x80\x00"


def test_pack_bits_example():
    assert pack_bits([1, 2, 3], 3) == b"\xd1\x00"
    assert pack_bits([0xABCDEF01], 32) == b"\x01\xef\xcd\xab"


def test_hybrid_examples():
    # eight values 0 to 7 at width 3, as in the Parquet format description
    packed = Segment("packed", values=list(range(8)))
    assert encode_hybrid([packed], 3) == b"\x03\x88\xc6\xfa"
    rle = Segment("rle", value=0x1ABC, count=5)
    assert encode_hybrid([rle], 13) == b"\x0a\xbc\x1a"
    rle17 = Segment("rle", value=0x1FFFF, count=2)
    assert encode_hybrid([rle17], 17) == b"\x04\xff\xff\x01"
    assert decode_values(b"\x0a\xbc\x1a", 13, True, 5) == [0x1ABC] * 5
    assert decode_values(b"\x03\x88\xc6\xfa", 3, True, 6) == [0, 1, 2, 3, 4, 5]
    assert decode_values(b"\x84\x80\x00\x07", 3, True, 2) == [7, 7]


def test_rle_value_bits_above_width_ignored():
    assert decode_values(b"\x04\xfd", 3, True, 2) == [5, 5]
    assert decode_values(b"\x02\xff\xff\xfb", 20, True, 1) == [0xBFFFF]
    rle = Segment("rle", value=5, count=2, spare=0x1F)
    assert encode_hybrid([rle], 3) == b"\x04\xfd"


def test_header_over_three_bytes_rejected():
    try:
        decode_values(b"\x82\x80\x80\x00\x01", 1, True, 1)
    except PageFormatError:
        return
    raise AssertionError("a four-byte run header was accepted")


def test_plain_page_example():
    config = ColumnConfig(True, 4, False, False, 0)
    page = encode_page(0, config, [1, 2, 3], 0, True, random.Random(0))
    assert page.words[0] == 3 | 2 << 16 | 1 << 32
    assert page.words[1] == 0x0321
    assert len(page.words) == 2 and page.words_used == 2


def test_nullable_page_example():
    config = ColumnConfig(True, 8, False, True, 0)
    page = encode_page(0, config, [5, None, 7], 0, False, random.Random(0))
    assert page.words[:3] == [3 | 2 << 16, 0b101, 0x0705]
    assert page.words_used == 3 and len(page.words) == 4
    assert decode_page(page.words, config) == ([5, None, 7], False)


def test_all_null_page_has_no_stream():
    config = ColumnConfig(True, 12, True, True, 0)
    page = encode_page(0, config, [None] * 130, 0, True, random.Random(0))
    assert page.value_bytes == 0
    assert page.words_used == 3
    assert decode_page(page.words, config) == ([None] * 130, True)


def test_schema_register():
    config = ColumnConfig(True, 13, True, True, 5)
    assert config.register() == 0x5D9
    assert ColumnConfig.from_register(0x5D9) == config
    assert ColumnConfig(True, 32, False, False, 7).register() == 0x73F


# round trips

def test_round_trip_every_width():
    rng = random.Random(11)
    for width in range(1, 33):
        for hybrid in (False, True):
            for nullable in (False, True):
                config = ColumnConfig(True, width, hybrid, nullable, 0)
                count = rng.randint(1, 300)
                rows = []
                while len(rows) < count:
                    value = rng.getrandbits(width)
                    rows += [value] * rng.choice((1, 1, 2, 9, 40))
                rows = [None if nullable and rng.random() < 0.2 else v for v in rows[:count]]
                page = encode_page(0, config, rows, 0, True, rng,
                                   plan_options={"short_rle": 0.3, "header_pad_at": 1})
                assert decode_page(page.words, config) == (rows, True), (width, hybrid)


def test_plan_ends_in_padding_only():
    rng = random.Random(5)
    dense = [rng.getrandbits(6) for _ in range(203)]
    segments = plan_hybrid(dense, 6, rng, short_rle=0.2)
    for seg in segments[:-1]:
        assert seg.kind == "rle" or len(seg.values) % 8 == 0
    assert decode_values(encode_hybrid(segments, 6), 6, True, 203) == dense


def test_block_round_trip_through_scheduler():
    rng = random.Random(3)
    lanes = [5, 4, 0, 3, 0, 2, 1, 0]
    schema = [ColumnConfig(c not in (4, 7), w, h, n, lanes[c]) for c, (w, h, n) in enumerate(
        [(1, False, False), (32, True, False), (9, False, True), (17, True, True),
         (3, True, False), (24, False, False), (6, False, True), (2, True, True)])]
    enabled = [c for c in range(8) if schema[c].enable]
    data = {c: [None if schema[c].nullable and rng.random() < 0.3
                else rng.getrandbits(schema[c].width) for _ in range(333)] for c in range(8)}
    pages = {}
    for c in enabled:
        pages[c] = []
        start = 0
        while start < 333:
            count = min(rng.randint(20, 120), 333 - start)
            pages[c].append(encode_page(c, schema[c], data[c][start:start + count], start,
                                        start + count == 333, rng))
            start += count
    scheduler = Scheduler(pages)
    scheduler.run(rng, "random")
    assert check_order(schema, scheduler.beats) == []
    result = block.run(schema, scheduler.beats)
    assert len(result.rows) == 333
    assert result.pages_accepted == sum(len(p) for p in pages.values())
    for r, row in enumerate(result.rows):
        for c in range(8):
            value = data[c][r] if c in enabled else None
            assert (row.user >> c & 1) == (value is None)
            assert (row.data >> (32 * c) & 0xFFFFFFFF) == (value or 0)
        assert row.last == (r == 332)


# row assembly

def test_padded_pair_and_disabled_columns():
    config = ColumnConfig(True, 8, False, False, 3)
    schema = only(2, config)
    first = encode_page(2, config, [10, 11, 12], 0, True, random.Random(0))
    second = encode_page(2, config, [13, 14], 3, True, random.Random(0))
    result = block.run(schema, page_beats(first) + page_beats(second))
    assert result.rows == [
        Row(10 << 64, 0xFB, False), Row(11 << 64, 0xFB, False), Row(12 << 64, 0xFB, True),
        Row(13 << 64, 0xFB, False), Row(14 << 64, 0xFB, True)]


def test_group_of_one_row():
    config = ColumnConfig(True, 32, True, True, 0)
    schema = only(0, config)
    pages = [encode_page(0, config, [None], 0, True, random.Random(0)),
             encode_page(0, config, [0xFFFFFFFF], 1, True, random.Random(0))]
    result = block.run(schema, [b for p in pages for b in page_beats(p)])
    assert result.rows == [Row(0, 0xFF, True), Row(0xFFFFFFFF, 0xFE, True)]


def test_pair_spans_pages():
    config = ColumnConfig(True, 5, False, False, 0)
    schema = only(0, config)
    pages = [encode_page(0, config, [1], 0, False, random.Random(0)),
             encode_page(0, config, [2, 3, 4], 1, True, random.Random(0))]
    result = block.run(schema, [b for p in pages for b in page_beats(p)])
    assert [r.data for r in result.rows] == [1, 2, 3, 4]
    assert [r.last for r in result.rows] == [False, False, False, True]


def test_schema_with_shared_lane_rejected():
    schema = [ColumnConfig(True, 8, False, False, 0), ColumnConfig(True, 8, False, False, 0)] \
        + [ColumnConfig(False, 8, False, False, 0)] * 6
    try:
        block.check_schema(schema)
    except ValueError:
        return
    raise AssertionError("two enabled columns on one lane were accepted")


def test_enabled_column_past_the_lanes_rejected():
    assert block.LANES == 6
    high = ColumnConfig(True, 8, False, False, 6)
    block.check_schema(only(0, ColumnConfig(True, 8, False, False, 5)))
    block.check_schema(only(0, high), lanes=8)
    try:
        block.check_schema(only(0, high))
    except ValueError:
        return
    raise AssertionError("an enabled column on lane 6 was accepted with six lanes")


# errors

def two_column_stream(rows=9):
    configs = [ColumnConfig(True, 32, False, False, 0), ColumnConfig(True, 7, True, True, 1)]
    schema = configs + [ColumnConfig(False, 8, False, False, c) for c in range(2, 8)]
    rng = random.Random(9)
    pages = {c: [] for c in range(2)}
    for start in range(0, 3 * rows, rows):
        for c in range(2):
            values = [rng.getrandbits(configs[c].width) for _ in range(rows)]
            pages[c].append(encode_page(c, configs[c], values, start,
                                        start == 2 * rows, rng))
    return schema, pages


def test_early_tlast_stops_lane_at_last_pair():
    schema, pages = two_column_stream(17)
    good = page_beats(pages[0][0]) + page_beats(pages[1][0]) + page_beats(pages[1][1])
    bad = page_beats(pages[0][1])
    assert len(bad) == 3
    bad = bad[:1] + [Beat(0, True, bad[1].data)]
    after = page_beats(pages[0][2]) + page_beats(pages[1][2]) + [Beat(5, False, 0)]
    result = block.run(schema, good + bad + after)
    assert result.error and result.pages_dropped == 1
    assert result.pages_accepted == 3
    assert result.beats_discarded == len(after)
    assert result.fault_beat == len(good) + 1
    # column 0 holds rows 0 to 16, so the lone row 16 stays in its lane
    assert len(result.rows) == 16


def test_overlong_and_zero_row_headers():
    config = ColumnConfig(True, 32, False, True, 0)
    schema = only(0, config)
    for header in (20000, 0, 100 | 2100 << 16):
        beats = [Beat(0, False, header), Beat(0, False, 0), Beat(0, True, 0),
                 Beat(0, True, 1 | 4 << 16 | 1 << 32)]
        result = block.run(schema, beats)
        assert (result.pages_dropped, result.beats_discarded, result.pages_accepted) == (1, 3, 0)
        assert result.error and result.fault_beat == 0 and result.rows == []


def test_longest_page_accepted():
    config = ColumnConfig(True, 32, False, False, 0)
    page = encode_page(0, config, list(range(508)), 0, True, random.Random(0))
    assert page.words_used == 128
    result = block.run(only(0, config), page_beats(page))
    assert not result.error and len(result.rows) == 508
    longer = encode_page(0, config, list(range(509)), 0, True, random.Random(0))
    result = block.run(only(0, config), page_beats(longer))
    assert result.error and result.pages_dropped == 1


def test_missing_tlast():
    config = ColumnConfig(True, 16, False, False, 0)
    page = encode_page(0, config, list(range(20)), 0, True, random.Random(0))
    beats = page_beats(page)
    beats[-1] = Beat(0, False, beats[-1].data)
    beats.append(Beat(0, True, 0))
    result = block.run(only(0, config), beats)
    assert result.error and result.fault_beat == len(beats) - 2
    assert result.beats_discarded == 1 and result.pages_accepted == 0


def test_disabled_beats_are_discarded_without_error():
    config = ColumnConfig(True, 16, False, False, 0)
    page = encode_page(0, config, list(range(20)), 0, True, random.Random(0))
    stray = [Beat(3, False, 20000), Beat(3, True, 0), Beat(6, True, 0)]
    result = block.run(only(0, config), stray[:1] + page_beats(page) + stray[1:])
    assert not result.error and result.beats_discarded == 3 and len(result.rows) == 20


# ordering rules

def limit_order(shift=0):
    """A0 long 1-bit page, B 32-bit short pages, B2 right after A0's tlast."""
    rng = random.Random(4)
    a = ColumnConfig(True, 1, False, False, 0)
    b = ColumnConfig(True, 32, False, False, 1)
    schema = [a, b] + [ColumnConfig(False, 8, False, False, c) for c in range(2, 8)]
    pages = {0: [encode_page(0, a, [rng.getrandbits(1) for _ in range(4000)], 0, True, rng)],
             1: []}
    for start in range(0, 4000, 100):
        pages[1].append(encode_page(1, b, [rng.getrandbits(32) for _ in range(100)], start,
                                    start == 3900, rng))
    a0 = page_beats(pages[0][0])
    order = a0[:1] + page_beats(pages[1][0]) + page_beats(pages[1][1]) + a0[1:]
    order += [beat for page in pages[1][2:] for beat in page_beats(page)]
    if shift:
        b2 = order.pop(len(a0) + 2 * len(page_beats(pages[1][0])))
        order.insert(len(a0) + 2 * len(page_beats(pages[1][0])) - shift, b2)
    return schema, order


def test_order_at_the_limit_is_legal():
    schema, order = limit_order()
    assert check_order(schema, order) == []
    assert len(block.run(schema, order).rows) == 4000
    throughput.simulate(schema, order)


def test_order_checker_rejects_early_third_page():
    schema, order = limit_order(shift=1)
    problems = check_order(schema, order)
    assert problems and "page 2" in problems[0]


def test_order_checker_rejects_first_row_inversion():
    rng = random.Random(2)
    config = ColumnConfig(True, 8, False, False, 0)
    other = ColumnConfig(True, 8, False, False, 1)
    schema = [config, other] + [ColumnConfig(False, 8, False, False, c) for c in range(2, 8)]
    p0 = [encode_page(0, config, [1] * 50, 0, False, rng),
          encode_page(0, config, [2] * 50, 50, True, rng)]
    p1 = [encode_page(1, other, [3] * 100, 0, True, rng)]
    order = page_beats(p0[0]) + page_beats(p0[1]) + page_beats(p1[0])
    problems = check_order(schema, order)
    assert any("starts at beat" in p and "row 50" in p for p in problems)


def test_interleave_case_sits_at_the_limit():
    registers, beats, _, _ = read_case(os.path.join(CASES, "interleave"))
    schema = [ColumnConfig.from_register(v) for v in registers]
    a0_end = next(k for k, b in enumerate(beats) if b.dest == 0 and b.last)
    assert beats[a0_end + 1].dest == 1 and beats[0].dest == 0
    early = beats[:a0_end] + [beats[a0_end + 1], beats[a0_end]] + beats[a0_end + 2:]
    assert check_order(schema, beats) == []
    assert any("column 1 page 2" in p for p in check_order(schema, early))


def test_round_robin_order_hangs_the_lanes():
    rng = random.Random(6)
    a = ColumnConfig(True, 1, False, False, 0)
    b = ColumnConfig(True, 32, False, False, 1)
    schema = [a, b] + [ColumnConfig(False, 8, False, False, c) for c in range(2, 8)]
    order = []
    for k in range(4):
        order += page_beats(encode_page(0, a, [1] * 1000, 1000 * k, k == 3, rng))
        order += page_beats(encode_page(1, b, [2] * 100, 100 * k, False, rng))
    assert check_order(schema, order)
    try:
        throughput.simulate(schema, order, stall_limit=2000)
    except throughput.Stall:
        return
    raise AssertionError("the cycle model did not hang on a broken order")


def test_waiting_beat_lets_other_lanes_pass():
    rng = random.Random(8)
    a = ColumnConfig(True, 1, False, False, 0)
    b = ColumnConfig(True, 32, False, False, 1)
    schema = [a, b] + [ColumnConfig(False, 8, False, False, c) for c in range(2, 8)]
    order = []
    for k in range(3):
        order += page_beats(encode_page(0, a, [k % 2] * 200, 200 * k, k == 2, rng))
    for k in range(2):
        order += page_beats(encode_page(1, b, [7] * 300, 300 * k, k == 1, rng))
    assert throughput.simulate(schema, order, stall_limit=500).rows == 600
    entries = throughput.INGRESS_ENTRIES
    throughput.INGRESS_ENTRIES = 0
    try:
        throughput.simulate(schema, order, stall_limit=500)
    except throughput.Stall:
        return
    finally:
        throughput.INGRESS_ENTRIES = entries
    raise AssertionError("an in-order ingress did not hang behind the third page")


def test_scheduler_refuses_illegal_start():
    schema, order = limit_order()
    rng = random.Random(1)
    a = ColumnConfig(True, 8, False, False, 0)
    pages = {0: [encode_page(0, a, [1] * 10, 0, False, rng),
                 encode_page(0, a, [1] * 10, 10, True, rng)],
             1: [encode_page(1, a, [1] * 20, 0, True, rng)]}
    scheduler = Scheduler(pages)
    scheduler.send(1)
    try:
        scheduler.send(0)
        scheduler.send_page(0)
        scheduler.send(0)
    except OrderError:
        return
    raise AssertionError("the scheduler started a third page too early")


# staging ahead of page boundaries

def boundary_pages():
    """Two columns whose page starts lie 20 rows apart, one of them at an odd row."""
    return {0: [0, 120, 271], 1: [0, 140, 291]}


def one_row_a_cycle(start, count):
    return [start + row for row in range(count)]


def test_staging_deadlines_at_one_row_a_cycle():
    deadlines = throughput.staging_deadlines(boundary_pages(), one_row_a_cycle(500, 400))
    assert deadlines == {(0, 1): 588, (0, 2): 739, (1, 1): 608, (1, 2): 759}
    early = throughput.staging_deadlines({0: [0, 32, 33]}, one_row_a_cycle(500, 100))
    assert early == {(0, 1): 499, (0, 2): 501}


def test_staging_deadline_follows_a_stalled_row_port():
    rows = one_row_a_cycle(500, 400)
    rows[87:] = [cycle + 3 for cycle in rows[87:]]
    deadlines = throughput.staging_deadlines(boundary_pages(), rows)
    assert deadlines[0, 1] == 591 and deadlines[1, 1] == 611


def test_staging_at_the_limit_passes():
    rows = one_row_a_cycle(500, 400)
    staged = throughput.staging_deadlines(boundary_pages(), rows)
    assert throughput.late_pages(boundary_pages(), staged, rows) == []


def test_staging_a_cycle_late_is_flagged():
    rows = one_row_a_cycle(500, 400)
    staged = throughput.staging_deadlines(boundary_pages(), rows)
    staged[1, 2] += 1
    problems = throughput.late_pages(boundary_pages(), staged, rows)
    assert problems == ["column 1 page 2 from row 291 staged at 760, due at 759"]
    del staged[0, 1]
    assert len(throughput.late_pages(boundary_pages(), staged, rows)) == 2


def boundary_column(width, hybrid, nullable, seed):
    """Six pages of one column, the first of 120 rows and the others of 121 to 175."""
    rng = random.Random(seed)
    config = ColumnConfig(True, width, hybrid, nullable, 0)
    pages = []
    first = 0
    for k in range(6):
        count = 120 if k == 0 else rng.randint(121, 175)
        rows = [None if nullable and rng.random() < 0.5 else rng.getrandbits(width)
                for _ in range(count)]
        pages.append(encode_page(0, config, rows, first, k == 5, rng))
        first += count
    scheduler = Scheduler({0: pages})
    scheduler.run(rng, policy="sequential")
    return only(0, config), scheduler.beats


def test_page_turns_cost_no_cycle_in_any_class():
    for width, hybrid, nullable in ((17, False, False), (31, True, False), (9, False, True),
                                    (30, True, True), (32, True, True)):
        schema, beats = boundary_column(width, hybrid, nullable, width)
        estimate = throughput.simulate(schema, beats)
        assert estimate.window_start_row == 0, (width, hybrid, nullable)

        # The window also counts the cycle of the first decode, before any row is released.
        assert estimate.cycles - estimate.window_start_cycle == estimate.rows + 1

    # check that a page arriving late is seen as a wait
    schema, beats = boundary_column(30, True, True, 30)
    assert throughput.simulate(schema, beats, beat_interval=20).window_start_row > 0


# committed cases

def test_cases_match_model():
    for name in CASE_NAMES:
        directory = os.path.join(CASES, name)
        assert os.path.isdir(directory), f"case {name} is missing"
        registers, beats, rows, counts = read_case(directory)
        schema = [ColumnConfig.from_register(v) for v in registers]
        result = block.run(schema, beats)
        assert result.rows == rows, name
        assert counts["beats"] == len(beats) and counts["rows"] == len(rows), name
        assert (counts["pages_accepted"], counts["pages_dropped"], counts["beats_discarded"],
                counts["error"]) == (result.pages_accepted, result.pages_dropped,
                                     result.beats_discarded, int(result.error)), name
        assert check_order(schema, beats, allow_fault=bool(counts["error"])) == [], name
        assert len(counts) == len(COUNT_NAMES)


def test_cases_catch_unmasked_rle_value():
    # swap in a decoder without the mask
    masked = page_codec.rle_value
    page_codec.rle_value = lambda data, width: int.from_bytes(data, "little")
    try:
        for name in CASE_NAMES:
            if name == "workload":
                continue
            registers, beats, rows, _ = read_case(os.path.join(CASES, name))
            schema = [ColumnConfig.from_register(v) for v in registers]
            assert block.run(schema, beats).rows != rows, f"{name} passes without the mask"
    finally:
        page_codec.rle_value = masked


def test_long_run_plan_keeps_eight_values_a_run():
    rng = random.Random(8)
    cut = plan_long_runs([5] * 20 + [1, 2, 3], 4, rng)
    assert [(s.kind, s.count, len(s.values)) for s in cut] == [("rle", 15, 0), ("packed", 0, 8)]
    whole = plan_long_runs([5] * 10 + [1, 2, 3], 4, rng)
    assert [(s.kind, len(s.values), len(s.padding)) for s in whole] == [("packed", 13, 3)]
    for count in range(8, 300):
        dense = []
        while len(dense) < count:
            dense += [rng.getrandbits(6)] * rng.choice((1, 1, 3, 8, 30))
        dense = dense[:count]
        segments = plan_long_runs(dense, 6, rng)
        assert min(s.count if s.kind == "rle" else len(s.values) for s in segments) >= 8
        assert decode_values(encode_hybrid(segments, 6), 6, True, count) == dense


def hybrid_run_lengths(words, config):
    """Values carried by each run of a hybrid page, padding left out."""
    rows, value_bytes, _ = parse_header(words[0])
    bitmap_words = ceil_div(rows, 128) if config.nullable else 0
    dense = sum(bin(w).count("1") for w in words[1:1 + bitmap_words]) if config.nullable \
        else rows
    stream = b"".join(w.to_bytes(16, "little") for w in words[1 + bitmap_words:])[:value_bytes]
    position = 0
    lengths = []
    while sum(lengths) < dense:
        header = shift = 0
        while True:
            byte = stream[position]
            position += 1
            header |= (byte & 0x7F) << shift
            shift += 7
            if not byte & 0x80:
                break
        if header & 1:
            lengths.append(min(8 * (header >> 1), dense - sum(lengths)))
            position += (header >> 1) * config.width
        else:
            lengths.append(header >> 1)
            position += ceil_div(config.width, 8)
    return lengths


def test_workload_page_sets(directory=os.path.join(CASES, "workload")):
    registers, beats, _, _ = read_case(directory)
    schema = [ColumnConfig.from_register(v) for v in registers]
    enabled = [c for c in range(8) if schema[c].enable]
    spans, fault = page_spans(schema, beats)
    assert fault is None and len(enabled) == 6

    # check that every column cuts its pages at the same rows
    by_column = {c: [s for s in spans if s.column == c] for c in enabled}
    cuts = [(s.first_row, s.rows) for s in by_column[enabled[0]]]
    assert all([(s.first_row, s.rows) for s in by_column[c]] == cuts for c in enabled)
    assert {rows for _, rows in cuts} == {500} and len(cuts) == 24

    # check that a page set starts only once the set before it has ended
    sets = [[by_column[c][k] for c in enabled] for k in range(len(cuts))]
    for earlier, later in zip(sets[1:], sets[2:]):
        assert max(s.end for s in earlier) < min(s.start for s in later)
    assert min(s.start for s in sets[1]) < max(s.end for s in sets[0])

    # check that every hybrid run carries at least eight values
    for c in enabled:
        if not schema[c].hybrid:
            continue
        for span in by_column[c]:
            words = [w for b in beats[span.start:span.end + 1] if b.dest == c for w in b.words]
            lengths = hybrid_run_lengths(words, schema[c])
            assert min(lengths) >= 8, (c, span.first_row, min(lengths))

    # move a set 2 page ahead of the end of set 0, which breaks the ordering rules
    last = max(s.end for s in sets[0])
    quick = min(enabled, key=lambda c: by_column[c][1].end)
    first = by_column[quick][2].start
    assert by_column[quick][1].end < last
    early = beats[:last] + [beats[first]] + beats[last:first] + beats[first + 1:]
    assert check_order(schema, beats) == []
    assert any("page 2" in p for p in check_order(schema, early))


def main():
    tests = [(name, fn) for name, fn in sorted(globals().items())
             if name.startswith("test_") and callable(fn)]
    passed = failed = 0
    for name, fn in tests:
        try:
            fn()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"ok   {name}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

# Belfry-CPD case generator

import os
import random
import sys

import block
import throughput
from block import Beat, COLUMNS, Row
from casefile import write_case
from ordering import Scheduler, check_order
from page_codec import (ColumnConfig, MAX_PAGE_WORDS, Segment, ceil_div, encode_page, leb128,
                        plan_hybrid)

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPO, "tests", "cases")
SIZE_LIMIT = 3 * 1024 * 1024


class CaseError(Exception):
    pass


def column(width, hybrid=False, nullable=False, lane=0, enable=True):
    return ColumnConfig(enable, width, hybrid, nullable, lane)


def random_value(rng, width):
    pick = rng.random()
    if pick < 0.05:
        return (1 << width) - 1
    if pick < 0.08:
        return 0
    return rng.getrandbits(width)


def make_values(rng, width, count, style):
    if style == "random":
        return [random_value(rng, width) for _ in range(count)]
    if style == "constant":
        value = random_value(rng, width)
        return [value] * count
    if style != "runs":
        raise ValueError(style)
    out = []
    while len(out) < count:
        pick = rng.random()
        if pick < 0.3:
            out += [random_value(rng, width)] * rng.randint(8, 120)
        elif pick < 0.55:
            out += [random_value(rng, width)] * rng.randint(1, 2)
        else:
            out += [random_value(rng, width) for _ in range(rng.randint(8, 40))]
    return out[:count]


def make_presence(rng, count, style):
    if style == "none":
        return [True] * count
    if style == "sparse":
        return [rng.random() < 0.85 for _ in range(count)]
    if style == "all_null":
        return [False] * count
    if style != "stretches":
        raise ValueError(style)
    out = []
    while len(out) < count:
        length = rng.randint(1, 150)
        pick = rng.random()
        if pick < 0.3:
            out += [False] * length
        elif pick < 0.6:
            out += [True] * length
        else:
            out += [rng.random() < 0.5 for _ in range(length)]
    return out[:count]


def make_rows(rng, config, count, values="random", nulls="sparse"):
    presence = make_presence(rng, count, nulls if config.nullable else "none")
    dense = iter(make_values(rng, config.width, sum(presence), values))
    return [next(dense) if present else None for present in presence]


class Case:
    def __init__(self, name, seed, schema):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.schema = list(schema)
        self.groups = []
        self.data = {c: [] for c in range(COLUMNS)}
        self.pages = {c: [] for c in range(COLUMNS)}
        self.beats = []
        self.owners = []
        self.estimate = None
        self.window_start_row = 0
        self.measured = False
        self.malformed = False

    @property
    def enabled(self):
        return [c for c in range(COLUMNS) if self.schema[c].enable]

    def page_rng(self, column, first_row, rows):
        return random.Random(f"{self.seed}:{column}:{first_row}:{rows}")

    def add_group(self, count, values=None, nulls=None):
        """Draw one row group for every column, enabled or not."""
        self.groups.append(count)
        for c in range(COLUMNS):
            style_v = (values or {}).get(c, "runs" if self.schema[c].hybrid else "random")
            style_n = (nulls or {}).get(c, "sparse")
            self.data[c].append(make_rows(self.rng, self.schema[c], count, style_v, style_n))

    def encode(self, c, rows, first_row, group_last, plan=None, **extra):
        # Draw the RLE junk from a stream of its own, so the run plan, the cuts and
        # the order stay as they were without it.
        spare_rng = random.Random(f"{self.seed}:{c}:{first_row}:{len(rows)}:spare")
        return encode_page(c, self.schema[c], rows, first_row, group_last,
                           self.page_rng(c, first_row, len(rows)),
                           plan_options=plan, spare_rng=spare_rng, **extra)

    def fit(self, c, rows, first_row, group_last, plan=None):
        """Largest prefix of rows that makes a page of at most 128 words."""
        def fits(n):
            page = self.encode(c, rows[:n], first_row, group_last and n == len(rows), plan)
            return page.words_used <= MAX_PAGE_WORDS
        if fits(len(rows)):
            return len(rows)
        low, high = 1, len(rows) - 1
        while low < high:
            middle = (low + high + 1) // 2
            if fits(middle):
                low = middle
            else:
                high = middle - 1
        while not fits(low):
            low -= 1
        return low

    def paginate(self, c, sizes=None, plan=None, groups=None, first=()):
        """Cut a column's groups into pages.

        sizes gives the page size in rows as a (low, high) range, a callable,
        or None for pages as long as fit. A dict selects it by group. The
        pages of the call begin with the sizes in first.
        """
        first = list(first)
        first_row = sum(len(p.rows) for p in self.pages[c])
        for g, rows in enumerate(self.data[c]):
            if groups is not None and g not in groups:
                continue
            spec = sizes.get(g) if isinstance(sizes, dict) else sizes
            start = 0
            while start < len(rows):
                remaining = rows[start:]
                if first:
                    want = first.pop(0)
                elif spec == "even":
                    longest = self.fit(c, remaining, first_row, True, plan)
                    want = ceil_div(len(remaining), ceil_div(len(remaining), longest))
                elif spec is None:
                    want = len(remaining)
                elif callable(spec):
                    want = spec(self.rng, len(remaining))
                else:
                    want = self.rng.randint(*spec)
                want = min(want, len(remaining))
                count = self.fit(c, remaining[:want], first_row, want == len(remaining), plan)
                page = self.encode(c, remaining[:count], first_row,
                                   count == len(remaining), plan)
                self.pages[c].append(page)
                start += count
                first_row += count

    def expected_rows(self):
        """Rows taken straight from the drawn data, with no decoding."""
        rows = []
        for g, count in enumerate(self.groups):
            for r in range(count):
                data = 0
                user = 0
                for c in range(COLUMNS):
                    value = self.data[c][g][r] if self.schema[c].enable else None
                    if value is None:
                        user |= 1 << c
                    else:
                        data |= value << (32 * c)
                rows.append(Row(data, user, r == count - 1))
        return rows

    def expected_after_fault(self, owners, fault):
        """Rows and counters for an order whose beat at fault is malformed."""
        held = {c: 0 for c in self.enabled}
        accepted = 0
        discarded = len(self.beats) - fault - 1
        for beat, (c, index) in zip(self.beats[:fault], owners[:fault]):
            if c not in held:
                discarded += 1
            elif beat.last:
                held[c] += self.pages[c][index].row_count
                accepted += 1
        limit = min(held.values())
        count = base = 0
        for size in self.groups:
            for start in range(0, size, 2):
                end = base + min(start + 2, size)
                if end > limit:
                    break
                count = end
            base += size
        return self.expected_rows()[:count], accepted, discarded

    def scheduler(self):
        return Scheduler({c: self.pages[c] for c in self.enabled})

    def sprinkle(self, beats, owner, low=0, high=None):
        """Insert beats, in their order, at random places of the order."""
        high = len(self.beats) if high is None else high
        places = sorted(self.rng.randint(low, high) for _ in beats)
        for offset, (place, beat) in enumerate(zip(places, beats)):
            self.beats.insert(place + offset, beat)
            self.owners.insert(place + offset, owner)

    def page_beats(self, c):
        return [Beat(c, k == len(p.beats) - 1, data)
                for p in self.pages[c] for k, data in enumerate(p.beats)]

    def check_spare_bits(self):
        odd = [c for c in self.enabled if self.schema[c].hybrid and self.schema[c].width % 8]
        if not odd:
            return
        if not any(seg.spare for c in odd for page in self.pages[c]
                   for seg in page.segments or ()):
            raise CaseError(f"{self.name}: no RLE value carries junk above its width")

    def finish(self, fault=None):
        self.check_spare_bits()
        problems = check_order(self.schema, self.beats, allow_fault=self.malformed)
        if problems:
            raise CaseError(f"{self.name}: ordering rules broken: {problems[:3]}")
        result = block.run(self.schema, self.beats)
        if fault is None:
            expected_rows = self.expected_rows()
            accepted = sum(len(self.pages[c]) for c in self.enabled)
            discarded = sum(1 for b in self.beats if not self.schema[b.dest].enable)
        else:
            expected_rows, accepted, discarded = self.expected_after_fault(self.owners, fault)
        if result.rows != expected_rows:
            mismatch = next((i for i, (a, b) in enumerate(zip(result.rows, expected_rows))
                             if a != b), min(len(result.rows), len(expected_rows)))
            raise CaseError(f"{self.name}: model rows differ from drawn rows at row "
                            f"{mismatch} ({len(result.rows)} against {len(expected_rows)})")
        if (result.error, result.fault_beat) != (self.malformed, fault):
            raise CaseError(f"{self.name}: ERROR {result.error} at beat {result.fault_beat}")
        if (result.pages_accepted, result.beats_discarded) != (accepted, discarded):
            raise CaseError(f"{self.name}: counters {result.pages_accepted}, "
                            f"{result.beats_discarded} against {accepted}, {discarded}")
        # take the lane write share left by decode reads, one beat in three cycles
        if not self.malformed:
            self.estimate = throughput.simulate(self.schema, self.beats, beat_interval=3)
            if self.measured:
                self.window_start_row = self.estimate.window_start_row
        counts = {
            "beats": len(self.beats),
            "rows": len(result.rows),
            "pages_accepted": result.pages_accepted,
            "pages_dropped": result.pages_dropped,
            "beats_discarded": result.beats_discarded,
            "error": int(result.error),
            "window_start_row": self.window_start_row,
            "reserved": 0,
        }
        size = write_case(os.path.join(CASES, self.name), self.name, self.schema,
                          self.beats, result.rows, counts)
        return counts, size


# short: one group of 9 rows, one page a column
def case_short():
    lanes = [0, 1, 2, 3, 0, 0, 4, 5]
    configs = [
        column(32), column(1, hybrid=True), column(7, nullable=True),
        column(16, hybrid=True, nullable=True), column(3, enable=False),
        column(13, hybrid=True, enable=False), column(24, nullable=True), column(5),
    ]
    schema = [ColumnConfig(s.enable, s.width, s.hybrid, s.nullable, lanes[c])
              for c, s in enumerate(configs)]
    case = Case("short", 8, schema)
    case.add_group(9)
    for c in range(COLUMNS):
        case.paginate(c)
    scheduler = case.scheduler()
    scheduler.run(case.rng, "sequential")
    case.beats, case.owners = scheduler.beats, scheduler.owners
    return case


# widths: both encodings at widths 1 and 32, pages not aligned across columns
def case_widths():
    lanes = [3, 0, 0, 1, 0, 2, 5, 4]
    configs = [
        column(1), column(17, hybrid=True, enable=False), column(32), column(32, hybrid=True),
        column(7, nullable=True, enable=False), column(13, hybrid=True, nullable=True),
        column(1, hybrid=True), column(3, nullable=True),
    ]
    schema = [ColumnConfig(s.enable, s.width, s.hybrid, s.nullable, lanes[c])
              for c, s in enumerate(configs)]
    case = Case("widths", 1, schema)
    case.add_group(701, nulls={5: "stretches"})
    sizes = {0: (150, 400), 1: (40, 180), 2: (60, 200), 3: (50, 160),
             4: (90, 260), 5: (70, 220), 6: (100, 300), 7: (120, 330)}
    for c in range(COLUMNS):
        plan = {"short_rle": 0.3} if schema[c].hybrid else None
        case.paginate(c, sizes[c], plan)

    # give one run of column 3 a three-byte header
    page = case.pages[3][1]
    page_rng = case.page_rng(3, page.first_row, page.row_count)
    segments = plan_hybrid(page.rows, 32, page_rng, short_rle=0.3, header_pad_at=2)
    case.pages[3][1] = encode_page(3, schema[3], page.rows, page.first_row, page.group_last,
                                   page_rng, segments=segments)

    scheduler = case.scheduler()
    scheduler.run(case.rng, "feed")
    case.beats, case.owners = scheduler.beats, scheduler.owners
    return case


# groups: groups of 1, 127, 128, 129, 200 and 65 rows
def case_groups():
    lanes = [5, 2, 0, 0, 1, 0, 4, 3]
    configs = [
        column(32), column(5, hybrid=True, nullable=True), column(12, nullable=True),
        column(1, nullable=True, enable=False), column(20, hybrid=True),
        column(8, nullable=True, enable=False), column(16, hybrid=True, nullable=True),
        column(2),
    ]
    schema = [ColumnConfig(s.enable, s.width, s.hybrid, s.nullable, lanes[c])
              for c, s in enumerate(configs)]
    case = Case("groups", 2, schema)
    sizes = [1, 127, 128, 129, 200, 65]
    nulls = [
        {},
        {1: "stretches", 2: "all_null", 6: "stretches"},
        {2: "all_null", 3: "none", 5: "none"},
        {1: "all_null", 3: "all_null", 6: "none"},
        {1: "stretches", 2: "stretches", 5: "none", 6: "stretches"},
        {1: "none", 3: "stretches", 5: "all_null", 6: "all_null"},
    ]
    for count, group_nulls in zip(sizes, nulls):
        case.add_group(count, nulls=group_nulls)
    page_sizes = {0: (40, 130), 1: (30, 200), 2: None, 3: (60, 128), 4: (20, 90),
                  5: (100, 200), 6: (50, 129), 7: None}
    for c in range(COLUMNS):
        case.paginate(c, {g: page_sizes[c] for g in range(len(sizes))} | {4: None}
                      if c == 0 else page_sizes[c], {"short_rle": 0.3})

    # stretch the 200-row page of column 0 to 128 words with unused stream bytes
    index = next(i for i, p in enumerate(case.pages[0]) if p.first_row == 385)
    page = case.pages[0][index]
    slack = bytes(case.rng.getrandbits(8) for _ in range(127 * 16 - 4 * page.row_count))
    case.pages[0][index] = encode_page(0, schema[0], page.rows, page.first_row,
                                       page.group_last, case.page_rng(0, 385, 200),
                                       slack=slack)
    if case.pages[0][index].words_used != 128:
        raise CaseError("groups: the long page is not 128 words")

    scheduler = case.scheduler()
    scheduler.run(case.rng, "random")
    case.beats, case.owners = scheduler.beats, scheduler.owners
    return case


# interleave: the ordering rules at their limit, and a lane far ahead
def case_interleave():
    lanes = [3, 1, 4, 0, 0, 0, 2, 5]
    configs = [
        column(1, nullable=True), column(32), column(1, hybrid=True),
        column(4, hybrid=True, nullable=True), column(16, enable=False),
        column(9, nullable=True, enable=False), column(20, hybrid=True), column(3),
    ]
    schema = [ColumnConfig(s.enable, s.width, s.hybrid, s.nullable, lanes[c])
              for c, s in enumerate(configs)]
    a, b, c_long, d = 0, 1, 2, 3
    case = Case("interleave", 3, schema)
    groups = [8192, 600, 400]
    for count in groups:
        case.add_group(count, values={c_long: "constant"})

    # fill the 8192-row page of column A to exactly 128 words
    nulls = set(case.rng.sample(range(groups[0]), 192))
    case.data[a][0] = [None if r in nulls else case.rng.getrandbits(1)
                       for r in range(groups[0])]

    sizes = {
        a: None, b: {0: (80, 120), 1: None, 2: None}, c_long: None,
        d: {0: (100, 200), 1: (200, 200), 2: (20, 20)},
        4: None, 5: (300, 700), 6: (200, 600), 7: None,
    }
    for c in range(COLUMNS):
        case.paginate(c, sizes[c], {"short_rle": 0.2}, first=(96, 100) if c == b else ())
    if case.pages[a][0].words_used != 128 or case.pages[a][0].row_count != groups[0]:
        raise CaseError("interleave: page A0 is not one 128-word page")
    if case.pages[c_long][0].segments[0].count != groups[0]:
        raise CaseError("interleave: column C lacks its 8192-value run")

    # run the ordering rule to its limit at the start
    scheduler = case.scheduler()
    others = [c for c in case.enabled if c not in (a, b)]
    scheduler.send(a)
    scheduler.send_page(b)
    for c in others:
        scheduler.send_page(c)
    scheduler.send_page(b)
    for c in others:
        if case.pages[c][1].first_row < groups[0] and len(case.pages[c]) > 1 \
                and case.pages[c][1].first_row < case.pages[b][2].first_row:
            scheduler.send_page(c)
    scheduler.send_page(a)
    scheduler.send(b)
    scheduler.run(case.rng, "random", below=groups[0])

    # open the other columns' pages, then let lane D run ahead with two long pages
    for c in case.enabled:
        if c != d:
            scheduler.send(c)
    scheduler.send_page(d)
    scheduler.send_page(d)
    scheduler.run(case.rng, "random", below=groups[0] + groups[1])

    # send every other column of the last group, then D in one burst
    for c in case.enabled:
        if c != d:
            while c in scheduler.open or scheduler.can_start(c):
                scheduler.send_page(c)
    scheduler.run(case.rng, "sequential")
    case.beats, case.owners = scheduler.beats, scheduler.owners
    return case


def sprinkle_disabled(case, c, low=0, high=None, garbage=4):
    """Scatter a disabled column's pages and some stray beats over the order."""
    beats = case.page_beats(c)
    for _ in range(garbage):
        beats.insert(case.rng.randint(0, len(beats)),
                     Beat(c, case.rng.random() < 0.5, case.rng.getrandbits(256)))
    case.sprinkle(beats, (c, None), low, high)


# malformed: a page whose tlast comes early, with traffic after it
def case_malformed():
    lanes = [0, 1, 2, 3, 4, 5, 6, 3]
    configs = [
        column(10), column(3, hybrid=True, nullable=True), column(32, nullable=True),
        column(6, enable=False), column(18, hybrid=True), column(1, nullable=True),
        column(14, enable=False), column(24, hybrid=True),
    ]
    schema = [ColumnConfig(s.enable, s.width, s.hybrid, s.nullable, lanes[c])
              for c, s in enumerate(configs)]
    case = Case("malformed", 4, schema)
    for count in (300, 301, 300):
        case.add_group(count)
    for c in range(COLUMNS):
        case.paginate(c, (40, 160), {"short_rle": 0.2})
    scheduler = case.scheduler()
    scheduler.run(case.rng, "random")
    case.beats, case.owners = scheduler.beats, scheduler.owners

    # cut column 2's page that starts in the middle of group 1
    bad = next(i for i, p in enumerate(case.pages[2]) if p.first_row > 400)
    positions = [k for k, owner in enumerate(case.owners) if owner == (2, bad)]
    if len(positions) < 3:
        raise CaseError("malformed: the bad page is too short")
    cut = positions[len(positions) // 2]
    case.beats[cut] = Beat(2, True, case.beats[cut].data)
    for k in reversed(positions):
        if k > cut:
            del case.beats[k]
            del case.owners[k]

    sprinkle_disabled(case, 6)
    case.malformed = True
    fault = next(k for k, owner in enumerate(case.owners) if owner == (2, bad)
                 and case.beats[k].last)
    return case, fault


def small_fault_case(name, seed):
    lanes = [0, 1, 0, 2, 3, 0, 4, 5]
    schema = [ColumnConfig(e, w, h, n, lanes[c]) for c, (e, w, h, n) in enumerate([
        (True, 32, False, False), (True, 7, True, False), (False, 12, False, True),
        (True, 1, False, False), (True, 20, True, True), (False, 5, False, False),
        (True, 16, True, False), (True, 3, False, True)])]
    case = Case(name, seed, schema)
    case.add_group(40)
    case.add_group(40)
    for c in range(COLUMNS):
        case.paginate(c, (10, 40), {"short_rle": 0.3})
    scheduler = case.scheduler()
    scheduler.run(case.rng, "random")
    case.beats, case.owners = scheduler.beats, scheduler.owners
    case.malformed = True
    return case


def insert_page(case, position, column, words):
    beats = [Beat(column, k == len(words) // 2 - 1, words[2 * k] | words[2 * k + 1] << 128)
             for k in range(len(words) // 2)]
    case.beats[position:position] = beats
    case.owners[position:position] = [(column, None)] * len(beats)
    return position


# overlong_header: a page whose header gives 151 words
def case_overlong_header():
    case = small_fault_case("overlong_header", 5)
    position = 1 + next(k for k, (c, index) in enumerate(case.owners)
                        if c == 0 and case.beats[k].last
                        and case.pages[0][index].first_row >= 40)
    rows = [case.rng.getrandbits(32) for _ in range(600)]
    header = 600 | 2400 << 16
    words = [header] + [int.from_bytes(bytes(rows_bytes), "little") for rows_bytes in
                        (b"".join(v.to_bytes(4, "little") for v in rows[i:i + 4])
                         for i in range(0, 600, 4))] + [0]
    fault = insert_page(case, position, 0, words)
    return case, fault


# tlast_late: a page whose tlast comes two beats after its last beat
def case_tlast_late():
    case = small_fault_case("tlast_late", 6)
    page_index = next(i for i, p in enumerate(case.pages[0]) if p.first_row >= 40)
    positions = [k for k, owner in enumerate(case.owners) if owner == (0, page_index)]
    last = positions[-1]
    case.beats[last] = Beat(0, False, case.beats[last].data)
    extra = [Beat(0, False, case.rng.getrandbits(256)), Beat(0, True, case.rng.getrandbits(256))]
    case.beats[last + 1:last + 1] = extra
    case.owners[last + 1:last + 1] = [(0, None)] * 2
    return case, last


# disabled: two columns off, their beats mixed in
def case_disabled():
    # Column 2 is left on lane 7, which six lanes lack, and column 5 shares lane 4
    # with column 0. The apply must still pass, since it checks enabled columns only.
    lanes = [4, 0, 7, 2, 5, 4, 1, 3]
    configs = [
        column(8), column(21, hybrid=True), column(32, enable=False),
        column(11, nullable=True), column(2, hybrid=True, nullable=True),
        column(6, hybrid=True, enable=False), column(30), column(4, nullable=True),
    ]
    schema = [ColumnConfig(s.enable, s.width, s.hybrid, s.nullable, lanes[c])
              for c, s in enumerate(configs)]
    case = Case("disabled", 7, schema)
    case.add_group(250)
    case.add_group(251)
    for c in range(COLUMNS):
        case.paginate(c, (50, 200), {"short_rle": 0.2})
    scheduler = case.scheduler()
    scheduler.run(case.rng, "random")
    case.beats, case.owners = scheduler.beats, scheduler.owners
    sprinkle_disabled(case, 2)
    sprinkle_disabled(case, 5)

    # a disabled column's malformed page must not raise ERROR
    insert_page(case, len(case.beats) // 2, 5, [600 | 4000 << 16, 0])
    return case


def plan_long_runs(dense, width, rng, max_groups=16):
    """Split dense values into runs that each carry at least eight values."""
    segments = plan_hybrid(dense, width, rng, short_rle=0, min_rle=8, max_groups=max_groups)
    tail = segments[-1]
    if tail.kind == "packed" and len(tail.values) < 8 and len(segments) > 1:
        segments.pop()
        before = segments.pop()

        # fold the short tail into the run before it, keeping that run at eight or more
        if before.kind == "packed":
            values = before.values + tail.values
        elif before.count - (8 - len(tail.values)) >= 8:
            moved = 8 - len(tail.values)
            segments.append(Segment("rle", value=before.value, count=before.count - moved))
            values = [before.value] * moved + tail.values
        else:
            values = [before.value] * before.count + tail.values
        padding = [rng.getrandbits(width) for _ in range(ceil_div(len(values), 8) * 8 - len(values))]
        segments.append(Segment("packed", values=values, padding=padding))
    return segments


def short_runs(page):
    return [seg for seg in page.segments or ()
            if (seg.count if seg.kind == "rle" else len(seg.values)) < 8]


# workload: 12,000 rows in four groups of 3,000, cut into pages of 500 rows in
# every column, so the 32-bit plain column fills 126 words a page. Page k of
# every column makes page set k. Hybrid pages are planned with no run shorter
# than eight values, because a one-value RLE run may cost the decoder a cycle.
# The beats of a page set rotate over the columns in column order, and a
# column leaves the rotation when its page ends. Sets 0 and 1 share one
# rotation, in which a column goes on to its set 1 page once its set 0 page
# ends. Every later set starts only after the set before it has ended, which
# is stricter than the ordering rules need.
WORKLOAD_PAGE_ROWS = 500


def case_workload():
    configs = [
        column(32), column(16, hybrid=True), column(12, nullable=True),
        column(8, hybrid=True), column(5, nullable=True, enable=False),
        column(3, hybrid=True, enable=False), column(2), column(1, nullable=True),
    ]
    lanes = [1, 0, 3, 2, 0, 0, 5, 4]
    schema = [ColumnConfig(s.enable, s.width, s.hybrid, s.nullable, lanes[c])
              for c, s in enumerate(configs)]
    case = Case("workload", 9, schema)
    for _ in range(4):
        case.add_group(3000)

    # cut every column at the same rows
    for c in case.enabled:
        first_row = 0
        for rows in case.data[c]:
            for start in range(0, len(rows), WORKLOAD_PAGE_ROWS):
                chunk = rows[start:start + WORKLOAD_PAGE_ROWS]
                group_last = start + len(chunk) == len(rows)
                page_rng = case.page_rng(c, first_row, len(chunk))
                segments = None
                if schema[c].hybrid:
                    dense = [v for v in chunk if v is not None]
                    segments = plan_long_runs(dense, schema[c].width, page_rng)
                page = encode_page(c, schema[c], chunk, first_row, group_last, page_rng,
                                   segments=segments)
                if page.words_used > MAX_PAGE_WORDS:
                    raise CaseError(f"workload: column {c} page at row {first_row} "
                                    f"takes {page.words_used} words")
                if short_runs(page):
                    raise CaseError(f"workload: column {c} page at row {first_row} "
                                    f"has a run of fewer than eight values")
                case.pages[c].append(page)
                first_row += len(chunk)

    # rotate the beats of each page set over the columns
    sets = len(case.pages[case.enabled[0]])
    scheduler = case.scheduler()
    for first, end in [(0, 2)] + [(k, k + 1) for k in range(2, sets)]:
        pending = {c: end - first for c in case.enabled}
        while any(pending.values()):
            for c in case.enabled:
                if pending[c]:
                    scheduler.send(c)
                    if c not in scheduler.open:
                        pending[c] -= 1
    if not scheduler.done():
        raise CaseError("workload: pages left unsent")
    case.beats, case.owners = scheduler.beats, scheduler.owners
    case.measured = True
    return case


CASE_BUILDERS = [case_short, case_widths, case_groups, case_interleave, case_malformed,
                 case_overlong_header, case_tlast_late, case_disabled, case_workload]


def run_summary(case):
    """Count the hybrid run kinds and header sizes of the case's pages."""
    counts = {"rle1": 0, "rle2": 0, "rle_long": 0, "rle_junk": 0, "packed": 0, "padded": 0,
              "header2": 0, "header3": 0}
    for c in case.enabled:
        for page in case.pages[c]:
            for seg in page.segments or ():
                if seg.kind == "rle":
                    key = {1: "rle1", 2: "rle2"}.get(seg.count, "rle_long")
                    header = leb128(seg.count << 1, seg.header_bytes)
                    counts["rle_junk"] += bool(seg.spare)
                else:
                    key = "padded" if seg.padding else "packed"
                    header = leb128(len(seg.values) + 7 >> 3 << 1 | 1, seg.header_bytes)
                counts[key] += 1
                if len(header) > 1:
                    counts[f"header{len(header)}"] += 1
    return ", ".join(f"{k} {v}" for k, v in counts.items())


def main():
    total = 0
    for builder in CASE_BUILDERS:
        built = builder()
        case, fault = built if isinstance(built, tuple) else (built, None)
        counts, size = case.finish(fault)
        total += size
        print(f"case {case.name}: {counts['beats']} beats, {counts['rows']} rows, "
              f"accepted {counts['pages_accepted']}, dropped {counts['pages_dropped']}, "
              f"discarded {counts['beats_discarded']}, error {counts['error']}, "
              f"{size / 1024:.0f} KB", flush=True)
        print(f"  columns on lanes: " + ", ".join(f"{c} on {case.schema[c].lane}"
                                                   for c in case.enabled), flush=True)
        print(f"  hybrid runs: {run_summary(case)}", flush=True)
        if case.estimate:
            print(f"  cycle model: {case.estimate.cycles} cycles, window from row "
                  f"{case.estimate.window_start_row}, "
                  f"{case.estimate.rows_per_kcycle:.0f} rows per kcycle", flush=True)
    print(f"all cases: {total / 1024:.0f} KB")
    if total > SIZE_LIMIT:
        print("case data exceeds 3 MB", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

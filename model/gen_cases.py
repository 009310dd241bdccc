# Belfry-CPD case generator

import os
import random
import sys

import block
from block import Beat, COLUMNS, Row
from casefile import write_case
from ordering import Scheduler, check_order
from page_codec import ColumnConfig, MAX_PAGE_WORDS, encode_page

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
        self.window_start_row = 0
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
        return encode_page(c, self.schema[c], rows, first_row, group_last,
                           self.page_rng(c, first_row, len(rows)),
                           plan_options=plan, **extra)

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

    def paginate(self, c, sizes=None, plan=None, groups=None):
        """Cut a column's groups into pages of random sizes within sizes."""
        first_row = sum(len(p.rows) for p in self.pages[c])
        for g, rows in enumerate(self.data[c]):
            if groups is not None and g not in groups:
                continue
            start = 0
            while start < len(rows):
                remaining = rows[start:]
                if sizes is None:
                    want = len(remaining)
                elif callable(sizes):
                    want = sizes(self.rng, len(remaining))
                else:
                    want = self.rng.randint(*sizes)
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

    def scheduler(self):
        return Scheduler({c: self.pages[c] for c in self.enabled})

    def finish(self, expected_rows=None):
        problems = check_order(self.schema, self.beats, allow_fault=self.malformed)
        if problems:
            raise CaseError(f"{self.name}: ordering rules broken: {problems[:3]}")
        result = block.run(self.schema, self.beats)
        if expected_rows is None:
            expected_rows = self.expected_rows()
        if result.rows != expected_rows:
            mismatch = next((i for i, (a, b) in enumerate(zip(result.rows, expected_rows))
                             if a != b), min(len(result.rows), len(expected_rows)))
            raise CaseError(f"{self.name}: model rows differ from drawn rows at row "
                            f"{mismatch} ({len(result.rows)} against {len(expected_rows)})")
        if result.error != self.malformed:
            raise CaseError(f"{self.name}: ERROR is {result.error}")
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
    schema = [column(32), column(1, hybrid=True), column(7, nullable=True),
              column(16, hybrid=True, nullable=True), column(3), column(13, hybrid=True),
              column(24, nullable=True), column(5)]
    schema = [ColumnConfig(True, s.width, s.hybrid, s.nullable, c) for c, s in enumerate(schema)]
    case = Case("short", 8, schema)
    case.add_group(9)
    for c in range(COLUMNS):
        case.paginate(c)
    scheduler = case.scheduler()
    scheduler.run(case.rng, "sequential")
    case.beats = scheduler.beats
    return case


# widths: both encodings at widths 1 and 32, pages not aligned across columns
def case_widths():
    lanes = [3, 0, 7, 1, 6, 2, 5, 4]
    configs = [
        column(1), column(1, hybrid=True), column(32), column(32, hybrid=True),
        column(7, nullable=True), column(13, hybrid=True, nullable=True),
        column(17, hybrid=True), column(3, nullable=True),
    ]
    schema = [ColumnConfig(True, s.width, s.hybrid, s.nullable, lanes[c])
              for c, s in enumerate(configs)]
    case = Case("widths", 1, schema)
    case.add_group(701, nulls={5: "stretches"})
    sizes = {0: (150, 400), 1: (100, 300), 2: (60, 200), 3: (50, 160),
             4: (90, 260), 5: (70, 220), 6: (40, 180), 7: (120, 330)}
    for c in range(COLUMNS):
        plan = {"short_rle": 0.3} if schema[c].hybrid else None
        case.paginate(c, sizes[c], plan)

    # give one run of column 3 a three-byte header
    page = case.pages[3][1]
    page_rng = case.page_rng(3, page.first_row, page.row_count)
    from page_codec import plan_hybrid
    segments = plan_hybrid(page.rows, 32, page_rng, short_rle=0.3, header_pad_at=2)
    case.pages[3][1] = encode_page(3, schema[3], page.rows, page.first_row, page.group_last,
                                   page_rng, segments=segments)

    scheduler = case.scheduler()
    scheduler.run(case.rng, "feed")
    case.beats = scheduler.beats
    return case


CASE_BUILDERS = [case_short, case_widths]


def main():
    total = 0
    for builder in CASE_BUILDERS:
        case = builder()
        counts, size = case.finish()
        total += size
        print(f"case {case.name}: {counts['beats']} beats, {counts['rows']} rows, "
              f"accepted {counts['pages_accepted']}, dropped {counts['pages_dropped']}, "
              f"discarded {counts['beats_discarded']}, error {counts['error']}, "
              f"{size / 1024:.0f} KB", flush=True)
    print(f"all cases: {total / 1024:.0f} KB")
    if total > SIZE_LIMIT:
        print("case data exceeds 3 MB", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

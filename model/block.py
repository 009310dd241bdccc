# Belfry-CPD block model

from dataclasses import dataclass, field

from page_codec import (MAX_PAGE_WORDS, WORD_BITS, WORD_MASK, ceil_div, decode_page,
                        page_length, parse_header)

COLUMNS = 8
LANES = 6
VALUE_BITS = 32


@dataclass(frozen=True)
class Beat:
    dest: int
    last: bool
    data: int

    @property
    def words(self):
        return self.data & WORD_MASK, self.data >> WORD_BITS & WORD_MASK


@dataclass(frozen=True)
class Row:
    data: int
    user: int
    last: bool


@dataclass
class Result:
    rows: list
    pages_accepted: int
    pages_dropped: int
    beats_discarded: int
    error: bool
    fault_beat: int = None
    committed: dict = field(default_factory=dict)


def check_schema(schema, lanes=LANES):
    if len(schema) != COLUMNS:
        raise ValueError("schema needs eight columns")
    used = set()
    for column, config in enumerate(schema):
        if not config.enable:
            continue
        if config.lane >= lanes:
            raise ValueError(f"column {column} on lane {config.lane} of {lanes}")
        if config.lane in used:
            raise ValueError(f"two enabled columns on lane {config.lane}")
        used.add(config.lane)


def ingress(schema, beats):
    """Apply the beat outcome table in arrival order.

    Returns the committed pages of each column (as lists of lane words) and
    the counters.
    """
    committed = {c: [] for c in range(COLUMNS)}
    open_pages = {}
    accepted = dropped = discarded = 0
    error = False
    fault_beat = None
    for index, beat in enumerate(beats):
        config = schema[beat.dest]
        if error or not config.enable:
            discarded += 1
            continue

        # start of a page
        state = open_pages.get(beat.dest)
        if state is None:
            header = beat.words[0]
            rows = parse_header(header)[0]
            length = page_length(header, config.nullable)
            if rows == 0 or length > MAX_PAGE_WORDS:
                dropped += 1
                error = True
                fault_beat = index
                continue
            state = {"expected": ceil_div(length, 2), "words": []}
            open_pages[beat.dest] = state

        # check the beat count against the header
        state["words"] += beat.words
        count = len(state["words"]) // 2
        if count < state["expected"] and not beat.last:
            continue
        del open_pages[beat.dest]
        if count == state["expected"] and beat.last:
            accepted += 1
            committed[beat.dest].append(state["words"])
        else:
            dropped += 1
            error = True
            fault_beat = index
    return committed, accepted, dropped, discarded, error, fault_beat


def column_pairs(pages, config):
    """Pair a column's decoded rows as the null expander does.

    Each pair is (even, odd, padded, group_last) with rows as (value, null).
    A row left without its partner at the end is not returned.
    """
    pairs = []
    half = None
    for words in pages:
        rows, group_last = decode_page(words, config)
        for k, value in enumerate(rows):
            row = (0, True) if value is None else (value, False)
            closes_group = group_last and k == len(rows) - 1
            if half is None:
                if closes_group:
                    pairs.append((row, (0, True), True, True))
                else:
                    half = row
            else:
                pairs.append((half, row, False, closes_group))
                half = None
    return pairs


def merge(schema, pairs):
    enabled = [c for c in range(COLUMNS) if schema[c].enable]
    if not enabled:
        return []
    released = min(len(pairs[c]) for c in enabled)
    reference = min(enabled, key=lambda c: schema[c].lane)
    rows = []
    for p in range(released):
        _, _, padded, group_last = pairs[reference][p]
        halves = (0,) if padded else (0, 1)
        for h in halves:
            data = 0
            user = 0
            for c in range(COLUMNS):
                if c not in enabled:
                    user |= 1 << c
                    continue
                value, null = pairs[c][p][h]
                if null:
                    user |= 1 << c
                else:
                    data |= value << (VALUE_BITS * c)
            rows.append(Row(data, user, group_last and h == halves[-1]))
    return rows


def run(schema, beats):
    check_schema(schema)
    committed, accepted, dropped, discarded, error, fault_beat = ingress(schema, beats)
    pairs = {c: column_pairs(committed[c], schema[c])
             for c in range(COLUMNS) if schema[c].enable}
    rows = merge(schema, pairs)
    return Result(rows, accepted, dropped, discarded, error, fault_beat, committed)

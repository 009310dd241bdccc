# DMA ordering rules

import bisect
from dataclasses import dataclass

from block import Beat, COLUMNS
from page_codec import MAX_PAGE_WORDS, ceil_div, page_length, parse_header


class OrderError(Exception):
    pass


@dataclass
class Span:
    column: int
    index: int
    first_row: int
    rows: int
    start: int
    end: int = None


def page_spans(schema, beats):
    """Find the pages of enabled columns in a beat order.

    Stops at the first malformed page, because the block discards every beat
    after it. Returns the spans and the index of the faulty beat (or None).
    """
    spans = []
    open_spans = {}
    next_row = [0] * COLUMNS
    count = [0] * COLUMNS
    expected = [0] * COLUMNS
    for position, beat in enumerate(beats):
        config = schema[beat.dest]
        if not config.enable:
            continue
        span = open_spans.get(beat.dest)
        if span is None:
            header = beat.words[0]
            rows = parse_header(header)[0]
            length = page_length(header, config.nullable)
            if rows == 0 or length > MAX_PAGE_WORDS:
                return spans, position
            index = sum(1 for s in spans if s.column == beat.dest)
            span = Span(beat.dest, index, next_row[beat.dest], rows, position)
            spans.append(span)
            open_spans[beat.dest] = span
            next_row[beat.dest] += rows
            count[beat.dest] = 0
            expected[beat.dest] = ceil_div(length, 2)
        count[beat.dest] += 1
        if count[beat.dest] < expected[beat.dest] and not beat.last:
            continue
        if count[beat.dest] != expected[beat.dest] or not beat.last:
            return spans, position
        span.end = position
        del open_spans[beat.dest]
    return spans, None


def check_order(schema, beats, allow_fault=False):
    """Return a list of broken ordering rules (empty when the order is legal)."""
    spans, fault = page_spans(schema, beats)
    problems = []
    if fault is not None and not allow_fault:
        problems.append(f"malformed page at beat {fault}")
    if fault is None:
        for span in spans:
            if span.end is None:
                problems.append(f"column {span.column} page {span.index} never ends")

    # pages enter in order of their first row
    highest = -1
    for span in sorted(spans, key=lambda s: s.start):
        if span.first_row < highest:
            problems.append(
                f"column {span.column} page {span.index} (row {span.first_row}) "
                f"starts at beat {span.start} after a page from row {highest}")
        highest = max(highest, span.first_row)

    # a third page waits for every page begun before the lane's newer page
    by_column = {}
    for span in spans:
        by_column.setdefault(span.column, []).append(span)
    for column, own in by_column.items():
        for previous, current in zip(own, own[1:]):
            for other in spans:
                if other.first_row >= previous.first_row:
                    continue
                if other.end is None or other.end >= current.start:
                    problems.append(
                        f"column {column} page {current.index} starts at beat "
                        f"{current.start} before column {other.column} page "
                        f"{other.index} (row {other.first_row}) has ended")
    return problems


class Scheduler:
    """Build a legal beat order from the pages of each column."""

    def __init__(self, pages):
        self.pages = {c: list(p) for c, p in pages.items() if p}
        self.sorted = sorted(((page.first_row, c, i)
                              for c, column_pages in self.pages.items()
                              for i, page in enumerate(column_pages)))
        self.rank = {(c, i): k for k, (_, c, i) in enumerate(self.sorted)}
        self.first_rows = [row for row, _, _ in self.sorted]
        self.started = [False] * len(self.sorted)
        self.ended = [False] * len(self.sorted)
        self.ended_prefix = 0
        self.unstarted = 0
        self.next_page = {c: 0 for c in self.pages}
        self.open = {}
        self.beats = []
        self.owners = []
        self.last_dest = None

    def done(self):
        return all(self.next_page[c] == len(p) for c, p in self.pages.items()) \
            and not self.open

    def can_start(self, column):
        if column in self.open or self.next_page[column] >= len(self.pages[column]):
            return False
        index = self.next_page[column]
        page = self.pages[column][index]
        while self.unstarted < len(self.started) and self.started[self.unstarted]:
            self.unstarted += 1
        if page.first_row != self.first_rows[self.unstarted]:
            return False
        if index == 0:
            return True
        previous = self.pages[column][index - 1].first_row
        needed = bisect.bisect_left(self.first_rows, previous)
        return self.ended_prefix >= needed

    def candidates(self):
        return sorted(set(self.open) | {c for c in self.pages if self.can_start(c)})

    def send(self, column, count=1):
        for _ in range(count):
            if column not in self.open:
                if not self.can_start(column):
                    raise OrderError(f"column {column} cannot start a page now")
                index = self.next_page[column]
                self.next_page[column] += 1
                self.started[self.rank[(column, index)]] = True
                self.open[column] = [index, 0]
            index, sent = self.open[column]
            page = self.pages[column][index]
            beats = page.beats
            last = sent == len(beats) - 1
            self.beats.append(Beat(column, last, beats[sent]))
            self.owners.append((column, index))
            self.last_dest = column
            if last:
                del self.open[column]
                self.ended[self.rank[(column, index)]] = True
                while self.ended_prefix < len(self.ended) and self.ended[self.ended_prefix]:
                    self.ended_prefix += 1
                return
            self.open[column][1] += 1

    def send_page(self, column):
        index = self.open[column][0] if column in self.open else self.next_page[column]
        self.send(column, len(self.pages[column][index].beats))

    def ready_row(self, column, lookahead):
        """Row from which the column's next page is worth sending.

        That is once its lane has freed a half (the first row of the page
        before), and no sooner than lookahead rows before the page is due.
        """
        index = self.open[column][0] if column in self.open else self.next_page[column]
        page = self.pages[column][index]
        free = self.pages[column][index - 1].first_row if index >= 2 else 0
        return max(free, page.first_row - lookahead)

    def progress(self, column):
        """Row up to which the column's sent beats reach, as a fraction of its page."""
        if column in self.open:
            index, sent = self.open[column]
        else:
            index, sent = self.next_page[column], 0
        if index >= len(self.pages[column]):
            return float("inf")
        page = self.pages[column][index]
        return page.first_row + page.row_count * sent / len(page.beats)

    def run(self, rng, policy="random", below=None, lookahead=600):
        """Send beats until every page is sent, or every page below a row."""
        while not self.done():
            choices = self.candidates()
            if below is not None:
                choices = [c for c in choices if c in self.open
                           or self.pages[c][self.next_page[c]].first_row < below]
                if not choices:
                    return
            if not choices:
                raise OrderError("no column can send")
            if policy == "sequential":
                column = min(self.open) if self.open else choices[0]
            elif policy == "random":
                column = rng.choice(choices)
            elif policy == "ready":
                column = min(choices, key=lambda c: (self.ready_row(c, lookahead),
                                                     c == self.last_dest, rng.random()))
            elif policy == "feed":
                others = [c for c in choices if c != self.last_dest] or choices
                column = min(others, key=lambda c: (self.progress(c), rng.random()))
            else:
                raise ValueError(policy)
            self.send(column)

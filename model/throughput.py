# Ingress and lane cycle model

from dataclasses import dataclass

from block import COLUMNS
from page_codec import ceil_div, page_length, parse_header

WINDOW_ROWS = 128
STAGING_LEAD_ROWS = 32
INGRESS_ENTRIES = 4


class Stall(Exception):
    pass


@dataclass
class LanePage:
    rows: int
    committed: bool = False
    decoded: int = 0


@dataclass
class Estimate:
    cycles: int
    rows: int
    window_start_row: int
    window_start_cycle: int
    rows_per_kcycle: float
    lead: dict


def simulate(schema, beats, stall_limit=5000, beat_interval=2):
    """Run the beat order through a cycle model of the ingress and lanes.

    The model keeps the rules that bound throughput and can hang the block:
    an ingress that takes one beat a cycle and passes one a cycle to the
    lanes, where a beat whose lane cannot take it waits in one of four
    entries while beats of other lanes go past it, one beat every two cycles
    into a lane, two page halves a lane, one decoded row a cycle within a
    window of 128 rows past the release point, and one released row a cycle
    once every enabled lane holds it. Pipeline latency is left out. A page turn
    costs no cycle in either encoding, with or without nulls, as in the RTL,
    and the cycle that an RLE run of one value may cost is left out too.
    Raises Stall when no beat or row moves for stall_limit cycles.
    """
    enabled = [c for c in range(COLUMNS) if schema[c].enable]
    pages_left = {c: 0 for c in enabled}
    rows_total = {c: 0 for c in enabled}
    open_rows = {}
    for beat in beats:
        if beat.dest not in pages_left:
            continue
        if beat.dest not in open_rows:
            open_rows[beat.dest] = True
            pages_left[beat.dest] += 1
            rows_total[beat.dest] += parse_header(beat.words[0])[0]
        if beat.last:
            del open_rows[beat.dest]
    total = min(rows_total.values()) if enabled else 0

    buffers = {c: [] for c in enabled}
    filling = {c: None for c in enabled}
    last_write = {c: -2 for c in enabled}
    decoded = {c: 0 for c in enabled}
    lead = {c: 0 for c in enabled}
    released = 0
    head = 0
    waiting = []
    cycle = 0
    idle = 0
    start_row = start_cycle = 0
    while released < total:
        moved = False

        # release one row when every lane holds it
        if all(decoded[c] > released for c in enabled):
            released += 1
            moved = True

        # decode one row a lane
        for c in enabled:
            buffer = buffers[c]
            if buffer and buffer[0].committed and decoded[c] - released < WINDOW_ROWS:
                buffer[0].decoded += 1
                decoded[c] += 1
                lead[c] = max(lead[c], decoded[c] - released)
                moved = True
                if buffer[0].decoded == buffer[0].rows:
                    buffer.pop(0)
                    pages_left[c] -= 1

        # note the last cycle at which a lane waits for its next page
        if any(pages_left[c] and not (buffers[c] and buffers[c][0].committed)
               for c in enabled):
            start_row, start_cycle = released, cycle + 1

        # pass one beat to its lane: the head beat first, then the oldest waiting beat
        def lane_takes(beat):
            c = beat.dest
            if cycle - last_write[c] < beat_interval:
                return False
            page = filling[c]
            if page is None:
                if len(buffers[c]) >= 2:
                    return False
                page = LanePage(parse_header(beat.words[0])[0])
                page.beats = ceil_div(page_length(beat.words[0], schema[c].nullable), 2)
                page.written = 0
                buffers[c].append(page)
                filling[c] = page
            page.written += 1
            last_write[c] = cycle
            if beat.last:
                page.committed = True
                filling[c] = None
            return True

        passed = taken = False
        if head < len(beats):
            beat = beats[head]
            if beat.dest not in buffers:
                taken = True
            elif all(w.dest != beat.dest for w in waiting) and lane_takes(beat):
                taken = passed = True
        if not passed:
            for k, beat in enumerate(waiting):
                if all(w.dest != beat.dest for w in waiting[:k]) and lane_takes(beat):
                    waiting.pop(k)
                    passed = True
                    break
        if head < len(beats) and not taken and len(waiting) < INGRESS_ENTRIES:
            waiting.append(beats[head])
            taken = True
        if taken:
            head += 1
        moved = moved or passed or taken

        cycle += 1
        idle = 0 if moved else idle + 1
        if idle > stall_limit:
            raise Stall(f"no progress after cycle {cycle - idle}, "
                        f"beat {head} of {len(beats)} with {len(waiting)} waiting, "
                        f"row {released} of {total}")
    window = cycle - start_cycle
    rate = 1000.0 * (released - start_row) / window if window else 0.0
    return Estimate(cycle, released, start_row, start_cycle, rate, lead)


def staging_deadlines(first_rows, row_cycles):
    """Latest edge at which each page after a column's first may be staged.

    first_rows gives each column's page first rows in stream order, and
    row_cycles the edge at which the row port accepted each row. The page that
    begins at row F is due one edge after row F - 33 is accepted, and a page
    that begins below row 33 is due before the first row. Returns a dict of
    edges by (column, page).
    """
    deadlines = {}
    for column, firsts in first_rows.items():
        for page, first in enumerate(firsts[1:], 1):
            anchor = first - STAGING_LEAD_ROWS - 1
            deadlines[column, page] = row_cycles[anchor] + 1 if anchor >= 0 else row_cycles[0] - 1
    return deadlines


def late_pages(first_rows, staged, row_cycles):
    """Pages staged after their deadline, or never, as readable lines."""
    problems = []
    for (column, page), due in sorted(staging_deadlines(first_rows, row_cycles).items()):
        edge = staged.get((column, page))
        if edge is None or edge > due:
            problems.append(f"column {column} page {page} from row {first_rows[column][page]} "
                            f"staged at {edge}, due at {due}")
    return problems

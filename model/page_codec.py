# Belfry-CPD page codec

from dataclasses import dataclass, field

WORD_BITS = 128
WORD_MASK = (1 << WORD_BITS) - 1
MAX_PAGE_WORDS = 128
MAX_HEADER_BYTES = 3


class PageFormatError(Exception):
    pass


@dataclass(frozen=True)
class ColumnConfig:
    enable: bool = False
    width: int = 32
    hybrid: bool = False
    nullable: bool = False
    lane: int = 0

    def register(self):
        return (int(self.enable) | (self.width - 1) << 1 | int(self.hybrid) << 6
                | int(self.nullable) << 7 | self.lane << 8)

    @classmethod
    def from_register(cls, value):
        return cls(enable=bool(value & 1), width=((value >> 1) & 31) + 1,
                   hybrid=bool(value >> 6 & 1), nullable=bool(value >> 7 & 1),
                   lane=value >> 8 & 7)


@dataclass
class Segment:
    """One hybrid run: an RLE run (value, count) or a bit-packed run."""
    kind: str
    value: int = 0
    count: int = 0
    values: list = field(default_factory=list)
    padding: list = field(default_factory=list)
    header_bytes: int = 0
    spare: int = 0


@dataclass
class Page:
    column: int
    first_row: int
    rows: list
    group_last: bool
    words: list
    value_bytes: int
    segments: list = None
    words_used: int = 0

    @property
    def row_count(self):
        return len(self.rows)

    @property
    def length(self):
        return len(self.words)

    @property
    def beats(self):
        return [self.words[i] | self.words[i + 1] << WORD_BITS
                for i in range(0, len(self.words), 2)]


def ceil_div(a, b):
    return -(-a // b)


# unsigned LEB128, padded with continuation bytes up to size
def leb128(value, size=0):
    out = bytearray()
    while True:
        byte = value & 0x7F
        value >>= 7
        more = value > 0 or len(out) + 1 < size
        out.append(byte | 0x80 if more else byte)
        if not more:
            return bytes(out)


def pack_bits(values, width):
    mask = (1 << width) - 1
    acc = 0
    shift = 0
    for value in values:
        acc |= (value & mask) << shift
        shift += width
    return acc.to_bytes(ceil_div(shift, 8), "little")


def encode_hybrid(segments, width):
    out = bytearray()
    value_size = ceil_div(width, 8)
    for seg in segments:
        if seg.kind == "rle":
            if seg.count < 1:
                raise ValueError("RLE run needs at least one value")
            header = leb128(seg.count << 1, seg.header_bytes)
            out += header
            out += (seg.value | seg.spare << width).to_bytes(value_size, "little")
        else:
            groups = ceil_div(len(seg.values), 8)
            padded = list(seg.values) + list(seg.padding)
            if len(padded) != groups * 8:
                raise ValueError("bit-packed run must fill its last group")
            header = leb128(groups << 1 | 1, seg.header_bytes)
            out += header
            out += pack_bits(padded, width)
        if len(header) > MAX_HEADER_BYTES:
            raise ValueError("run header longer than three bytes")
    return bytes(out)


def fill_spare_bits(segments, width, rng):
    # Junk is never zero, so that every RLE run checks the decoder's mask.
    spare_bits = 8 * ceil_div(width, 8) - width
    if not spare_bits:
        return
    for seg in segments:
        if seg.kind == "rle":
            seg.spare = rng.randint(1, (1 << spare_bits) - 1)


def plan_hybrid(dense, width, rng, short_rle=0.25, min_rle=8, max_groups=6,
                header_pad_at=None):
    """Split dense values into runs.

    Runs of min_rle or more equal values become RLE runs. Elsewhere a run of
    one or two values is sometimes sent as a short RLE run, and the rest is
    bit-packed in groups of eight. Only the final run can carry padding.
    """
    mask = (1 << width) - 1
    segments = []
    i = 0
    n = len(dense)
    while i < n:
        run = 1
        while i + run < n and dense[i + run] == dense[i]:
            run += 1
        if run >= min_rle:
            segments.append(Segment("rle", value=dense[i], count=run))
            i += run
        elif run >= 2 and rng.random() < 2 * short_rle:
            segments.append(Segment("rle", value=dense[i], count=2))
            i += 2
        elif rng.random() < short_rle:
            segments.append(Segment("rle", value=dense[i], count=1))
            i += 1
        else:
            take = 8 * rng.randint(1, max_groups)
            if i + take >= n:
                take = n - i
            values = dense[i:i + take]
            padding = [rng.getrandbits(width) & mask
                       for _ in range(ceil_div(take, 8) * 8 - take)]
            segments.append(Segment("packed", values=values, padding=padding))
            i += take
    if header_pad_at is not None and segments:
        segments[header_pad_at % len(segments)].header_bytes = MAX_HEADER_BYTES
    return segments


def encode_page(column_index, config, rows, first_row, group_last, rng,
                segments=None, plan_options=None, odd_fill=True, slack=b"", spare_rng=None):
    """Build the lane words of one page from its rows (None for null)."""
    width = config.width
    if not rows:
        raise ValueError("a page holds at least one row")
    if config.nullable:
        dense = [v for v in rows if v is not None]
    else:
        if any(v is None for v in rows):
            raise ValueError("null row in a column that is not nullable")
        dense = list(rows)
    if config.hybrid:
        if segments is None:
            segments = plan_hybrid(dense, width, rng, **(plan_options or {}))
        if spare_rng is not None:
            fill_spare_bits(segments, width, spare_rng)
        stream = encode_hybrid(segments, width)
    else:
        segments = None
        stream = pack_bits(dense, width)
    stream += slack

    # header word
    header = len(rows) | len(stream) << 16 | int(group_last) << 32
    words = [header]

    # definition bitmap
    if config.nullable:
        for base in range(0, len(rows), WORD_BITS):
            word = 0
            for bit, value in enumerate(rows[base:base + WORD_BITS]):
                if value is not None:
                    word |= 1 << bit
            words.append(word)

    # value stream
    for base in range(0, len(stream), 16):
        words.append(int.from_bytes(stream[base:base + 16], "little"))

    # fill the unused half of the last beat
    if len(words) % 2:
        words.append(rng.getrandbits(WORD_BITS) if odd_fill else 0)
        words_used = len(words) - 1
    else:
        words_used = len(words)
    return Page(column_index, first_row, list(rows), group_last, words, len(stream),
                segments, words_used)


def page_length(header, nullable):
    rows = header & 0xFFFF
    value_bytes = header >> 16 & 0xFFFF
    bitmap = ceil_div(rows, WORD_BITS) if nullable else 0
    return 1 + bitmap + ceil_div(value_bytes, 16)


def parse_header(header):
    return header & 0xFFFF, header >> 16 & 0xFFFF, bool(header >> 32 & 1)


class ByteReader:
    def __init__(self, data):
        self.data = data
        self.pos = 0

    def byte(self):
        if self.pos >= len(self.data):
            raise PageFormatError("value stream overrun")
        value = self.data[self.pos]
        self.pos += 1
        return value

    def take(self, count):
        if self.pos + count > len(self.data):
            raise PageFormatError("value stream overrun")
        chunk = self.data[self.pos:self.pos + count]
        self.pos += count
        return chunk


def unpack_bits(data, width, count):
    acc = int.from_bytes(data, "little")
    mask = (1 << width) - 1
    return [(acc >> (i * width)) & mask for i in range(count)]


def rle_value(data, width):
    return int.from_bytes(data, "little") & ((1 << width) - 1)


def decode_values(stream, width, hybrid, dense_count):
    if not hybrid:
        needed = ceil_div(dense_count * width, 8)
        if needed > len(stream):
            raise PageFormatError("plain stream shorter than its values")
        return unpack_bits(stream[:needed], width, dense_count)

    reader = ByteReader(stream)
    values = []
    while len(values) < dense_count:
        header = 0
        for index in range(MAX_HEADER_BYTES):
            byte = reader.byte()
            header |= (byte & 0x7F) << (7 * index)
            if not byte & 0x80:
                break
        else:
            raise PageFormatError("run header longer than three bytes")
        if header & 1:
            groups = header >> 1
            chunk = reader.take(groups * width)
            values += unpack_bits(chunk, width, groups * 8)
        else:
            count = header >> 1
            if count == 0:
                raise PageFormatError("RLE run of zero values")
            values += [rle_value(reader.take(ceil_div(width, 8)), width)] * count
    return values[:dense_count]


def decode_page(words, config):
    """Return (rows, group_last) where rows hold a value or None for null."""
    if not words:
        raise PageFormatError("empty page")
    rows, value_bytes, group_last = parse_header(words[0])
    length = page_length(words[0], config.nullable)
    if rows == 0 or length > MAX_PAGE_WORDS:
        raise PageFormatError("bad header")
    if len(words) < length:
        raise PageFormatError("page shorter than its header")
    bitmap_words = ceil_div(rows, WORD_BITS) if config.nullable else 0
    if config.nullable:
        present = [bool(words[1 + r // WORD_BITS] >> (r % WORD_BITS) & 1)
                   for r in range(rows)]
    else:
        present = [True] * rows
    stream = b"".join(w.to_bytes(16, "little")
                      for w in words[1 + bitmap_words:length])[:value_bytes]
    dense = decode_values(stream, config.width, config.hybrid, sum(present))
    dense_iter = iter(dense)
    return [next(dense_iter) if p else None for p in present], group_last

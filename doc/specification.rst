Belfry-CPD specification
========================

Belfry-CPD is the columnar page decoder and row assembler of the database
offload NIC. It takes encoded column pages on a 256-bit AXI4-Stream port,
stages each column in the SRAM of its own unpack lane, decodes one value per
cycle in every lane, and releases whole rows, in row order, on a 256-bit
AXI4-Stream port with a null bitmap in TUSER. Software sets up the columns
through an AHB-Lite slave on the fabric clock. The chip carries four copies
of the block, one for each query pipe.

The block is one flat level, ``belfry_cpd``, on ASAP7 at 1.1 GHz. It holds
``LANES`` unpack lanes, each with its lane SRAM (``fakeram_256x128``), and
four row banks (``fakeregfile_128x64``). ``LANES`` may be 6 to 8. The first
synthesis set it to 6, the count whose size comes nearest the planned one,
so the block has ten macros, and any six of the eight columns can be
enabled at once. At six lanes it synthesizes to about 56,000 cells, of which
about 13,600 are flops, against the earlier plan of 50,000 instances and
12,600 flops (see the run records of the lane count and of r18). The ports,
registers and handshakes are in :doc:`interface`, which is written to be
verified from. This document describes how the block works and derives its
sizes and budgets.

Normal operation
----------------

You first write the schema table over AHB: for each of the eight columns its
enable, value width (1 to 32 bits), encoding, nullable flag and lane. An
apply then copies the table into the core's shadow while the core is idle.
From then on the DMA engine sends pages, one column per page, with the column
number in ``pg_tdest``. The ingress looks up the column's lane and writes
the page into that lane's buffer. Once the page has arrived whole and its
length agrees with its header, the lane decodes it, expands its nulls and
writes pairs of consecutive rows into the row banks. The ordered merge
releases row *r* once every enabled lane holds it, and the row output sends
it to the filter engine.

A row group is a run of rows that every enabled column carries in the same
number. Each column's last page of the group carries the group-last flag, and
the row output raises ``row_tlast`` on the group's last row.

Page format
-----------

A page is a run of beats with one ``pg_tdest``, ended by ``pg_tlast``. A
beat holds two 128-bit lane words: word 0 in ``pg_tdata[127:0]`` and word 1
in ``pg_tdata[255:128]``. A page is at most 2 KB, which is 128 lane words or
64 beats, so that a lane buffer of 256 words holds two pages.

.. list-table:: Page layout in lane words
   :header-rows: 1

   * - words
     - content
   * - 0
     - header
   * - 1 to B
     - definition bitmap, B = ceil(rows / 128), only when the column is nullable
   * - B+1 to B+V
     - value stream, V = ceil(value_bytes / 16)
   * - last beat, word 1
     - padding when the page has an odd number of words (ignored)

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - rows
     - rows in this page, 1 to 65535
   * - 31:16
     - value_bytes
     - bytes of the value stream
   * - 32
     - group_last
     - this page ends the row group
   * - 127:33
     - reserved
     - written as 0, ignored

The page's length in lane words is L = 1 + B + V, and it must end with
``pg_tlast`` on beat ceil(L / 2). A page is malformed when L exceeds 128,
when ``rows`` is 0, when ``pg_tlast`` comes before that beat, or when it is
missing on that beat. The ingress then drops the page up to its ``pg_tlast``,
counts it in PAGES_DROPPED and sets the sticky ERROR state (see Errors).

The definition bitmap holds one bit a row, least significant bit first: bit
*r* of the page is bit r mod 128 of word 1 + r / 128. A set bit means that
the row has a value, and a clear bit that the row is null. The value stream
holds only the values of rows that are not null (the dense values), in row
order. Its bytes are little-endian across words: byte *k* is bits
8(k mod 16)+7 to 8(k mod 16) of word B+1+k/16. Values fill bytes least
significant bit first.

Encodings
~~~~~~~~~

Bitmap bits past the page's rows are written as 0. The padding word of an
odd-length last beat may hold any data. ``value_bytes`` may be larger than the
dense values need, and the bytes after the last dense value are ignored.

Encoding 0, plain bit-packed: the dense values follow each other at width
*w*, with no header.

Encoding 1, the RLE and bit-packed hybrid (as in the Parquet format): the
stream is a sequence of runs. Each run starts with a header *h*, an unsigned
LEB128 number of at most 3 bytes. When h is odd, h >> 1 groups of eight
values follow, bit-packed at width *w* in (h >> 1) * w bytes. When h is
even, the run repeats one value h >> 1 times (h >> 1 at least 1), and the
value follows in ceil(w / 8) bytes, little-endian. The bits of those bytes
above the width are ignored and may hold any value. Runs start on byte
boundaries. A header may use a longer LEB128 form than it needs, up to three
bytes, and its value is that of the bytes read. Values in the last bit-packed group beyond the page's dense count
are padding and are ignored. The decoder stops at the page's dense count,
which is ``rows`` for a column that is not nullable and the number of set
bitmap bits for one that is.

Row groups and pairs
~~~~~~~~~~~~~~~~~~~~

Within a row group, rows are numbered from 0 and paired as (0, 1), (2, 3)
and so on. Each pair of one column is a 64-bit word with the even row in bits
31:0 and the odd row in bits 63:32. When a group has an odd number of rows,
its last row closes its pair with a padding half, and the pair is flagged as
padded. The merge releases a padded pair as one row. The next group starts a
new pair. Every enabled column must carry the same number of rows in a group;
the block does not check this, and a mismatch gives undefined rows but no
hang of the ports' handshakes beyond what the missing rows imply.

Ordering rules for the DMA engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Beats of pages of different columns may interleave. Pages must enter in order
of their first row, and a column's page may start only after ``pg_tlast`` of
every page, of any column, whose first row precedes the first row of that
column's previous page. The second rule is needed because a lane holds two
pages: a third page of one column waits in the ingress until the lane's
older page is decoded, and that decoding needs the rows of
every other column up to the first row of the lane's newer page. The rule
guarantees that all those rows are already in the block. A sender that
breaks it can stall the ingress until a core reset.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - unit
     - count
     - function
   * - ``page_ingress``
     - 1
     - input register at the west edge, column lookup, page length check
       and four beat entries that drive the lanes
   * - ``unpack_lane``
     - LANES
     - one column: ``lane_buffer``, ``hybrid_decoder`` and ``null_expander``
   * - ``lane_buffer``
     - LANES
     - the 256x128 SRAM as two page halves, a one-beat write holding
       register, and the read arbiter
   * - ``hybrid_decoder``
     - LANES
     - bit window and value extraction, one value a cycle
   * - ``null_expander``
     - LANES
     - definition bitmap walk, nulls, pairing and the padded last pair
   * - ``row_crossbar``
     - 1
     - bus registers, per-lane skid buffers, and the arbiter of the two lanes
       of each bank write port
   * - ``row_bank``
     - 4
     - the 128x64 register file of two columns
   * - ``ordered_merge``
     - 1
     - pair counts, release, bank reads, null flags and the pop to each lane
   * - ``row_output``
     - 1
     - row assembly and the two-entry output slice at the east edge
   * - ``ahb_control``
     - 1
     - AHB-Lite slave, schema table, apply and snapshot handshakes
   * - wrappers
     -
     - ``lane_ram``, ``bank_ram``, ``clock_gate``, ``sync_bit``,
       ``reset_sync``

Ingress
~~~~~~~

``pg_tready`` is a registered room flag, so it never depends on
``pg_tdest``. A beat goes from the input register to the page check, where
it is looked up in the schema shadow and checked against its column's page
state (in a page or not, beat count, expected length from the header). A
beat for a lane then goes to the shared write bus, or waits in one of four
entries until its lane takes it. The beats of one column reach their lane in
order, and a beat that waits for its lane's SRAM port holds back no beat for
another lane. A lane accepts at most one beat every two cycles, because a
beat is two SRAM writes.

Each lane returns a registered ready and a soon flag, which is high while
the lane writes the last word of its beat. Such a lane is ready in the next
cycle unless a read takes its port. The write bus takes its next beat in
this order:

.. list-table:: Write bus order
   :header-rows: 1

   * - rank
     - beat
   * - 1
     - the checked beat, when its lane is ready and takes nothing in this
       cycle, or when it aborts its lane's page
   * - 2
     - the oldest waiting beat of such a lane
   * - 3
     - the bus beat that its lane did not take
   * - 4
     - the checked beat, then the oldest waiting beat, whose lane raises
       its soon flag
   * - 5
     - the oldest waiting beat of any other lane

A beat that goes to the bus before its lane is ready keeps a copy in an
entry until the lane takes it, so a higher rank can replace it on the bus.
Beats that rotate among lanes, two lanes included, are therefore taken at
one a cycle while no read delays their lanes, and the ingress then carries
256 bits a cycle.

The port takes a beat only while the input register, the page check and the
entries hold at most three beats together. Every beat inside the ingress
therefore finds a free entry, and the page check never waits for a lane.
While beats wait for busy lanes, ``pg_tready`` falls and the DMA engine
waits in turn. A first beat for a lane whose two page halves are both full
waits in its entry until the lane's older page is decoded (see Ordering
rules for the DMA engine).

While the core takes an apply, from its load cycle to the commit three
cycles later, the page check holds its beat and ``pg_tready`` is low. Beats
accepted before the load wait, and their page headers are parsed again from
the new shadow, so they are judged under the new schema once the apply
commits, or discarded if it is abandoned.

A beat for a disabled column, a beat that arrives while the schema shadow is
invalid, and every beat while the ERROR state is set, are accepted,
discarded and counted in BEATS_DISCARDED.

Lane buffer
~~~~~~~~~~~

The lane SRAM is single-ported, and reads have priority over writes. The
decoder's value reads go first, then the null expander's bitmap chunk reads,
and a beat write takes a cycle in which neither asks for the port. The pager
takes a page's header fields (rows, value bytes and the group-last flag)
from the page's first beat as the lane takes it, so a header costs no read. The decoder needs at most 40 bits a cycle (an RLE run
of one 32-bit value with a one-byte header), which is one value word every
four rows at most. The null expander reads one 16-bit bitmap chunk every 16
rows. Reads therefore take under 40 % of the port, and writes get at least
60 % of the cycles. The expander reads its third chunk ahead only in a cycle
in which no beat write waits.

Some value reads are decided by the decoder in the cycle before (see Decoder
and null expander). They take the port in the same order as the other value
reads, ahead of chunk reads and beat writes. Each replaces a
read that the decoder makes anyway (the word after the window, or the next
page's first word), so the budget above holds. A word that returns before
the decoder can use it is dropped and read again, which costs a port cycle.
Such a read can also take a cycle that a write would otherwise have had, and
the beat then waits a cycle longer.

A beat is written as two lane words at consecutive addresses, the low word
first. The lane takes the beat's low word into the write data register in
front of the macro and its high word into the holding register, with the
beat's address. A pending count holds the number of words still to be
written (2, 1 or 0). Each cycle without a read writes the next word, and
``wr_ready`` stays low while a word waits, so the lane accepts at most one
beat every two cycles and never more than it can hold.

The write data register is loaded from the pending count and ``wr_ready``
alone, never from the read requests of the cycle:

.. list-table:: Write data register
   :header-rows: 1

   * - pending count
     - write data register
   * - 0, ``wr_ready`` high
     - loads the low word of the write bus
   * - 2
     - holds the low word until it is written
   * - 1
     - loads the high word from the holding register in every cycle until
       it is written

The select does not wait for the decoder's request, because the request into
the lane SRAM ends the block's longest path and has almost no slack, and the
select drives all 128 bits of the register. Loading the high word while its
write waits is harmless, since the holding register does not change until
the next beat. A page becomes visible to the decoder only after its last
beat is written and the ingress has confirmed its length. A dropped page's
half is freed without being decoded.

Decoder and null expander
~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder keeps a 256-bit window of two lane words and a bit pointer. In
plain mode it extracts *w* bits a cycle. In hybrid mode it parses the next
run's header one run ahead, so that runs follow each other without a bubble
when each run has at least two values; an RLE run of one value may cost one
cycle. The decoder parses a run header only from words inside the page's
value stream, whose length it takes from ``value_bytes``, so that words past
the stream never steer it. A header that would start past the stream is
taken as one run to the page end.

The decoder reads the word after the window (the far word) before the
window moves onto it. It makes that read one value early, with the last
whole value before the word end, so that a run header that begins in the
last bytes of a word (hybrid columns at widths 29 to 32) is complete by the
time the run before it ends. While the page's last values lie in the low
word, the decoder does not read the high word, which keeps the port free for
the expander's first chunk read of the next page.

Pages follow each other without a bubble. In the cycles before a page's last
value, the decoder reads the next page's first two value words, keeps the
first in the window slot that the last values leave free, and decodes the
next page's first run header from it, so the next page's first value follows
the last value in the next cycle. In a column without nulls the first of
these reads goes when three values of the page are left. For a nullable
column the decoder stops at the page's dense count, which it takes from the
set bits of the bitmap chunks that the null expander reads up to three
chunks ahead of its walk. Null rows take no value, so the value queue fills
and holds the decoder at random, and a read timed by the value count would
return too early. The decoder therefore times the read from the expander's
walk. It counts the values that the expander has still to pop, takes the
bits of the walk's next rows from the expander's registers, and reads the
next page's first word two cycles before the page's last value leaves, so
that the word returns with that value. The next page must be ready by the
cycle of this read. The read is made once a page, and a word that is not
used is read again as in a column without nulls.

The null expander walks the rows of the page. For a set bitmap bit it takes
the next dense value, and for a clear bit it emits value 0 with the null flag.
It forms pairs and writes them to the crossbar. The padding half of a
padded pair has value 0 and null flag 0, and never reaches the row port. A
value stream shorter than its rows need gives undefined values for the
missing rows but never stalls the lane. It closes the group's last
pair with a padding half when the group's row count is odd.

The early far-word read and the timed first read of a nullable page are
decided a cycle ahead, in registers of the decoder (``far_soon`` and
``ahead_due``), and in the cycle of the read they only add to the request and
select the address and tag at the port. The request into the lane SRAM ends
the block's longest path (38 ps of setup slack at SS in run r32), which has
no room for the value count, the expander's walk or the window arithmetic.
The timed read goes ahead of every other value read, and a read that it
displaces is made again in the next cycle. The early far-word read uses the
address that the other value reads override, so it goes only in a cycle in
which none of them asks for the port, and only while the value queue has
room. Behind a full queue it waits, and when another value read takes the
cycle, the far word is left to the read with the crossing value.

A word read ahead enters the window only when it cannot overwrite data that
is still needed. A far word takes the low slot only when the value that
crosses into it is certain to leave in the cycle of its return, and the next
page's first word is held before the last value only once the last values no
longer need its slot. Any other early word is dropped and read again. Both
timings assume that the lane moves one row a cycle. A stalled row port, a
chunk that comes late or an empty value queue breaks that, and costs only
the read, since every read carries the tag of the word it fetches. Release
1.0 timed these reads from the value count and the window alone, and lost
cycles at such page boundaries and word ends (997 rows per 1000 cycles in
the boundary run of r34).

Lane latency
~~~~~~~~~~~~

A lane-buffer read reaches the crossbar input in at most 7 cycles, counting
every register on the way:

.. list-table::
   :header-rows: 1

   * - cycle
     - register
   * - 1
     - SRAM input register beside the macro (address and enables)
   * - 2
     - SRAM output (read word)
   * - 3
     - bit window, loaded straight from the read word
   * - 4
     - decoder output queue
   * - 5
     - null expansion (even row of the pair)
   * - 6
     - pair register
   * - 7
     - crossbar bus register

The skid buffers of the crossbar are sized from this list and the one-cycle
return of the pop, rounded up to whole pairs. The reads that the decoder
decides a cycle ahead add no register to this list, because the decision is
made before the read is requested and the word takes the same path, so the 7
cycles and the skid sizing hold.

Row banks and the window
~~~~~~~~~~~~~~~~~~~~~~~~

Column *c* lives in bank c / 2, slot c mod 2. When both columns of a bank
have a pair waiting, the bank write port takes the pair with the lower pair
index, which the merge needs first, and takes the even column's pair when the
indices are equal. While the lanes keep to their ready flags, a waiting pair
is therefore written within two cycles. Pair *p* of a column is stored
at address slot * 64 + p mod 64, so a bank holds a window of 64 pairs (128
rows) of each of its two columns. Each lane holds 64 window credits. It
spends one for each pair it sends and gets one back with each pop. A
location is therefore never written before its previous pair has been read,
and never read and written in one cycle.

Ordered merge
~~~~~~~~~~~~~

The merge counts the pairs that each lane holds ahead of the release
pointer. It releases the next pair when every enabled lane holds it, reads
slot 0 of all four banks in one cycle and slot 1 in the next, and keeps the
pairs' null and padding flags in flops. It returns each lane's pop once both
slots and the flags of the released pair are registered. The pop register is
duplicated for each lane and drives the lane directly, so the row-complete
decision and the pop close in one cycle. The padding and group-last flags of
a pair are taken from the lowest-numbered enabled lane.

Row output
~~~~~~~~~~

A released pair gives two rows, or one when it is padded. Column *c* of a row
is in ``row_tdata[32c+31:32c]``, zero-extended from the column's width, and
``row_tuser[c]`` is 1 when the value is null or the column is disabled (the
data is then 0). ``row_tlast`` marks the group's last row. The output is a
two-entry register slice, and the merge releases only while the output has
room for the rows in flight.

Throughput
----------

Each lane emits one row a cycle, and one pair every two cycles. Two lanes
fill one bank write port. Each bank read port alternates its two slots, so
the merge releases one pair every two cycles, which is one row a cycle. The
block therefore delivers one row of up to ``LANES`` columns a cycle while
every enabled lane holds data and ``row_tready`` is high. A padded pair costs one cycle, since it still
takes two bank reads.

The workload run of the testbench streams interleaved pages in first-row
order, with a column mix whose encoded bits per row the ingress can carry,
and prints ``FIGURE rows_per_kcycle N``: the rows accepted on the row port
times 1000, over a window that starts once every lane holds a staged page and
in which ``row_tready`` is high. The window starts at the first row accepted
after the ``pg_tlast`` beat of every enabled column's first page, and ends at
the last row. The figure is the rows times 1000 divided by the cycles from
the window's first row to its last, both counted. The goal is 1000.

The workload run ends with beat rotation cases, which hold the ingress to
one beat a cycle. In four cases two columns of one width (16, 23, 29 and 32)
on two lanes send their first pages of 52 to 64 beats alternately, beat by
beat, and in the last case a column on every lane sends its first page in
turn. ``row_tready`` is held low until every beat is in, so no decode read
takes a lane's port, and N beats must be taken in at most N + 2 cycles.
``+rotation_only`` runs these cases alone.

Staging ahead of a page boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane holds data across a page boundary when the next page of its column is
staged in time. A page is staged at the rising edge of ``core_clk`` at which
its ``pg_tlast`` beat is accepted. Take a page after a column's first, with
first row *F* in the stream. You must stage it no later than one cycle after
the row port accepts row F - 33. While rows leave one a cycle, that is the
edge at which row F - 32 leaves, so the page is staged 32 rows ahead of the
row port. A page whose first row is below 33 must be staged before the first
row leaves. Pages staged by this rule keep every lane at one row a cycle
across its page boundaries, at every width, in both encodings and in
nullable columns. The one cycle that a lane may lose is that of an RLE run
of one value (see Decoder and null expander).

The 32 rows cover the way of the page into the decoder and the way of its
first value to the row port. The last beat passes the input register, the
page check and the write bus in 3 cycles, whatever beats of other columns
wait in the ingress for their own lanes. Earlier beats of its own page go
first, and the port admits a beat only while at most three are inside, so
up to three of them can wait ahead of it and add 2 cycles each. The last
beat's two SRAM writes and the commit take at least 2 more cycles. The pager
already holds the page's header from its first beat, so the decoder sees the
page in the cycle after the commit. The decoder must see the page by the
cycle before the current page's last value, so that it can read the next
page's first word ahead, and a value then takes 12 cycles from the decoder
to the row port. A nullable column makes that read two cycles before the
last value, a cycle earlier. That is at most 26 cycles with an idle SRAM
port. Beat writes give way to decode reads, which at wide columns delay them
by several cycles, and the rule asks for 32.

You meet the rule by keeping each column 32 rows and one page ahead of the
row port. Note that a lane holds two pages, so the next page can only be
written once the page two before it has been decoded. A page must therefore
hold 32 rows more than the cycles that the next page of its column takes to
arrive, which is about two cycles a beat while other columns share the port.

The boundary run of the testbench (``+test=boundary``) holds the design to
this rule. Each of its passes cuts one column, or six columns of one width on
six lanes, into pages and stages every next page at exactly the latest edge
that the rule allows. With six columns, the page starts of column *c* lie
20 c rows after cuts common to all columns, so that they fall at odd and even
rows and the pages of different columns fall due one at a time. The passes
are grouped in classes:

.. list-table:: Classes of the boundary run
   :header-rows: 1

   * - class
     - widths
     - columns and pages
   * - no nulls
     - 17, 19 and so on to 31, and 1, 16 and 32
     - six columns, plain and hybrid on alternate lanes
   * - nulls at 10, 50 and 90 %, null rows at page edges, pages ending on a
       bitmap chunk
     - 16, 24, 28, 29, 30, 31 and 32
     - six columns, plain and hybrid on alternate lanes, and one column,
       plain and hybrid
   * - hybrid runs
     - 29, 30, 31 and 32
     - six columns and one column, RLE runs and bit-packed runs of one to
       four groups
   * - run headers at word ends
     - 29, 30, 31 and 32
     - one column, hybrid, each next header in the last two bytes of a lane
       word
   * - trial sets and sweep passes that lost cycles on release 1.0
     - as drawn
     - one column, or six as drawn
   * - passes repeated on every lane
     - 29, 31 and 32
     - three one-column hybrid passes of the null classes, each on the
       five lanes that its class leaves out
   * - staged pages behind a streamed column
     - 25, 29 and 30, beside 32
     - two columns: a plain nullable column in pages of 250 to 400 rows,
       and a plain column of width 32 whose pages of 150 rows are padded to
       36 to 40 beats and sent as fast as ``pg_tready`` allows, until 4 rows
       before each staged last beat falls due
   * - pages streamed whole into their latest edge
     - 24 to 32, plain and hybrid, nullable and not
     - one column in pages of 250 to 400 rows, each page after the second
       sent whole as fast as ``pg_tready`` allows from a start timed so that
       its last beat is taken at its latest edge while at least two earlier
       beats of the page are still in the ingress

The class of pages streamed whole times each page's start from the reads
that its lane makes while the page before it decodes. A pass in which a
page missed its edge is streamed again with the starts moved, at most three
times, and only the last stream is measured. A pass fails when none of its
pages met its edge with two earlier beats still inside, which the bench
bounds from the port alone. ``+rushed_only`` runs the class alone and
``+rushed_seed=N`` draws other passes.

No page of these passes holds an RLE run of one value, which is the only
page content that may cost a cycle (see Decoder and null expander), so every
pass must keep one row a cycle. A pass is measured over the workload
figure's window, which here runs from its first row to its last, since every
first page is staged before a row can leave. The run prints the rows, cycles
and lost cycles of each class as the class ends. It then streams pages
with nulls at 10, 50 and 90 % at the same widths, the run headers at word
ends and the trial sets again with ``row_tready`` high in 60 % of the
cycles, and checks their rows but not their rate or staging edges. At the end it prints ``FIGURE
boundary_rows_per_kcycle N``, the rows of all measured passes times 1000
divided by the cycles of their windows, rounded down, and fails if a pass of
any class lost a cycle. The goal is 1000.

Errors
------

A malformed page (see Page format) sets the sticky ERROR state. From then on
the ingress accepts and discards every beat, and no lane takes a new page.
The lane that lost the page stops after its last good row, so the merge
releases no row for which that column has no value. Rows that every lane
holds are still released. Only a core reset clears the ERROR state. This
keeps a lost page from shifting its column against the others.

The beat on which a page's fault is found counts only in PAGES_DROPPED, and
every later beat counts in BEATS_DISCARDED. Pages of other columns that were
still arriving when the fault was found are neither accepted nor dropped. A
lane whose last good page ends in the middle of a pair holds that row back,
so the released rows end at the last pair that every enabled lane holds in
full.

The ordering rules apply to enabled columns only. Beats for a disabled
column may come at any point, and a disabled column's page is never checked
for its length, so it cannot raise ERROR.

Register access
---------------

The AHB-Lite slave answers word transfers. From release 2.1 on it serves a
byte or halfword read as a word read to the same address and gives ERROR to
narrow writes and to sizes above a word, while release 2.0 gives ERROR to
every transfer that is not a word. Bits 7:0 of the ID register give the
release (0x05 for 3.1, 0x04 for 3.0, 0x03 for 2.1, 0x02 for 2.0). The rules and the
register map are in :doc:`interface`, section AHB-Lite slave.

The AHB run of the testbench (``+test=ahb``) checks the reset values, IDLE
and BUSY cycles, read-back in the next transfer, unmapped and read-only
addresses, and the snapshot and apply rules. From release 2.1 on it reads every
register with bytes at offsets 0 to 3 and halfwords at offsets 0 and 2, and
compares each read with a word read to the same address in the same state:
in normal operation, in the cycle after a write, with the core in reset,
with a snapshot pending, with an apply pending, and held over a fabric
reset. It also checks that narrow writes and transfers of sizes 3 to 7 get
ERROR and change nothing. Every run of the testbench reads ID after
power-on and checks its version against the release under test.

The apply run (``+test=apply``) ends with pages that meet an apply's load.
Two-row pages of columns 0 and 2 are offered 0 to 4 cycles after the core
turns idle with an apply pending, and 0 to 4 core cycles after an APPLY
write to an idle core. Each case must commit both pages, send their rows,
leave PAGES_DROPPED and BEATS_DISCARDED unchanged and keep ERROR clear.

The Python reference model covers only the data path (page format, ingress
outcomes, decode, merge, ordering and throughput). It does not model the
AHB slave, the ID register or transfer sizes, and uses only the field
layout of the COLUMN registers, to write the schema of its test cases.

Clocks, resets and crossings
----------------------------

``core_clk`` (1.1 GHz, period 909 ps) clocks everything but the AHB slave
and the schema table, which run on ``hclk`` (400 MHz). The two clocks are
asynchronous. In scan shift both run at 100 MHz in phase from the tester.

Each domain has its own active-low reset. Its ``reset_sync`` is a plain
two-flop synchronizer, so both assertion and release of the reset take
effect on a clock edge, and the port handshakes change only after an edge.
``test_mode`` bypasses it. Each unit takes a registered copy of the
synchronized reset. Only control state is reset (valid bits, pointers,
counters, credits and state machines), synchronously. Datapath registers
have no reset. Every clock gate's enable is ORed with its domain's reset so
that gated flops see edges during reset.

.. list-table:: Core reset, counted in rising edges of core_clk after core_rst_n changes
   :header-rows: 1

   * - edge
     - assertion
     - release
   * - 2
     - synchronizer output low; ``pg_tready`` and ``row_tvalid`` fall after
       this edge
     - synchronizer output high
   * - 3
     - unit reset copies low
     - unit reset copies high; ``pg_tready`` rises after this edge
   * - 4
     - control state cleared
     - first edge at which a beat can be accepted

A core reset alone clears the lanes, the merge, the output, the core counters,
the ERROR state and the schema shadow, which stays invalid until the next
apply. It leaves the AHB side, the schema table and the counter holding
registers as they are. A fabric reset alone clears the AHB slave and the
schema table while the core keeps decoding with its shadow.

After ``hresetn`` rises, a transfer whose address phase ends before the
fabric reset has released is held in its data phase with ``ahb_hreadyout``
low. It is then answered as a transfer whose address phase ends at the
first edge after the release, so that it is never lost. From release 2.1 on that
makes a held byte or halfword read a word read, where 2.0 gives it ERROR.

.. list-table:: Crossings
   :header-rows: 1

   * - crossing
     - scheme
   * - schema table to core shadow
     - four-phase level handshake (request held until acknowledged,
       acknowledge held until the request falls). The table is quasi-static:
       writes to it get an ERROR response while an apply is pending. The core
       copies the table once when idle, at the edge that ends its load
       cycle, and marks the shadow valid and acknowledges only if the
       synchronized request is still high at the third ``core_clk`` edge
       after that copy. A fabric reset clears the table and drops the
       request at the same ``hclk`` edge, and the request synchronizer shows
       the drop to the core within two edges of the first copy that could
       see the cleared table, so three cycles are enough while paths from
       ``hclk`` to ``core_clk`` stay within one core period (909 ps).
       A reset on either side returns both ends to idle without making an
       edge.
   * - counters to hclk
     - four-phase request; the core copies its counters into holding
       registers, which the AHB side reads only while no snapshot is pending
   * - core in reset, idle, schema valid, error to hclk
     - ``sync_bit``; the in-reset flag comes from the core's reset
       synchronizer

Design for test
---------------

Full scan on 8 chains, balanced to within one flop, with ports on the south
edge. The RTL declares ``scan_en``, ``test_mode``, ``scan_in[7:0]`` and
``scan_out[7:0]`` (tied low); flops become SDFH scan flops by a script after
the floorplan, and chains are stitched by location after the first global
placement. A chain that passes from one clock domain to the other does so
once, through a DLLx1 lockup latch. The reset synchronizers are not scan
flops, and no chain ends on a synchronizer's first stage.

Clock gating
~~~~~~~~~~~~

There is one level of clock gating, by the ``clock_gate`` wrappers in the
RTL. Synthesis infers no other gates, so no two gates stand in series. Port
registers are not gated. The wrapper's test enable is ``scan_en``.

Floorplan and clock tree
------------------------

The outline, pin plan, macro placement, power grid and clock tree are
derived in :doc:`floorplan`.

Spare cells
~~~~~~~~~~~

The layout carries about 1 % of its instances as spare cells, in groups of
21 named ``spare_*``, spread over the standard-cell area with more in the
lane band and around the merge. They exist so that a fault found after
tape-out can be fixed by changing metal and vias only: the new logic is
wired from spare gates and flops that already stand on the base layers, and
the masks below the first metal stay as they are. Spare gate inputs are
tied low and the gates are kept as built; spare flops hang on ``core_clk``
with their data and scan inputs tied, and they are on no scan chain. A
metal-only change cuts the tie of each input it uses, routes the new nets to
the spare pins, and is then proved equal to the changed RTL and signed off
like the block. The floorplan document gives the groups and where they
stand.

Timing budget
-------------

At SS the late cell derate is 1.09 (5 % OCV and 4 % aging) and the net
derate 1.05. At FF the early cell derate is 0.92 (5 % OCV and 3 % aging)
and the net derate 0.95. The macros have only a typical view and take 10 %
more in both directions. Maximum transition is 70 ps on data and 45 ps on
clocks at every corner.

Of the 909 ps core cycle, the 27 ps setup uncertainty, a flop's derated
clock-to-output and setup (about 60 ps together) and the derate on the
unshared part of the clock tree (about 30 ps) leave about 690 ps of raw
delay a cycle. The pipeline is planned on that figure. The known long paths
each get a register at both ends or a copy for each lane: the lane SRAM read
(249 ps clock-to-output after derates), the crossbar buses of up to 200 um,
the row-complete decision with its pop, and the reset and ``scan_en``
fan-out.

Hold must show at least 10 ps of slack at FF in both modes at sign-off,
beyond the 8 ps hold uncertainty. The chip carries four copies of the
block and times them flat. There the block's clock arrives through the
chip's tree with its own transition, and the common part of the clock path
whose pessimism is removed ends at the chip's root rather than at the
block's port. Both make a hold path inside the block a few picoseconds
worse than in the block alone, and the 10 ps cover that. The flow repairs
hold at FF to 16 ps on the placement estimate, and again to 14 ps on the
extracted routed layout. The second repair is needed because routing moves
the clock arrival of the gated branches by up to 9 ps, which the placement
estimate cannot see (run r30: 16.0 ps at the hold stage, 7.6 ps routed, on
a ``scan_in`` path into a crossbar bus register behind its clock gate).

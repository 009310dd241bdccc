Belfry-CPD interface
====================

This document gives what you see at the ports and registers of
``belfry_cpd``: every port, each handshake, the register map, and the outcome
wherever two requests meet on one address or resource. The data formats are
in :doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - core clock, 1.1 GHz
   * - ``hclk``
     - in
     - 1
     -
     - north
     - fabric clock, 400 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``hresetn``
     - in
     - 1
     - async
     - south
     - fabric reset, active low
   * - ``pg_tvalid``
     - in
     - 1
     - core_clk
     - west
     - page beat valid
   * - ``pg_tready``
     - out
     - 1
     - core_clk
     - west
     - page beat accepted
   * - ``pg_tdata``
     - in
     - 256
     - core_clk
     - west
     - two lane words
   * - ``pg_tdest``
     - in
     - 3
     - core_clk
     - west
     - column number
   * - ``pg_tlast``
     - in
     - 1
     - core_clk
     - west
     - last beat of a page
   * - ``row_tvalid``
     - out
     - 1
     - core_clk
     - east
     - row valid
   * - ``row_tready``
     - in
     - 1
     - core_clk
     - east
     - row accepted
   * - ``row_tdata``
     - out
     - 256
     - core_clk
     - east
     - column c in bits 32c+31:32c
   * - ``row_tuser``
     - out
     - 8
     - core_clk
     - east
     - bit c is 1 when column c is null or disabled
   * - ``row_tlast``
     - out
     - 1
     - core_clk
     - east
     - last row of the row group
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - south
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - hclk
     - south
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - south
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - south
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - south
     - transfer size
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - south
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - south
     - bus ready
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - south
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - south
     - slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - south
     - 1 for ERROR
   * - ``scan_en``
     - in
     - 1
     - core_clk
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - core_clk
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - core_clk
     - south
     - scan chain outputs; tied low in the RTL, and in functional mode
       they show the chains' last flops, so their value is not defined

Every port enters or leaves through a register at its edge. The port budgets
are the specification's: 360 ps on ``pg_``, 410 ps on ``row_`` and 1.25 ns on
``ahb_``, counted from the mean clock arrival at the registers. In functional
mode ``scan_en`` and ``test_mode`` are held at 0.

Page ingress
------------

A beat transfers at a rising edge of ``core_clk`` where ``pg_tvalid`` and
``pg_tready`` are both high. ``pg_tready`` is a registered room flag and
never depends on ``pg_tdest`` or on the other inputs in the same cycle. The
sender must hold a beat, with its ``pg_tdest`` and ``pg_tlast``, until it is
accepted, and must follow the ordering rules of the specification.

What happens to an accepted beat:

.. list-table::
   :header-rows: 1

   * - condition
     - outcome
   * - schema shadow invalid, or column disabled
     - discarded, BEATS_DISCARDED + 1
   * - ERROR state set
     - discarded, BEATS_DISCARDED + 1
   * - first beat of a page whose header gives L > 128 or rows = 0
     - page malformed: discarded to its ``pg_tlast``, PAGES_DROPPED + 1,
       ERROR set
   * - ``pg_tlast`` before beat ceil(L/2), or missing on it
     - page malformed as above; the beats already written are freed
   * - ``pg_tlast`` on beat ceil(L/2)
     - page committed to its lane, PAGES_ACCEPTED + 1

With no column enabled, every beat is discarded and no row leaves.

Beats of a malformed page after the fault is found count in
BEATS_DISCARDED. When several beats are discarded and one of them is a page's
fault, the counts are those of the table applied beat by beat in arrival
order.

A beat for a lane waits in the ingress until the lane's single SRAM port
takes it, and decode reads always win that port. Beats of one column reach
their lane in arrival order. A beat that waits for its own lane never holds
back a beat for another lane, so an accepted beat reaches a free lane in 3
cycles. A lane takes at most one beat every two cycles, and beats that
rotate among lanes, two lanes included, are taken at one a cycle while no
decode read delays their lanes. While beats wait for busy lanes,
``pg_tready`` falls once the ingress holds four beats. A page's ``pg_tlast``
beat can therefore wait behind at most three earlier beats of its own page,
and the staging rule of the specification allows for them, so you may send
a page's beats as fast as ``pg_tready`` allows right up to its latest
edge. A first beat for a lane that already holds two
pages waits until the older page is decoded, which the ordering rules of the
specification allow for.

Row output
----------

A row transfers at a rising edge where ``row_tvalid`` and ``row_tready`` are
both high. Once ``row_tvalid`` is high it stays high, with the row unchanged,
until the row is accepted, except that a core reset takes it low (edge 2 of
the core reset table in the specification). ``row_tready`` may stay low for
any time; the block then keeps every lane's data and loses nothing.

Rows leave in row order. Within a row group the rows of a padded pair and of
full pairs follow each other without a gap in numbering.

AHB-Lite slave
--------------

The slave answers word transfers (``ahb_hsize`` = 2) with zero wait states
and OKAY, except in the cases under Requests that meet and after a fabric
reset. IDLE and BUSY transfers get OKAY with zero wait states. An
ERROR response takes two cycles: ``ahb_hreadyout`` low and ``ahb_hresp``
high, then both high. A transfer that gets ERROR changes nothing.

From release 2.1 on, a byte or halfword read (``ahb_hsize`` = 0 or 1) gets exactly
the response, wait states and data that a word read to the same address
gets in the same state. The slave drives the whole register on
``ahb_hrdata``, and the master takes the byte lanes of its transfer from
it. Byte and halfword writes get ERROR, and so does every transfer with
``ahb_hsize`` of 3 to 7. Release 2.0 answers every transfer that is not a
word with ERROR.

AHB-Lite allows byte transfers at byte offsets 0 to 3, halfword transfers
at offsets 0 and 2, and word transfers at offset 0. The slave does not
check the offset and ignores ``ahb_haddr[1:0]`` for every size.

Reads return the value that the register holds once every earlier write has
completed, including a write in the directly preceding transfer. Unmapped
addresses read as 0, and a word write to them gets OKAY and changes
nothing. A word write to ID, STATUS or a counter gets OKAY and changes
nothing, also while the core is in reset. Bits 31:11 of a COLUMN register
read as 0 and ignore writes.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x000
     - ID
     - RO
     - bits 31:16 0xBCD0, bits 11:8 LANES, bits 7:0 version: 0x05 for
       release 3.1, 0x04 for release 3.0, 0x03 for release 2.1, 0x02 for
       release 2.0, 0x01 for release 1.0
   * - 0x004
     - APPLY
     - RW
     - write any value: start an apply. Bit 0 reads 1 while an apply is
       pending. Once bit 0 reads 0, STATUS bit 2 gives the apply's outcome.
   * - 0x008
     - STATUS
     - RO
     - bit 0 CORE_IN_RESET, bit 1 CORE_IDLE, bit 2 SCHEMA_VALID, bit 3 ERROR
   * - 0x00C
     - SNAPSHOT
     - RW
     - write any value: copy the core counters into the holding registers.
       Bit 0 reads 1 while a snapshot is pending.
   * - 0x010
     - PAGES_ACCEPTED
     - RO
     - pages committed to lanes, from the last snapshot
   * - 0x014
     - PAGES_DROPPED
     - RO
     - malformed pages, from the last snapshot
   * - 0x018
     - BEATS_DISCARDED
     - RO
     - beats accepted and discarded, from the last snapshot
   * - 0x01C
     - ROWS_OUT
     - RO
     - rows transferred on the row port, from the last snapshot
   * - 0x100 + 4c
     - COLUMN c (c = 0 to 7)
     - RW
     - bit 0 ENABLE, bits 5:1 WIDTH (width - 1), bit 6 ENCODING (0 plain
       bit-packed, 1 hybrid), bit 7 NULLABLE, bits 10:8 LANE

Bits that the table does not name read as 0.

While the core is in reset, STATUS bits 1 to 3 read 0, once the
synchronizers have passed the reset. The core counters are 32 bits, wrap,
and are cleared by a core reset. The
holding registers are not reset; they are undefined until the first
snapshot. The STATUS bits 1 to 3 come from the core through two-flop
synchronizers, so they lag the core by up to three ``hclk`` cycles.

Requests that meet
~~~~~~~~~~~~~~~~~~

A write in this table is a word write, since a narrow write gets ERROR in
every state.

.. list-table::
   :header-rows: 1

   * - request
     - while
     - response
   * - write APPLY
     - core in reset (STATUS bit 0)
     - ERROR
   * - write APPLY
     - an apply pending
     - ERROR
   * - write APPLY
     - the table is invalid: two enabled columns on one lane, or an enabled
       column on a lane of LANES or above
     - ERROR. The check includes a COLUMN write that completes in the
       cycle before.
   * - write COLUMN c
     - an apply pending
     - ERROR, so the table cannot change while the core copies it
   * - write SNAPSHOT
     - core in reset, or a snapshot pending
     - ERROR
   * - read PAGES_ACCEPTED to ROWS_OUT
     - core in reset, or a snapshot pending
     - ERROR
   * - apply
     - traffic in the core
     - The apply waits until the core is idle (no page in the ingress or any
       lane, and no row in the merge or output). It does not stop the
       ingress: you must stop the DMA engine for the apply to complete.
       Rows already decoded keep the old schema. From the core's load to
       its commit (4 core cycles) ``pg_tready`` is low, and the beats that
       the ingress holds then are judged under the new shadow, so you may
       send pages while an apply is pending.
   * - apply
     - core reset
     - A pending apply completes after the reset ends (the core is then
       idle). An apply that was loading when the reset came leaves the
       shadow invalid until the request is seen again. An apply whose
       acknowledge reaches the AHB side before the reset clears it is
       complete, and the reset then leaves the shadow invalid until the next
       apply. Otherwise the apply completes after the reset. Which of the two
       happens depends on how the reset falls against the acknowledge, so
       the order is free, and STATUS bit 2 tells which came.
   * - apply, before the core starts the load
     - fabric reset
     - The apply is abandoned. The previous shadow and STATUS bit 2 stay as
       they were.
   * - apply, during the load
     - fabric reset
     - The request falls when the fabric reset takes effect, at edge 4
       after ``hresetn`` falls. If the core has not yet committed the load
       by then, the apply is abandoned and the shadow stays invalid. If it
       has, the apply completes with the table as it stood before the
       reset. Which of the two happens depends on how the reset falls
       against the core's load, so the order is free; the shadow is never a
       mix of the two tables, and STATUS bit 2 tells which outcome came.
       The core drops its acknowledge, and no new request can start until
       it has.
   * - snapshot
     - core reset
     - The snapshot completes. The holding registers take the counters as
       they stood just before the reset or as they stand once it ends,
       depending on how the reset falls against the core's copy, so the
       order is free.
   * - snapshot
     - fabric reset
     - The request falls when the fabric reset takes effect. The holding
       registers keep the previous copy or take a new one, depending on how
       the reset falls against the core's copy, so the order is free. The
       core drops its acknowledge, and no new snapshot can start until it
       has.

Reset and first access
----------------------

Hold ``core_rst_n`` and ``hresetn`` low for at least two rising edges of
their own clock.

.. list-table::
   :header-rows: 1

   * - port
     - in reset
     - first transfer after the reset ends
   * - ``pg_tready``
     - low from edge 2 after ``core_rst_n`` falls
     - high after edge 3 after ``core_rst_n`` rises; a beat offered then is
       accepted at edge 4
   * - ``row_tvalid``
     - low from edge 2 after ``core_rst_n`` falls
     - rises once a row is released after the next apply
   * - ``ahb_hreadyout``
     - high and ``ahb_hresp`` low from edge 4 after ``hresetn`` falls; a
       transfer in its data phase when ``hresetn`` falls is lost, and its
       response is not defined
     - a transfer whose address phase ends up to edge 3 after ``hresetn``
       rises waits with ``ahb_hreadyout`` low until edge 4. From there it is
       answered as a transfer whose address phase ends at edge 4, so OKAY
       completes at edge 5 and ERROR at edge 6. From release 2.1 on a byte or
       halfword read held this way is served as its word read would be, and
       a narrow write or a size above a word gets ERROR. In release 2.0
       every held transfer that is not a word gets ERROR.

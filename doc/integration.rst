Integration notes
=================

Belfry-CPD is delivered as a hard block for the query pipes of the NIC. The
chip carries four copies. This page gives what you need to place, connect,
clock and time a copy. Figures that come from a run name it; figures that
are still open are marked so.

Views
-----

``make final`` rebuilds the routed database, the routed DEF and netlist and
the GDS from the committed scripts, and the sign-off run writes the SPEF of
each corner. The SDC of each mode is in ``constraints/``. The LEF abstract and
the Liberty views of the block are not yet built by ``make``. Each corner's
view will be written in a session of its own, so that the fast view does not
carry the slow corner's clock-to-output.

Placement and pins
------------------

The outline is a 1.5:1 rectangle, fixed at RTL freeze (see the floorplan
document for its size). Page ingress pins are on the west edge, row output
pins on the east edge, AHB, scan, ``test_mode`` and the resets on the south
edge, and both clocks at the midpoint of the north edge, facing the chip's
clock spine. Signals use M1 to M7. M8 and M9 carry the block's power mesh,
which you join from the chip grid at the block's M9 straps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - note
   * - ``core_clk``
     - 1.1 GHz
     - insertion delay at most 350 ps at every corner (see below)
   * - ``hclk``
     - 400 MHz
     - asynchronous to ``core_clk``

Balance the DMA engine's and the filter engine's clock arrival to the
published insertion delay of ``core_clk``, because the ``pg_`` and ``row_``
budgets count from the mean clock arrival at the block's port registers.

The insertion delay below is the clock arrival at the block's registers,
measured on the routed and extracted layout of run r28 (commit 1791784) with
the grade's derates, from the clock pins. The mean comes from the sign-off
run and the spread from ``make clock-stages``. Macro clock pins are tapped
earlier on purpose and are not counted.

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` mean (ps)
     - ``core_clk`` earliest to latest (ps)
     - ``hclk`` mean (ps)
   * - SS
     - 287.4
     - 272.6 to 300.2
     - 165.8
   * - TT
     - 212.5
     - 200.5 to 221.7
     - 124.5
   * - FF
     - 170.4
     - 159.7 to 177.7
     - 101.3

Port budgets
------------

The block uses at most these parts of the cycle for its own logic at the
ports, counted from the mean clock arrival at its registers. The rest of the
cycle belongs to the neighbour and the wire between the blocks.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay allowed outside
     - output delay allowed outside
   * - ``pg_``
     - 360 ps
     - 360 ps
   * - ``row_``
     - 410 ps
     - 410 ps
   * - ``ahb_``
     - 1.25 ns
     - 1.25 ns

The budgets assume a ``BUFx4_ASAP7_75t_L`` driver and a 5 fF load at each
port.

Resets
------

Each domain has its own active-low reset, which you may assert at any time
and independently of the other. Assertion and release are synchronized
inside the block, so the ``pg_`` and ``row_`` handshake outputs change only
after a clock edge. The interface document gives the edge counts. Once both
resets have been applied for a few cycles, ``pg_tready``, ``row_tvalid``,
``row_tlast``, ``ahb_hreadyout`` and ``ahb_hresp`` are defined, even while the
data inputs are unknown. Hold ``test_mode`` and ``scan_en`` low in functional
mode.

Power
-----

The block draws 83.9 mW at TT with the workload's activity (run r28), of
which 61.9 mW are the estimates of the SRAM and bank views. The static IR
drop limit of 2 % per rail applies to the block alone. Run r28 measured
1.79 % on VDD and 1.62 % on VSS at the planned bumps. In the
chip the drops of the block and of the chip grid add, so the chip's own
budget must leave room for the block's figure. The block expects feed
points on its M9 straps, under 16 um bumps 50 um apart for each rail.

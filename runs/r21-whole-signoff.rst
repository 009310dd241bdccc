r21: whole sign-off of one commit, RTL freeze
=============================================

r21 built commit ddc67d1, the RTL freeze, from a clean checkout to GDS
(``make final``, 8 threads) and ran the whole sign-off on it with 8 cores and
``--record``. It is the first run in which every group ran on one layout.
The lock check had nothing to compare in the scratch checkout it ran from;
the CI run of the source groups and r26 carry it.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 1020 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: pg_tdest[1]
   FAIL  ir           0 of 2 items passed, 2410 s
           fail drop/VDD: 16.966 % (at most 2), 119 mV at g_bank[1].u_bank.u_ram.u_macro (215.806, 96.864)
           error drop/VSS: power.sources: ['M9', 33.41, 153.91] lies on no wire of VSS
   OPEN  mutants      1 of 2 items passed, 3137 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL belfry_cpd (not signed off): 24 passed; failed: ir, electrical; open: mutants

Every other group passed: design, size, placement, structure, grid,
crossings (7 of 7), bench (16 of 16), lvs, parasitics, slack (36 of 36),
corners, macros, equiv, coverage, rtl, power, gatesim (24 of 24), routing,
exceptions, constrained, clocks, sdc, drc and goals.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, r21)
     - value
   * - worst setup slack
     - +41.6 ps
   * - worst hold slack
     - +9.0 ps
   * - total power (workload activity, TT)
     - 87.6 mW
   * - static IR drop, VDD
     - 16.97 % (119 mV)
   * - static IR drop, VSS
     - not measured (a feed point off the strap)
   * - synthesized cells
     - 55,878
   * - cell area
     - 13,314 um2
   * - wire length
     - 520,070 um
   * - die area
     - 36,069 um2 (231.120 x 156.060 um)

The project's own checks on the same layout: the scan shift passes on all
eight chains (1,694 or 1,695 flops, one lockup latch), the four-state reset
check passes on the RTL and on the routed netlist, and the Vt check counts
0.5 % SLVT. The insertion check passes at every corner (mean 303.4, 223.2 and
178.2 ps at SS, TT and FF; latest 317.5 ps at SS) but fails the stage budget
at SS: the trunk (80.9 ps against 65.4) and the branch to the clock gates
(85.7 against 43.6) run over, and the total of the latest leaf is 317.5 ps
against 305.2.

Port buffer
-----------

Setup repair at placement took out the input buffers of ``pg_tdata[172]``,
``pg_tdest[1]`` and ``pg_tdest[2]`` as buffers of no use. Hold repair later
put a delay buffer on two of them, which hid the loss there. The flow now
leaves the net between each functional port and its buffer untouched, and
the placement checks fail on a functional port that meets anything but a
buffer. On the placement of r21 the new check reports the three ports.

IR drop
-------

The VDD map rose from 1 % near the bumps in the south to 7 to 14 % in the
channels between the SRAMs and 17 % in the rows east of the banks. Three
causes showed in the grid:

- The M8 straps ended at the last M9 strap they crossed, so the rows along
  the east and west edges had no stack down to M5 and were fed along the
  rails.
- Where an M6 strap of the other net lay under an M8 strap, the grid could
  not place the M5 to M8 stack, which left the M5 straps in the SRAM channels
  without a stack for 30 um.
- The SRAMs and banks reached M8 only through the thin M6 straps.

The feed point error came from the bump script, which moved a point of the
top VSS pad onto the strap's end, where its source square overhung the
strap. Points whose square leaves the strap are now dropped, as that part of
the pad lies outside the block.

Still open after r21
--------------------

The mutation score (24 of 30, bar 26), the IR drop, and the clock tree's
stage budget.

r61 to r64: the layout of release 3.1
=====================================

Release 3.1 changes the RTL of the ingress, the lane buffer and the pager
(record r59), so the block is laid out again inside 1.0's outline and pins
with the floorplan, macro places and spare cells of 3.0. The first sign-off
failed on two layout figures, and the flow's clock tree step was changed for
both.

.. list-table::
   :header-rows: 1

   * - run
     - sources
     - result
   * - r61
     - ``make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 8"`` on a clean
       checkout of 2e57da0
     - SIGNOFF FAIL with 27 groups passed and ``ir`` failed (2.19 % of
       VDD); ``make clock-stages`` failed the stage budget; every other
       project check passed
   * - r62
     - ``make final THREADS=8`` with the tap buffers moved, then ``signoff
       run --only ir``
     - 1.89 % of VDD and 1.61 % of VSS, pass; stage budget still missed
   * - r63
     - r62 with a slew aim of 32 ps
     - rejected: ten levels, mean insertion +16 ps from 1.0's at SS
   * - r64
     - r62 with BUFx16f in the tree builder's list (commit 52fa3bd)
     - ``make clock-stages`` passes; flow setup +24.2 ps at SS, hold
       +14.2 ps at FF

r61: IR drop at the channel corners
-----------------------------------

r61 passed every group but ``ir``:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 2086 s
           fail drop/VDD: 2.1869 % (at most 2), 15.3 mV at macro_clock_tap_4_2 (77.274, 152.55)
   SIGNOFF FAIL belfry_cpd (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off's node voltages put the ten lowest nodes in the top row of
the channel between lanes 2 and 3, at its west and east corners. Six BUFx24
tap buffers stood there, 64 uW at the west corner and 56 uW at the east one
(the sign-off's power per instance): each lane's final tap beside its SRAM
clock pin, and two stages each of the chains that run along the north edge
from the root to lanes 0 and 1. Those stages fell on the SRAMs, and since
the rows above the SRAMs lie inside their halo, the legalizer took them to
the nearest free sites, the channel corners. The channel holds one VDD strap
on M5, at its middle (81.81 um); its outer two would overlap the halo by
10 and 30 nm, so the grid leaves them out, and the corners are 3.7 and 5.4
um from the strap along the rails. Release 3.0 had 1.83 % at the same node.

The flow now stands a tap buffer between the ends of its chain that falls
on a lane SRAM in the middle of the nearest channel, which is where the
channel's VDD strap runs in all three channels. The final taps stay beside
their pins. In r62 the intermediate stages stood at 78.4 to 83.3 um, and
the lowest node moved to the east corner's final tap:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1018 s
   Worstcase IR drop: 1.32e-02 V   Percentage drop  : 1.89 %    (VDD, macro_clock_tap_7_2)
   Worstcase IR drop: 1.13e-02 V   Percentage drop  : 1.61 %    (VSS)

r61: the clock stage budget
---------------------------

``make clock-stages`` splits the latest gated path at SS into its stages
and holds each to its share of the budget (floorplan document, "Clock
tree"). In r61 and r62 the latest gated leaf was lane 4's holding register:

.. code-block:: text

   check_insertion: slow: stage budget against the latest gated leaf g_lane[4].u_lane.u_buffer.hold_word[112]$_DFF_P_/CLK
     stage                         built ps  budget ps
     port to root buffer               37.3       40.3
     4 levels above the gate          154.2      152.6  over
     clock gate                        19.1       38.2
     3 levels below the gate           96.2      114.5
     leaf wire and pin                  1.6        3.3
     total                            308.4      348.8

The root's net took 7.7 ps to the first-level buffer, and the level above
the clock gate, a BUFx12 (the largest buffer in the builder's list), took
35.7 ps and its wire 4.6 ps more, against the plan's 35 ps a level. A slew
aim of 32 ps (r63) made the builder use smaller steps instead: ten levels,
4,006 registers deeper than eight, and the mean insertion 16.0 ps later
than 1.0's at SS, which fails three checks. With BUFx16f in the list (r64)
the check passes:

.. code-block:: text

   check_insertion: slow: 14273 registers, mean 281.2 ps, latest 298.0 ps, earliest 263.7 ps
   check_insertion: slow: mean -4.8 ps from the released 286.0 ps
   check_insertion: slow: stage budget against the latest gated leaf u_crossbar.g_queue[6].g_entry[1].entry_q[48]$_DFF_P_/CLK
     port to root buffer               39.4       40.3
     5 levels above the gate          168.3      190.8
     clock gate                        19.2       38.2
     2 levels below the gate           70.1       76.3
     leaf wire and pin                  1.0        3.3
     total                            298.0      348.8
   check_insertion: fast: mean +0.7 ps from the released 168.8 ps
   check_insertion: fast: 10 macro clock pins lead the mean register by 49.3 to 84.3 ps
   check_insertion: PASS

The earlier tree costs setup on the paths from the ports, whose input
delays count from the ideal clock: the flow's worst setup slack at SS fell
from +36.9 ps in r62 to +24.2 ps in r64. Hold at FF stayed at +14.2 ps.

Not checked
-----------

r62 and r64 are flow runs with single sign-off groups; the whole sign-off
of the final layout is run r65. The root stage of r64 is 0.9 ps inside its
share of the budget.

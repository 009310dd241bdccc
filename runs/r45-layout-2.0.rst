r45 and r46: laying out 2.0 on 1.0's floorplan
===============================================

These runs laid out the 2.0 RTL (the boundary fix of d7c7ded and the
write-data register of ae8d87c) with 1.0's floorplan, power grid, macro
places and clock structure, and then closed it. No macro moved. Every run
used ``make final`` at eight threads from synthesis or from the stage that
changed; the figures are the flow's own at SS and FF unless a line names the
sign-off.

r45: the first layout
---------------------

The placement of the boundary fix alone (before ae8d87c) met timing with
75.5 ps to spare, but the lane SRAM's address register and write data
register were among the worst endpoints. The write data path ran from the
decoder's state through its read request into the select of the 128-bit
register and its 128-load buffer tree:

.. code-block:: text

   g_lane[1].u_lane.u_decoder.head_ready$_DFFE_PP_/D          75.5 (MET)
   g_lane[4].u_lane.u_buffer.u_ram.address_q[6]$_DFFE_PP_/D   81.8 (MET)   8th
   g_lane[2].u_lane.u_buffer.u_ram.data_q[120]$_DFF_P_/D      89.7 (MET)   22nd
     ... 8 7.6 34.9 483.2 ^ rebuffer15645/Y (BUFx3) ... 7 8.8 36.0 737.8 v rebuffer30522/Y (BUFx4f)
     ... 1 0.5 20.8 758.7 ^ _103470_/Y (OAI22x1) -> data_q[120]/D

In 1.0's placement no write data register was among the 60 worst. The lane
buffer was therefore re-timed (ae8d87c): the write data register loads from
the registered pending count alone. The whole flow on that RTL, without
spare cells, met setup with 30.6 ps at SS and hold with 19.8 ps at FF, but
its clock tree came out deeper than 1.0's. The tree builder made 1,208 leaf
buffers of about 11 sinks (813 of about 20 in 1.0), and 2,546 registers sat
nine levels below the root, one more than the plan allows, so ``make
clock-stages`` failed. The mean core insertion rose to 299.1 ps at SS and
175.7 ps at FF, 13.1 ps and 6.9 ps over 1.0's.

r46: closing the layout with spare cells
----------------------------------------

With the 36 groups of spare cells in place (756 cells, the placement stage
of 78513e1), the tree builder returned to 607 leaves and seven or eight
levels, and the mean insertion to 282.8 ps at SS. What remained, and what
each change did:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - finding
     - change
     - result
   * - A spare group east of the banks found no row 8 um wide, and the
       placement stage stopped.
     - Grid points over rows too narrow for a group are dropped (78513e1).
     - 36 groups, 23 on the grid.
   * - Seven macro taps on the root net; root stage 38.2 ps against its
       38.2 ps share.
     - Trial: a BUFx12 first buffer in each tap.
     - Root 36.3 ps, but tap wires driven by a BUFx12 reached 52.8 ps of
       clock slew. Dropped.
   * - Trial: a BUFx12 head beside the source, BUFx24 chain behind it.
     - Root stage met; bank 3's climbed tap then ran a 100 um wire (94.7 ps
       of slew), and with buffers added on the climb every tap came later
       (bank 3 at 42 ps of lead at SS). Dropped.
     -
   * - Trial: at most six taps on the root net.
     - Two taps left one level below led by 32.4 and 36.2 ps at FF, under
       the 40 ps bar. Dropped.
     -
   * - Trial: twice the width and spacing on the tap wires.
     - Bank 3's lead rose 1.2 ps only, since the buffers, not the wires,
       set the tap delay. Dropped.
     -
   * - A climbing tap kept its buffer count, so its wires grew past the
       slew limit.
     - A climbing tap gains a buffer where a wire would pass 75 um, the
       longest that 1.0's taps drove within the limit (63d26a4).
     - No clock slew over 45 ps; least macro lead 45.6 ps at FF.
   * - The root stage still took 38.8 to 39.0 ps, while leaf wires used
       1.6 of their 5.5 ps.
     - The stage budget moves 2 ps from the leaf wire to the root, with the
       same 320 ps total (63d26a4, floorplan document).
     - ``make clock-stages`` passes.
   * - Sign-off electrical: 11 data pins 1 to 4 ps over 70 ps at SS
       (``hold58788/A`` 73.96 ps), which the flow's extraction read under
       the limit.
     - New slew stage at SS after the FF hold ECO (63d26a4).
     - 2 pins over, both on the scan_en tree.
   * - ``load_slew56079`` (BUFx2) drove 42 um of the scan_en tree at
       74.06 ps; the functional case analysis hid it from the repair.
     - The slew stage frees scan_en and test_mode for its repair.
     - Sign-off electrical 13 of 13.

.. code-block:: text

   signoff run signoff/belfry_cpd.toml --only slack,electrical -j 8 (before the scan_en fix)
   PASS  slack        36 of 36 items passed, 175 s
   figures: period_ns=0.909 setup_slack_ns=0.050655 hold_slack_ns=0.019676
   signoff run signoff/belfry_cpd.toml --only electrical -j 8 (after it)
   PASS  electrical   13 of 13 items passed, 164 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (r32 flow)
     - r45
     - r46
   * - worst setup slack at SS, flow
     - +33.4 ps
     - +30.6 ps
     - +50.4 ps
   * - worst hold slack at FF, func / shift, flow
     - +17.5 / +23.2 ps
     - +19.8 / +20.5 ps
     - +19.6 / +21.9 ps
   * - mean core insertion, SS / FF
     - 286.0 / 168.8 ps
     - 299.1 / 175.7 ps
     - 282.3 / 165.9 ps
   * - levels below the root
     - 7 or 8
     - 7 to 9
     - 7 or 8
   * - least macro lead at FF
     - 50.4 ps
     - 47.9 ps
     - 45.6 ps
   * - leaf buffers of core_clk
     - 813
     - 1,208
     - 607 (with spares)

In the routed r46 layout the 40 worst setup endpoints at SS are the ingress
port registers (worst +50.4 ps), decoder registers and output registers,
down to +96.0 ps; no lane SRAM address or write data register is among
them.

Not checked here: the whole sign-off, which r47 runs on this flow.

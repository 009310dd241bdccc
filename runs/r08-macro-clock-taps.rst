r08, r09: clock tree and macro clock taps
=========================================

The first tree put the macro clock pins with the registers. The plan asks for
the fourteen macro clock pins to be clocked at least 70 ps before the mean
register at SS (40 ps at FF), so that skew and not delay cells meets the
macros' hold, within 350 ps of core insertion.

.. code-block:: text

   core_clk_insertion_ps 326.3
   macro_lead_ps g_bank\[1\].u_bank.u_ram.u_macro/rclk -14.4
   macro_lead_ps g_lane\[5\].u_lane.u_buffer.u_ram.u_ram/clk -14.6

The tree's own figures were 319 to 340 ps of latency and 21 ps of skew.

Diagnosis
---------

The tree builder balances the macros with the registers, and with them in the
tree the core insertion rose by about 25 ps. Hanging each macro on a net higher
up its nearest branch made it late instead, since the wire from the band to a
lane SRAM's clock pin, at the north end of the macro, took about 200 ps. A
buffer beside the pin, fed from an early tree buffer, loaded the tree with
that wire and delayed every register by 29 ps. Taking the tap from a distant
early buffer left 75 fF and 539 ps of transition on one bank's clock pins.
One trial took a bank's tap from a branch behind a clock gate, which would
have stopped the bank's clock, so taps now come only from the ungated tree.

Fix
---

The macro clock pins stay off the tree while it is built. Each macro then
gets a chain of its own buffers (BUFx24), fed from an upper stage of the
ungated branch nearest to it, with a buffer at least every 40 um, the last
one beside the clock pin. A few rounds move a tap that leads by less than the
aim one stage up its branch and spread its buffers again.

.. list-table::
   :header-rows: 1

   * - trial
     - macro lead at SS (ps)
     - core insertion (ps)
     - clock transition
   * - macros in the tree
     - -15 to -2
     - 326
     - met
   * - pins on a higher net of the nearest branch
     - -162 to +35
     - 309
     - met
   * - one buffer at the pin, from an early buffer
     - +76 to +108
     - 332
     - met
   * - two buffers, from the nearest early buffer
     - -84 to +93
     - 295
     - 539 ps at a bank
   * - buffer chain from the ungated branch (r09, routed)
     - +78 to +127
     - 279
     - met

After routing and extraction at SS (r09) the block met setup by 67.2 ps and
hold by 23.0 ps, with no router violation and the clock trunk on M5 to M7
but for pin stubs. With the aim raised to 100 ps (r10) the leads are 84 to
129 ps at SS and 44 to 74 ps at FF on the routed wires, and hold at FF holds
by 3.9 ps.

r50: the release 2.1 change on the spare cells
==============================================

Release 2.1 serves byte and halfword AHB reads as word reads and reads ID
version 0x03. It is a metal-only change on the routed 2.0 database, made
with ``make eco2-final THREADS=8`` in the working tree of commit d2435c8 on a
2.0 build of the same tree (``make final``), and judged by sign-off runs with
``--only`` on that build. The bench patch came from its branch before it
landed (commit 100dcac).

Reference and change
--------------------

The rebuilt 2.0 equalled the committed layout reference in all 46 rows
(``layout_digest: PASS, 46 rows equal``). ``scripts/eco2_plan.py`` then
compared the next state of the 474 registers of ``u_control`` in the routed
netlist with the synthesis of the patched RTL on 4,096 random states: 45
differ, all of them response and read-data registers (``hresp_q``,
``hreadyout_q``, ``error_second_q``, ``data_write_q``, ``data_address_q``,
``hrdata_q``). The script found the two gate inputs of the change by
function:

- the OR of the size check, whose held word term (``held_q`` and a held
  size of 2) enters an ``OA33x2`` on two pins; one of them takes the
  narrow-read term,
- the read-value input of the hold mux in front of ``hrdata_q[0]``, which
  takes the read value OR the ID select.

.. list-table:: Spares of group 17, 13.5 um from the change
   :header-rows: 1

   * - spare
     - inputs
     - output
   * - ``spare_17_NOR2x1_10``
     - ``net15`` (``ahb_hsize[2]`` buffered), ``net14`` (``ahb_hsize[1]``)
     - ``eco2_size_live_word``
   * - ``spare_17_INVx2_1``
     - ``eco2_size_live_word``
     - ``eco2_size_live_high``
   * - ``spare_17_NOR2x1_11``
     - ``net28`` (``ahb_hwrite`` buffered), ``net6052`` (``held_q``)
     - ``eco2_live_read``
   * - ``spare_17_INVx2_2``
     - ``eco2_live_read``
     - ``eco2_live_write``
   * - ``spare_17_NAND2x1_7``
     - ``net52502``, ``net40214`` (held size bits 2 and 1 inverted, from
       scan hold buffers)
     - ``eco2_size_held_high``
   * - ``spare_17_NAND2x1_8``
     - ``_013452_`` (``held_write_q`` inverted), ``net6052``
     - ``eco2_held_write``
   * - ``spare_17_OAI22x1_15``
     - the four terms above
     - ``eco2_narrow_read``
   * - ``spare_17_BUFx2_5``
     - ``eco2_narrow_read``
     - ``eco2_narrow_read_out``, to ``_068627_/A3``
   * - ``spare_17_NOR2x1_12``
     - ``_049307_`` (read value of bit 0), ``_042704_`` (ID select)
     - ``eco2_id_bit0_low``
   * - ``spare_17_INVx2_3``
     - ``eco2_id_bit0_low``
     - ``eco2_id_bit0``, to ``_102960_/B1``

The script checked the edited netlist against the patched synthesis at all
474 control registers before it wrote the edits. Run with ``--miswire``,
which feeds the held term the live write, it stopped with ``the edited
netlist differs from the patched synthesis at ['u_control.data_address_q[0]
...`` and exit 1. The change touches 21 nets: the 10 spare outputs and 11
nets of 2.0, each of which lay within M1 to M4 and none of which is a port
net (``spare_17_low`` loses the used inputs). No net with wiring above M4 was
touched, so none needed a branch.

Routing
-------

``flow/eco2.tcl`` routed the 21 nets on M2 to M4 while 3,188 other nets with
wire within 5 um of the change's cells were held as special wiring. A first
try without the hold let the router move a neighbour (``_023462_``, an M3 jog
of 0.25 um), which is why the hold exists. The router ended with 0
violations; read back, the layout had 0 wiring faults and 0 rule violations
(``detailed_route -check_only``). ``check_held_wires`` found 107,135 nets, 639
pins, the supply wiring and 222,408 components equal to 2.0, and every
touched net on M1 to M4.

.. list-table:: Masks that change (``make eco2-masks``), 6.38 um2 of XOR in all
   :header-rows: 1

   * - mask
     - XOR polygons
     - XOR area (um2)
   * - V1
     - 73
     - 0.024
   * - M2
     - 79
     - 0.602
   * - V2
     - 98
     - 0.032
   * - M3
     - 98
     - 2.311
   * - V3
     - 96
     - 0.041
   * - M4
     - 48
     - 3.372

The held-net counts and the mask table above are those of the final
layout of the change, read from its rebuild in r51, whose DEF has the same
sha256 as this run's (``46dd77aa...``). An earlier edition of this record
gave figures of an intermediate layout (3,187 and 107,134 nets held, 7.1
um2 of XOR).

M1, V0 and every base layer are unchanged, so each new V1 via kept its M1
enclosure inside the pin. V4 to M9 are unchanged too, and the sign-off's
``frozen`` check passed 16 of 16 (ports, pins, pin order, outline, base
layers, clock tree, V4 to M9) with 0 cells added, removed, resized or moved
and ``nets_rerouted`` 21.

Slew on the first layout
------------------------

The first layout (nine spares) took the nearest net of each signal. Its
sign-off (``--only logic,timing,layout,decks``) passed 19 groups, but
``electrical`` failed at SS: 19 pins over 70 ps, worst
``spare_17_NAND2x1_9/B`` at 82.1 ps. Five of the sources were x1 drivers
(``INVx1``, ``SDFHx1``) 14 um from the group, as finding F5 of the review
warned. The script now looks through buffers and inverters for each signal
and takes the strongest driver first, and the live write enters in true
polarity through a NOR2 and an INVx2. After the fix the worst pin at SS is
``spare_17_NAND2x1_8/A`` at 62.3 ps.

.. list-table:: Sign-off figures of the change
   :header-rows: 1

   * - figure
     - first layout
     - after the fix
   * - spares used
     - 9
     - 10
   * - slew over 70 ps at SS
     - 19 pins, 82.1 ps worst
     - none, 62.3 ps worst on a new net
   * - setup slack at SS
     - +36.4 ps
     - +36.4 ps
   * - hold slack at FF
     - +18.7 ps
     - +18.7 ps

DRC windows
-----------

The sign-off draws 77 of the die's 384 DRC windows. ``scripts/drc_windows.py``
lists the windows that hold shapes of the 21 nets:

.. list-table::
   :header-rows: 1

   * - draw
     - nets with shapes in a window
     - result
   * - default
     - 6 of 21 (``eco2_id_bit0``, ``eco2_narrow_read_out``, ``net15``,
       ``net28``, ``net52502``, ``net6052``), each with part of its shapes,
       all in one window
     - pass
   * - ``--seed 2``
     - 0 of 21
     - pass
   * - ``--seed 3``
     - 5 of 21
     - pass
   * - ``--seed 4``
     - 21 of 21, each with part of its shapes
     - pass

No draw covers every shape of the change. The router's own check on the
whole layout found none.

Not checked here
----------------

A whole sign-off of the configuration on this build (``signoff run
signoff/belfry_cpd_eco2.toml -j 8`` into its own folder, with the bench
patch of commit 100dcac) passed 29 groups in 51 min 54 s and failed only
``record``, because ``runs/signoff.csv`` held no figures of the
configuration yet. The sign-off of record is r51.

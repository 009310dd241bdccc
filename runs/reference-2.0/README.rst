Layout reference of release 2.0
===============================

``layout.txt`` is the digest of the taped-out 2.0 layout, made by
``scripts/layout_digest.py`` from the build of ``make final THREADS=8`` on a
clean checkout of e57c7ff. Release 2.1 is a metal-only ECO on that layout,
and this table is what you check its masks against. It holds one row for
every GDS layer with shapes, one for every layer with labels, and one for
the placement:

- a ``shapes`` row gives the layer's name and number, the polygon count and
  area of its flattened, merged geometry (the top cell and every cell below
  it), and the sha256 of a sorted dump of those polygons,
- a ``texts`` row gives the count and sha256 of the layer's labels, each
  with its string and placement,
- the ``placement`` row gives the DEF units, the component count and the
  sha256 of every component's name, master, status, place and orientation,
  sorted by name.

Because the geometry is merged first, a shape that lies inside existing
metal leaves its layer's digest unchanged. A new V1 via whose M1 enclosure
lies inside a cell's M1 pin therefore changes V1 and M2 only. Layers are
named as in the layer map of the ASAP7 platform. The soft placement
blockages of the DEF come out on 31/0 (``PLACEMENT_BLK``), which the GDS
writer numbers itself because the map has no entry for them. A GDS layer
that the script cannot name is an error.

Using the table
---------------

The table was made in this checkout with ``build/ref-2.0`` linked to the
build folder of the clean e57c7ff checkout. To regenerate it, run::

   python3 scripts/layout_digest.py table build/ref-2.0/flow/final/belfry_cpd.gds \
       build/ref-2.0/flow/final/belfry_cpd.def --out runs/reference-2.0/layout.txt \
       --build "make final THREADS=8 on a clean checkout of e57c7ff" -j 8

``compare GDS DEF TABLE`` digests a layout again and exits 1 on any
difference, listing each layer that differs and the placement if it
differs. It exits 0 only when every row is equal. Run it on a rebuild of
2.0 before you use that rebuild as the reference of an ECO.

``masks GDS DEF TABLE --reference-gds REF.gds --allow V1,M2,V2,M3,V3,M4
--out MASKS.txt`` is the mask check of the ECO. It digests the new layout,
and for each layer that differs from the table it takes the XOR of the new
GDS against the rebuilt 2.0 GDS, layer by layer, and reports the area and
polygon count of the difference. It also checks that the reference GDS
matches the table on those layers. The check fails when a layer outside
``--allow`` changes (base layers, M1, V0, V4 and up, pins), when any label
changes and when the placement changes. ``MASKS.txt`` lists the masks that
change with their XOR areas. Every error (a missing or unreadable file, an
unknown layer, a table line that is missing or not understood) exits 2.
``-j`` sets the number of worker processes (4 by default, at most 8).

``python3 scripts/layout_digest.py --self-test`` builds small synthetic
layouts and runs 17 cases in under a second. Among them, compare fails on an
added M3 shape, a moved cell and a new label, masks fails on a changed M1
shape and an added M5 shape and passes on an M2 wire with a V1 via, and a
V1 via inside an M1 pin leaves M1 unchanged.

Runs on the 2.0 builds
----------------------

Every run below used ``-j 8`` on the 2.0 build of e57c7ff (``build/ref-2.0``)
or on the second build of the same commit from another clean checkout
(``build/ref-2.0b``). Times are wall clock, and each run peaked at about
1.8 GB.

.. list-table::
   :header-rows: 1

   * - run
     - input
     - result
     - time
   * - ``table``
     - ``build/ref-2.0``
     - 46 rows (37 shape layers, 8 label layers, 222,408 components)
     - 28 s
   * - ``compare``
     - ``build/ref-2.0b``
     - PASS, 46 rows equal, exit 0 (``compare-2.0b.log``)
     - 33 s
   * - ``masks``
     - 2.0 GDS with one M1 shape moved
     - FAIL, M1 changed (420 polygons, 1.168 um2 XOR), exit 1
     - 69 s
   * - ``masks``
     - 2.0 GDS with one M5 box added
     - FAIL, M5 changed (2 polygons, 0.488 um2 XOR), exit 1
     - 37 s
   * - ``masks``
     - 2.0 GDS with an M2 wire and a V1 via added
     - PASS, M2 (0.018 um2) and V1 (0.000324 um2) change, exit 0
     - 69 s

The two builds of e57c7ff are identical in every layer, every label and
the placement, so a rebuild of 2.0 can serve as the reference of the ECO.
Their DEF files are equal byte for byte. The GDS files have the same length
and differ only in the time stamps of the library header and of 207 cell
headers.

The three masks runs took the e57c7ff GDS as input, edited with KLayout and
written again, together with the DEF and GDS of the second build as
placement and reference. The M1 case moved the first M1 shape of the top
cell, a VDD rail from (617976, 312120) to (915840, 312120) in database
units, up by 4000 units (1 um). The M5 case added the box (400000, 300000;
404000, 302000) on 50/0, and the M2 case added the box (400000, 300000;
404000, 300072) on 20/0 with the via (400000, 300000; 400072, 300072) on
21/0. The logs and ``MASKS.txt`` files of these runs are in ``negative/``.
The edited GDS files themselves are not kept.

Not covered
-----------

No 2.1 layout exists yet, so masks has not run on the real ECO. The digest
covers what the GDS holds: the SRAM macros are LEF abstracts in it, and the
net names that the DEF reader attaches to shapes as properties are not
digested. The placement row covers the DEF's components only. Pins, nets
and routing in the DEF are checked through the GDS geometry that they
produce.

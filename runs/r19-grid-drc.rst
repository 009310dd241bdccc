r19: DRC of the power grid
==========================

The first sign-off DRC of the routed block found three rules broken that a
stock block keeps, all in the power grid:

.. code-block:: text

   fail rule/M7.W.2: 3 of 'Max. horizontal width of M7 : 640nm' at (115.56, 47.94)
   fail rule/V6.S.1-2-3: 270 of 'Min. spacing between V6 : 45nm' at (84.00, 96.66)
        and 267 more

Diagnosis
---------

M6 and M8 both run east-west. The grid joined them with via stacks, which it
can only place where the two straps overlap, so wherever an M8 strap lay over
an M6 strap the stack ran along the overlap: long V6 arrays too close
together, and M7 landings wider than M7 allows. At (84.00, 96.66) the M6
strap at y = 96.66 um lies inside the 1.6 um M8 strap at y = 97.16 um.

Fix
---

The mesh now joins the grid where the vertical M5 straps cross M8, so M6 and
M7 hold only small landings. The second run then broke M6's width limit
(52 markers of 'Max. vertical width of M6 : 640nm' at the crossings), since
each stack spanned the 1.6 um width of M8. The stacks now keep four rows of
cuts, and the widest M6 landing is 0.396 um.

.. list-table::
   :header-rows: 1

   * - grid join
     - DRC rules broken beyond a stock block
   * - M6 to M8 along overlaps (r14, r17)
     - M7.W.2 (3), V6.S.1-2-3 (270)
   * - M5 to M8 at crossings
     - M6.W.2 (52)
   * - M5 to M8 at crossings, four rows (r19)
     - none

The deck ran on 77 of the die's 384 windows, so most of the die is still
unchecked, and the SRAMs have no layout. LVS was not run.

ECO hold cells at their loads
=============================

In release 1.3, 15 of the timing ECO's 43 hold cells stood more than 20 um
from their loads, the largest 48.07 um. The ECO stage was run again on release
1.3's routed database (the route database of sign-off run 14) at eight
threads, unchanged and with the fix; the unchanged run's stage report equals
release 1.3's.

Each hold cell drives one load and was placed at it, so neither the repair
nor a far load was the cause. The far cells lay in two areas packed solid
with no gap of nine sites (the width of ``sg13g2_dlygate4sd3_1``) near the
loads: the west port buffers of ``ch4_data`` (x 18 to 38 um, y 1,238 to
1,272 um) and the output FIFO's register rows (x 1,700 to 2,330 um, y 467 to
531 um). Within 10 um of ``input2740`` there were 19 free sites in scattered
gaps, the largest 3.36 um. Legalization then moved the cells up to its bound
of 41 sites and 5 rows on each axis, and five found no site within it.
Padding was not the cause: a search that ignored the neighbours' padding
found no spot for the same cells.

The stage now gives each new hold cell the best spot within 10 um of its
loads (then 15 um), and where a row has no gap it pushes that row's cells
aside by at most 5 um for any one hold cell. Cells of the clock tree, fixed
and dont-touch cells, macros and cells that the ECO changed are never pushed,
and registers only as a last resort. The stage reports the hold cells over 20
um from their loads and fails on one over 30 um; release 1.3's ECO database
fails that check (48.07 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3's stage
     - With the fix
   * - Hold cells added
     - 43
     - 43
   * - Over 20 um from their loads
     - 15
     - 0
   * - Largest, median distance
     - 48.07, 17.83 um
     - 18.92, 8.93 um
   * - Cells pushed aside (registers among them)
     - 0
     - 151 (8)
   * - Cells changed, nets routed again
     - 128, 174
     - 280, 431
   * - Router markers at the end
     - 0
     - 0
   * - Setup slow, hold fast
     - +0.084, +0.021 ns
     - +0.094, +0.031 ns

A neighbour can be pushed by more than one hold cell, so some moved up to 9.6
um in all (147 cells, mean 2.1 um). The release 2.0 build gives the figure
on its own layout in its run record.

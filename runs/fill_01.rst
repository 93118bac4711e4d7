Fill, decap cells and the timing of the fill
============================================

These runs built the fill of release 2.0 on release 1.3's routed block (the
route repair database of sign-off run 14, which has the same layout as
release 1.4 without the ECO), so that the fill could be judged before the
release 2.0 layout existed. The kit's density deck was run through
``scripts/density_check.py``, and the kit's rule tables through its
``run_drc.py``.

Activ
-----

The rows are full of cells and filler cells, so Activ fill shapes could only
go around the SRAMs and into the die margin (34.37% in the trial of the
density record). The cause is the filler cells themselves: an
``sg13g2_fill_8`` carries 5.33 um2 of Activ in 14.5 um2, while an
``sg13g2_decap_8`` carries 6.36 um2 in 12.7 um2. With decap cells first in the
filler list, placed ahead of the signal route like the fillers, the 1.24 mm2
of filler space holds 83,857 ``sg13g2_decap_8`` and 11,627 ``sg13g2_decap_4``
cells, and Activ rises to 37.21% with no Activ fill in the GDS.

.. list-table::
   :header-rows: 1

   * - Rule
     - Plain filler cells
     - Decap cells first
     - Limit
   * - AFil.g, Activ over the die
     - 33.05%
     - 37.21%
     - 35% or more
   * - AFil.g2 and AFil.g3, worst 800 um window
     - 31.73% and 37.64%
     - 33.03% and 41.24%
     - 25% or more, 65% or less
   * - GFil.g, GatPoly over the die
     - 22.47%
     - 23.74%
     - 15% or more

The decap cells add 70.95 uW of leakage at the typical corner by the
Liberty sums, about 0.07 mW on the workload. They are spacer cells to the
database, so they may stand in the padding sites, and the padding check
passes. Placed after the route on this database, the kit's Metal1 table found
0 markers, M1.b included; in the flow they are placed before the route.

Metal fill
----------

The fill stage (``flow/scripts/fill.tcl`` with ``flow/scripts/fill_shapes.py``)
runs after the closing route check. It takes the drawn metal from the
database, cuts the free space into strips along each layer's routing
direction and then across it, and fills slivers up to the kit's minimum
width and spacing while open areas get 5 um shapes on a 7 um pitch. The
shapes go into the database as fill (DEF FILLS) and stream to datatype 22.
OpenROAD's ``density_fill`` was tried first with a rules file of several
sizes. It put 1,411 Metal1 and 1,507 Metal3 shapes into the keep-out, 263,825
of its 267,922 Metal5 shapes on or beside reserved tracks and 93,713 shapes
inside SRAM outlines, so it was not used.

The first version passed its own check but the kit's filler table found
11,296 M2Fil.c, 1,462 M3Fil.c and 297 M4Fil.c markers, fill too close to
small Metal2 to Metal4 rectangles. Those are the detailed router's patch
rectangles, which the database's wire path iterator does not return (94,232 of
them in this block). The stage now writes the routed block as DEF and reads
the patches from it, and the tables ``metal1filler``, ``metalnfiller`` and
``topmetal1filler`` then found 0 markers with 63,791 Metal1 fill polygons read.

Timing with the fill
--------------------

Sign-off extracts with OpenRCX on the final database, which reads net wires
only. Extracting the filled database with sign-off's rules and commands gave
a SPEF equal to the unfilled one line for line (565.399 pF in all nets), so
sign-off's timing leaves the fill out. ``flow/scripts/fill_timing.tcl``
therefore copies each fill shape into a VSS wire in memory, extracts, and
times each corner and mode in a session of its own. Grounded fill gives more
capacitance than the floating fill on the wafer, so its setup figures are
pessimistic.

The timing figures of this section are not valid (see Validity of the
timing figures). With fill everywhere the rules allow, the nets gained 8.9%
capacitance and the worst setup path (``u_merge_tree.merge_event[45]`` to the enable of
``clock_gate_copy_537``) fell from +0.084 to -0.215 ns at slow. Every net of a
path with little slack had fill on both sides and above and below. The fill
stage therefore keeps fill 1 um from the clock nets and from the nets whose
driver has under 0.5 ns of setup slack at slow, on their own layer and the
layers next to them (2,515 clock nets and 610 others here).

.. list-table::
   :header-rows: 1

   * - Figure
     - No fill (sign-off run 14)
     - Fill everywhere
     - Fill with quiet nets
   * - Fill shapes
     - 0
     - 331,024
     - 300,604
   * - Net capacitance, typical extraction
     - 565.4 pF
     - 615.7 pF
     - not summed
   * - Setup, slow, ``func``
     - +0.084 ns
     - -0.215 ns (not valid)
     - +0.046 ns (not valid)
   * - Hold, fast, ``func``
     - +0.032 ns
     - +0.015 ns (not valid)
     - +0.028 ns (not valid)
   * - Setup and hold, typical, ``func``
     - +2.089 and +0.091 ns
     -
     - +2.115 and +0.057 ns (not valid)
   * - Hold, ``shift``, slow and fast
     -
     -
     - +0.186 and +0.028 ns (not valid)

Density with the quiet nets
---------------------------

The kit's density deck on the GDS streamed from the filled database (without
decap cells, which the flow adds at the trunk stage):

.. list-table::
   :header-rows: 1

   * - Layer
     - Without fill
     - With fill
     - Worst 800 um window
   * - Metal1
     - 27.71%
     - 45.17%
     - 40.58%
   * - Metal2
     - 18.00%
     - 37.57%
     - 27.10%
   * - Metal3
     - 22.67%
     - 37.91%
     - 28.16%
   * - Metal4
     - 22.98%
     - 45.92%
     - 33.56%
   * - Metal5
     - 10.66%
     - 12.89%
     - 10.43%
   * - TopMetal1
     - 9.73%
     - 31.80%
     -

Metal1 to Metal4 and TopMetal1 pass every rule, M2Fil.h and M3Fil.h in the
crowded windows too, since the strips now reach into the slivers between the
wires. Metal5 stays under 35% because the reserved tracks leave 0.22 um gaps,
and TopMetal2 is the chip's. The stage took 5.9 minutes on four threads. Not
run on these databases: the full DRC deck with the extra rules and LVS, which
the release run covers.

Validity of the timing figures
------------------------------

The timing figures with the fill in this record are not valid. The fill
timing script of commit 6101321 read the constraints before the parasitics
and left ``scan_en`` and ``scan_mode`` free in ``func``, where sign-off
holds them, so port budgets counted from unextracted clock arrivals and paths
from the test inputs were timed. Commit b5bc389 fixed both.
On sign-off run 15's build the first order read +0.148 ns at slow and the
fixed one +0.279 ns, and on sign-off run 16's build +0.126 ns against
+0.028 ns, so the error runs either way by 0.1 ns or more. The database these
figures came from, the route repair database of sign-off run 14 with the
trial fill, no longer exists, so they could not be run again. The figures
without fill (sign-off run 14) and the capacitance sums stand. Release 2.0's
fill timing, run with the fixed order, is in sign-off run 16.

Timing ECO run 1
================

Source: commit 4f95697, the ECO stage on 10_route.odb of detailed route run
3, 12 threads. The stage read the route's nominal extraction for both corners.

Before and after, from the stage's own timing (nominal extraction)::

    Before the ECO: setup -0.695 / 2.869 ns, hold 0.068 / 0.005 ns (slow / fast)
    After the ECO:  setup -0.402 / 2.909 ns, hold 0.070 / 0.014 ns (slow / fast)

Setup repair (margin 0.35 ns, sizing and pin swaps only) resized 86 cells and
swapped pins on 46. Hold repair (margin 0.05 ns) found 79 endpoints and added
delay cells. In all 156 cells changed and 345 nets were routed again, with the
router stopped after its fourth iteration. The first attempt of this run
stopped at the placement check: 14 resized cells, whose locked neighbours left
them no site with two free sites each side, miss their padding. The stage now
reports such cells and leaves them to the layout check.

The router's iterations over the whole block also cleaned much of what the
route stage's antenna rounds had left (1,587 violations before)::

    drc_violations 645
    363 Metal5 spacing, net and obstruction (TopVia1 pads beside reserved tracks)
     87 Metal2 shorts and 55 Metal2 spacing (matching queue region)
     33 Metal5 spacing between nets and straps
     31 Metal4 shorts between nets, 28 with the SRAM Metal4 blockage
     26 Metal3 shorts, 7 Metal3 spacing, and a few more
    antenna_violating_nets 3
    padding_misses 14

Cells: 52,791 (991,753 um2 of standard cells), 62.6% utilization with the
macros. The stage took 10 minutes.

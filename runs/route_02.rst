Detailed route run 2 (stopped) and its diagnosis
================================================

Source: commit bea545d, the route stage at 8 threads on 9_grt.odb of global
route run 2. The run was stopped after its eleventh optimization iteration,
since it had slowed to about 20 violations an iteration at 8 to 14 minutes
each. A second route of the same database at 6 threads, stopped after its
fourth iteration, wrote the router's markers for the diagnosis. The router's
counts agreed between the two thread counts.

Violations by iteration::

    iteration   0      1     2     3     4     5     6     7     8     9    10    11
    total     18995  4872  4263  981   810   759   716   659   581   505   486   474

After the eleventh iteration, by type and layer::

    Viol/Layer      Metal2 Metal4 Metal5 To..l1
    Metal Spacing        7      0    359      1
    Short                4    104     11      0

Markers after the fourth iteration (981)
----------------------------------------

* 452 Metal5 spacing markers between a net and an obstruction, each 0.62 um
  long and 0.01 um deep. Every one inspected is the Metal5 pad of a TopVia1
  (0.62 x 0.62 um) on the track next to a reserved Metal5 track, 0.20 um from
  the reservation where 0.21 um is needed. With every third track reserved,
  each free track lies next to a reserved one, so no TopVia1 fits between two
  straps, and the router places them anyway. Another 93 Metal5 spacing
  markers are TopVia1 pads against the Metal5 power straps.
* 130 Metal4 shorts to VDD or VSS. 110 of them lie within 7 um of an SRAM's
  pin edge or its far edge. The SRAMs leave gaps between their Metal4
  obstructions, and the router steps into them on Metal4 where the macros'
  VDD! and VSS! pins run to the edge.
* About 200 Metal2 shorts and spacing markers over the matching queue, the
  most crowded region, which the iterations were still reducing.

Experiments at global route
---------------------------

Signal routing up to Metal5 only, which keeps TopVia1 out of signal nets,
left 1,092 overflow after 50 rounds, mostly on edges of no capacity around the
macro column: TopMetal1 is the only upright layer that crosses the column.
Blocking Metal4 over the SRAMs changed nothing at global route, which already
gives the macros no Metal4 capacity. The next route therefore keeps TopMetal1
for signals, blocks Metal4 over the SRAMs for the detailed router too, and
stops the router after its tenth iteration. The TopVia1 pads next to the
reserved tracks remain a known cause of violations: with one track in three
reserved, a TopVia1 fits nowhere between two straps, so the fix lies in the
reservation pattern or the via definitions, not in router settings.

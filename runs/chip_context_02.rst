Timing in the chip's context, run 2: clock trunks at double width
==================================================================

Chip-context run 1 found that every horizontal Metal5 wire of scatter_fusion
runs 0.43 um from a reserved track, and that about 70 mm of the ``clk`` trunk
does. With the chip's wires counted twice, the ``clk`` insertion delay misses
its limit of 2.7 ns, and the skew of both clocks grows with it, since the
short ``s_axi_aclk`` tree barely moves. This run tried to lower that growth by
drawing the clock trunk nets at twice the minimum width on Metal4 and Metal5,
so that their lower resistance drives the chip wires' capacitance faster. The
rule made the chip-context figures worse, and the routed block failed the
flow's closing check.

Change
------

The global route stage (``flow/scripts/grt.tcl``) creates the non-default
rule ``clock_trunk`` with 0.40 um wires on Metal4 and Metal5 at the layers'
minimum spacing of 0.21 um, and every other routing layer at its own width and
spacing. It gives the rule to all 1,433 trunk nets, from the clock ports to
the last buffer level, and the trunk stage's global and detailed routes draw
them to it. The database keeps the rule for the later stages.

The rule is given after the stage's own repair. A first trial gave it at the
start of the stage. The global router then needed 99 extra iterations for
overflow beside the macro column and dropped the rule on the two spine nets
there (``GRT-0273 Disabled NDR (to reduce congestion) for net:
clock_spine_0_clock`` and ``clock_spine_1_clock``). Its first route took
6 min 20 s instead of 23 s, and each incremental route of the setup repair
ran the overflow iterations again (``FastRouteCore::run`` under
``updateDirtyRoutes``). The repair had not finished its first pass after
20 minutes, and the trial was stopped.

Build
-----

The baseline is the build of commit 4b11536, the 125 MHz build whose
chip-context figures commit 549b7fb lists as pending. The trial started from
that build's tree stage, with the change above, and ran each stage at 8
threads. The baseline ran its routing stages at 12 threads. The detailed
router's result depends on its thread count, so the routing columns below do
not differ by the rule alone.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Stage and figure
     - Baseline
     - Double-width trunks
   * - Global route, overflow
     - 0
     - 0
   * - Trunk stage, trunk nets left to the signal route or off the clock layers
     - 0 and 0
     - 0 and 0
   * - Trunk stage, trunk wire on Metal4
     - 41.5 mm at 0.20 um
     - 44.4 mm at 0.40 um
   * - Trunk stage, trunk wire on Metal5
     - 71.4 mm at 0.20 um
     - 72.7 mm at 0.40 um
   * - Route stage, router markers
     - 0 after one call
     - 4 after two calls
   * - ECO, trunk nets off the clock layers
     - 2
     - 18
   * - Route repair, markers with the trunk nets held
     - 0
     - 143, all Metal4 spacing
   * - Closing check, nothing held
     - 0
     - 15 (fails)

The four markers of the route stage were Metal4 shorts of one signal net
against an obstruction, and the ECO's whole-block check cleared them. The
143 markers of the route repair put signal nets too near the held trunk
wires. Rerouting their 35 nets left none. The closing check then found 13
Metal4 spacing markers on 12 trunk nets, each within its own net, and two
Metal5 minimum-area markers on ``clknet_4_12_0_clock_band_east_north_clock``. At one of them, on
``clock_gate_copy_288_clock``, a 0.40 um jog meets a via stack whose
minimum-area patch is drawn at the default width. Seven of the 12 nets still
had the wires of the trunk stage, whose router ended at no markers. The fill
and final stages were run by hand past the failed check, for the timing below
only.

Stage run times (s) were as follows. The baseline's routing stages ran at 12
threads and the trial's at 8, on a shared machine.

.. list-table::
   :header-rows: 1

   * - Stage
     - Baseline
     - Double-width trunks
   * - Global route
     - 484
     - 803
   * - Trunks
     - 122
     - 285
   * - Route
     - 1,197
     - 2,108
   * - ECO
     - 1,324
     - 2,938
   * - Trunk repair
     - 85
     - 113
   * - Route repair
     - 498
     - 977
   * - Fill
     - 455
     - 604

Timing
------

Each column is a run of ``make chip-context`` on the final database of its
build. The plain columns time the sign-off extraction of that database
(``CHIP_CONTEXT_SPEF``). The chip-context columns are the check itself, with
the fill and TopMetal2 as grounded metal and the chip's Metal5 wires counted
twice. Clock figures are at slow with the 120 MHz part's constraints.

.. list-table::
   :header-rows: 1

   * - Slow corner
     - Baseline, plain
     - Double width, plain
     - Baseline, chip context
     - Double width, chip context
   * - 120 MHz, setup ``func``
     - +0.400 ns
     - +0.373 ns
     - -0.103 ns
     - -0.182 ns
   * - 120 MHz, TNS ``func``
     - 0
     - 0
     - -0.394 ns
     - -0.688 ns
   * - 125 MHz, setup ``func``
     - +0.067 ns
     - +0.040 ns
     - -0.436 ns
     - -0.515 ns
   * - 125 MHz, TNS ``func``
     - 0
     - 0
     - -8.000 ns
     - -10.039 ns
   * - ``clk`` insertion, registers, min, mean and max
     - 1.992, 2.190, 2.443 ns
     - 1.932, 2.107, 2.342 ns
     - 2.354, 2.615, 2.937 ns
     - 2.388, 2.659, 2.998 ns
   * - ``s_axi_aclk`` insertion, max
     - 2.129 ns
     - 2.100 ns
     - 2.220 ns
     - 2.210 ns
   * - Skew of both clocks, registers and SRAMs
     - 0.456 ns
     - 0.410 ns
     - 0.890 ns
     - 0.961 ns

Without the chip's wires the wider trunks do what was expected. The latest
``clk`` register comes 0.10 ns earlier and the skew falls by 0.05 ns. With
them the latest ``clk`` register comes 0.06 ns later and the skew grows by
0.07 ns. The chip's wires add 0.656 ns to the latest ``clk`` register against
0.494 ns in the baseline. The worst setup path of both builds starts at
``u_merge_tree.merge_event[22]`` and ends at a clock gate enable.

The cause is the landing grid of Metal5. A 0.40 um wire centred on a Metal5
routing track lies 0.33 um from the reserved wire on each side, against
0.43 um for a minimum-width wire. On the trunk nets the chip's wires, counted
once, add 6.62 pF at the typical extraction against 5.14 pF in the baseline,
29% more for 2% more Metal5 trunk wire. Over the whole block they add
44.67 pF against 43.12 pF. The wider wire's lower resistance does not make up
for that capacitance.

Not checked
-----------

Hold, the typical and fast corners in the chip's context, the fill timing,
the density deck, the views and sign-off were not run on the trial's
database. The change of rule was not separated from the change of router
thread count. A rule on Metal4 alone, a dedicated via for the rule, and
shielding were not tried.

Consequences
------------

Double width on Metal5 is the wrong way under reserved tracks, since the
extra width comes out of the space to the chip's wires. The trial is not
taken into the flow. Lower trunk resistance would have to come from Metal4
alone, which the reserved tracks do not border, or the trunks' Metal5 runs
would need more space from the chip's tracks or a quiet neighbour.

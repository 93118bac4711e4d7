Sign-off run 18, second build of release 3.0
============================================

What was run
------------

This is a development build of release 3.0, not a release. It is the first
build with both changes made since sign-off run 17: the retire order of
design review G6 (entries expired by age retire ahead of flushed ones) and
the clock tree and ECO of chip-context run 3. Commit ad0d60f was cloned into
a clean checkout with an empty build folder, and ``make final THREADS=8
ROUTE_THREADS=10`` built it from synthesis to the final database. The
sign-off command and the own checks were then run one at a time on that
build, not by ``make signoff``, so that they fitted beside each other in
memory:

* ``signoff run signoff/scatter_fusion.toml`` (every check). The GDS had not
  been streamed when it started (``make final`` stops at the database), so
  its drc and lvs checks stopped at once for the missing file. ``make gds``
  streamed it, and ``signoff run signoff/scatter_fusion.toml --only drc,lvs``
  ran the decks in a folder of their own.
* ``signoff run signoff/scatter_fusion_125.toml --only`` with the timing,
  power and ir checks. The other checks of the 125 MHz grade read the same
  netlist and GDS and were not run again.
* ``make chip-context``, ``make clock_report``, ``make scan-sim``,
  ``make x-sim``, ``make check-layout``, ``make fill-timing``,
  ``make held-checks``, ``make density``, ``make views``,
  ``make check-views`` and ``make mutant-proofs``.

The retire-bound targets and the equivalence to release 2.0, which read the
RTL alone, were run on the RTL of ad0d60f before the build.

.. image:: layout_r30_run18.png
   :alt: routed block of the second release 3.0 build, drawn from its GDS

Stages
------

.. list-table:: Stage run times (s) and slack at slow (ns)
   :header-rows: 1

   * - Stage
     - Time
     - Setup, 125 / 120 MHz
     - Hold, slow / fast
   * - Synthesis to detailed placement
     - 486
     - −0.010 / +0.290 (ideal clocks)
     -
   * - Clock tree
     - 446
     - +0.098 / +0.335
     - +0.065
   * - Global route, trunks
     - 538, 82
     -
     -
   * - Route
     - 956
     - +0.384 / +0.701
     - −0.040 / −0.045
   * - ECO
     - 702
     - +0.367 / +0.700
     - +0.059 / +0.017
   * - Trunk repair, route repair, route fix, route check
     - 67, 295, 6, 137
     - +0.378 / +0.711
     - +0.059 / +0.017
   * - Fill, final
     - 284, 8
     -
     -

The ECO's setup repair in the chip's context started at −0.549 ns on its own
parasitics (chip's wires counted twice, no fill) and ended at +0.105 ns with
22 cells sized up and 8 pin swaps. Hold repair added 10 hold cells at their
loads and pushed 8 neighbours along their rows.

Results
-------

The 120 MHz sign-off run ended ``SIGNOFF FAIL scatter_fusion: 27 passed;
failed: drc, lvs; open: record``. The two deck checks failed only for the
missing GDS. Run again on the streamed GDS, lvs passed (12 of 12) and drc
passed (862 rules of the kit's deck with its extra rules, 0 markers,
1,873 s). The record stays open, as for run 17, until a release
run writes the new layout's figures. The 125 MHz run passed every check
that it ran.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17, 120 MHz
     - Run 18, 120 MHz
     - Run 18, 125 MHz
   * - Setup at slow, typical, fast (func)
     - +0.400, +2.127, +3.012 ns
     - +0.711, +2.213, +3.076 ns
     - +0.378 ns at slow
   * - Setup in shift, slow
     - +28.22 ns
     - +28.24 ns
     - same constraints
   * - Hold at slow, typical, fast (func)
     - +0.119, +0.069, +0.035 ns
     - +0.059, +0.062, +0.018 ns
     - same constraints
   * - Skew at slow, typical, fast (clock report)
     - 0.456, 0.329, 0.237 ns
     - 0.492, 0.329, 0.224 ns
     - same tree
   * - Insertion of ``clk`` at slow, typical, fast
     - 2.443, 1.582, 1.098 ns
     - 2.430, 1.548, 1.049 ns
     - same tree
   * - ``s_axi_aclk`` registers at slow
     - 1.987 to 2.129 ns
     - 2.300 to 2.425 ns
     - same tree
   * - Clock-pin slew
     - 120.4 ps
     - 92.9 ps
     -
   * - Workload power (clock network)
     - 39.76 mW (12.84)
     - 39.72 mW (12.91)
     - 41.38 mW
   * - Static drop
     - 0.174%
     - 0.109% (1.30 mV)
     - passes
   * - Logic cells, registers, synthesized cells
     - 40,203, 6,675, 49,754
     - 40,043, 6,683, 49,597
     - same build
   * - Placed cells, cell area
     - 55,534, 970,045 um2
     - 55,638, 973,828 um2
     - same build
   * - Wire, vias
     - 3.472 m, 402,071
     - 3.497 m, 404,016
     - same build
   * - Setup at slow in the chip's context
     - −0.103 ns
     - +0.300 ns
     - −0.034 ns (one endpoint)
   * - ``clk`` insertion and skew in the chip's context
     - 2.937, 0.890 ns
     - 2.955, 0.676 ns
     - same tree

Hold at fast fell from +0.035 to +0.018 ns. The worst hold path is
``u_channel_2.memory_write_data[24]`` into the SRAM's ``A_DIN[37]``, and
``s_axi_aclk`` now comes 0.30 ns later against ``clk`` than in run 17, which
the crossing's hold takes up. The sign-off's comparison of the RTL with the
final netlist notes, as in run 17, that 4 of 22,891 compare points
(``u_output_fifo.write_data``) rest on random cycles.

The own checks passed as follows: clock report (no failure at any corner or
mode), scan shift through every chain, four-state reset, layout rules (0 of
1,434 trunk nets off Metal4 and Metal5, padding, 1,058 reserved tracks,
keep-out and TopMetal2 clear), and the held-net route checks (0 markers on
10_route, 12_trunk_repair and 13_route_repair, with and without the trunk
nets held), and the kit's density deck (passed; Metal2 and Metal3 worst
windows 28.56% and 29.13%, Metal5 left to the chip), the view checks
(abstract 6 of 6, 48 Liberty arc tables within 5 ps) and the four mutant
proofs. With the fill counted as
metal, setup at slow is +0.676 ns at
120 MHz and +0.343 ns at 125 MHz, and hold at fast +0.015 ns.

What failed or was not checked
------------------------------

* Timing in the chip's context fails at 125 MHz by 0.034 ns at one clock
  gate enable, and ``clk`` insertion (2.955 ns) and skew (0.676 ns) miss
  their limits in that context. This is the third attempt (chip-context
  run 3), and the targets stay listed with these figures.
* The interface's promise that a calibration access finds a free cycle
  within QUEUE_ENTRIES + 8 cycles does not hold with flushes written back to
  back (design review G6d, open). No check covers it.
* The record check needs a release run, and ``make signoff`` itself was not
  run, so its order of checks and memory use on this build are untested.

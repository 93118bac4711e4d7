Sign-off run 22, antenna diodes at the SRAM pins
================================================

The fault
---------

Release 3.0's GDS breaks the antenna rule on two SRAM address inputs once the
metal and gates inside the SRAMs are counted. The check was a copy of the
kit's antenna deck in which a driver or diode counts only from the metal that
joins it, run on the final GDS of release 3.0's build.

.. list-table::
   :header-rows: 1

   * - Pin
     - Net
     - Cumulative ratio on Metal5
   * - ``u_channel_2.u_memory.u_macro/A_ADDR[5]``
     - ``net7921``
     - 267 (limit 200)
   * - ``u_channel_0.u_memory.u_macro/A_ADDR[4]``
     - ``net7995``
     - 223 (limit 200)

Neither the router's antenna check nor the sign-off command sees these nets.
Both time the SRAM inputs from the abstract LEF, which gives a pin's gate
area (0.20085 um2) but not the wire inside the macro. That wire alone is a
ratio of up to 82 (``A_ADDR[4]`` has 12.2 um2 of Metal2 in the macro), and
the driver inside an SRAM counts only once the route reaches the pin. The
kit's deck as installed passes most of these nets, because it counts a
diffusion anywhere on the net as protection on every layer. Release 3.0's
build was not rebuilt here, so the figures above are those found on its GDS
with the same copy of the deck that ``make antenna-gds`` now runs.

The fix
-------

Diodes on the nets that failed would move the fault to other nets with the
next route, so every SRAM pin now gets its own.

* The global route stage places one ``sg13g2_antennanp`` beside every SRAM
  input and beside every cell input that an SRAM output drives, after the
  hold repair, since a later repair that splits a net would leave the diode
  on the driver's side. Each diode is set down just outside the macro edge
  (or on its load cell) and legalized to the nearest free site.
* A pin counts as protected when a diode stands within 50 um of it. An SRAM
  input has 0.2 um2 of gate and the macro's own wire takes up to 82 of the
  limit of 200, which leaves about 23 um2 of metal, 118 um of Metal2 or
  Metal3 at the least width, before a diffusion must join. A trial on the
  placed block with a bound of 20 um left 1,257 of 2,964 pins without their
  diode after legalization, since the pin channels are full of capture
  registers, tie cells and hold cells.
* An input held by a tie cell within 50 um needs no diode, since the tie
  cell's output diffusion (0.30 or 0.39 um2) does the same on the same short
  wire. This covers 1,955 of the 1,994 tied inputs.
* The ECO gives a diode again to any pin that a repair split from its diode
  or whose diode stands too far away.
* ``make antenna-gds`` runs the copy of the deck on the final GDS, with the
  SRAM layouts merged, and fails on any marker. It is part of ``make
  signoff``. ``make antenna-gds-test`` runs it on two small generated layouts
  and passes only when it fails on a gate joined to a long Metal5 wire alone
  (ratio 260.4) and passes once a diode joins that gate on Metal1. The test
  is part of CI.

What was run
------------

Commit e7380ce was built with ``make views THREADS=12 ROUTE_THREADS=14``
from an empty build folder. A later commit rewords two comments of
``flow/scripts/macro_diodes.tcl``, which is an input of the global route and
ECO stages, so a checkout after it rebuilds those stages and all that follow
before it can reuse this build. The stages up to detailed placement are those of
release 3.0, and the global route stage is the first that differs.

.. list-table:: Stage results
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Clock tree
     - 753
     -
   * - Global route
     - 953
     - 1,004 SRAM pin diodes placed, 2,964 pins of which 1,955 held by a tie
       cell within 50 um, 19 pins left without a diode within 50 um, 1,425
       diodes in all after antenna repair, no overflow (26.27% usage), setup
       −0.154 / +0.179 ns at 125 / 120 MHz, hold −0.002 / −0.007 ns
   * - Route
     - 1,856
     - 0 router markers, 14 antenna nets for the ECO, setup +0.367 / +0.664
       ns
   * - ECO
     - 2,131
     - 19 diodes added, 14 pins still without a diode or tie cell within
       50 um (13 tied inputs and ``A_DIN[1]`` of the output FIFO's low SRAM,
       11 of the 14 on that SRAM, nearest at 51 to 64 um), 0 antenna nets,
       6 hold cells (one 25.55 um from its loads), setup +0.071 / +0.404 ns,
       hold +0.095 / +0.018 ns
   * - Trunk repair, route repair
     - 154, 1,084
     - 8 trunk nets routed again on Metal4 and Metal5
   * - Route check, fill, final
     - 288, 1,026, 21
     - 0 markers with no net held

The build has 56,642 placed cells (release 3.0 55,635), 1,007 more, almost
all of them the new diodes. The final database holds 1,515 diodes, those of
the antenna repair included.

.. list-table:: Checks on the final GDS and database
   :header-rows: 1

   * - Check
     - Release 3.0
     - Run 22
   * - ``make antenna-gds``
     - 2 nets over the limit (267 and 223 on Metal5)
     - pass, 0 markers on 31 rules, 1,767 s on four threads
   * - ``make check-layout``
     - pass
     - pass (0 of 1,464 trunk nets off Metal4 and Metal5, 0 cells in the
       padding of 11,085 padded cells, reserved tracks and keep-out empty)
   * - ``make clock_report``
     - ``clk`` 2.187 ns, skew 0.557 ns at slow
     - pass, ``clk`` 2.197 / 1.391 / 0.943 ns and ``s_axi_aclk`` 2.245 /
       1.415 / 0.972 ns at slow, typical and fast; skew 0.551 / 0.349 /
       0.249 ns; SRAM clocks within 0.032 ns of their capture registers

Sign-off
--------

``signoff run signoff/scatter_fusion.toml -j 10 --record`` ran on the build
from the same checkout and ended ``SIGNOFF PASS scatter_fusion: 29 passed;
not applicable: frozen, rebuilt, levels, faults, record`` in 3,595 s, with
``make antenna-gds`` beside it. Its 16 figures for the 120 MHz part are in
``runs/signoff.csv``, whose rows for the 125 MHz grade are still those of
sign-off run 21.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 127 s
   PASS  slack        39 of 39 items passed, 763 s
   PASS  lvs          12 of 12 items passed, 1562 s
   PASS  drc          3 of 3 items passed, 3588 s
   SIGNOFF PASS scatter_fusion: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off figures, 120 MHz part
   :header-rows: 1

   * - Figure
     - Run 21 (release 3.0)
     - Run 22
   * - Setup at slow, ``func``
     - +0.516 ns
     - +0.404 ns (``u_merge_tree.merge_event[22]`` to
       ``u_match_queue.flushed[4]``)
   * - Setup at typical / fast
     - +2.311 / +3.170 ns
     - +2.284 / +3.150 ns
   * - Hold at fast
     - +0.020 ns
     - +0.019 ns (``ch3_data[38]`` to a channel 3 arrival register)
   * - Hold at slow
     - +0.087 ns
     - +0.095 ns (an SRAM data input of channel 2)
   * - ``shift`` setup / hold
     - +28.38 / +0.020 ns
     - +28.38 / +0.019 ns
   * - Antenna nets (router's check), DRC markers (862 rules), LVS
     - 0, 0, clean
     - 0, 0, clean
   * - Static drop ``VDD`` / ``VSS``
     - 0.127% / 0.088%
     - 0.126% / 0.089%
   * - Power on the workload
     - 40.23 mW
     - 40.23 mW
   * - Placed cell area
     - 980,841 um2
     - 986,429 um2

The worst setup path at slow is the same merge register as in run 21, with
0.112 ns less slack. The path reaches no SRAM, so none of the new diodes
lies on it. The ECO ended at +0.071 ns at 125 MHz against +0.183 ns in run 21,
and the loss comes with the route and ECO that follow the changed global route
stage. It was not traced further.

The 125 MHz grade was checked in part, with ``signoff run
signoff/scatter_fusion_125.toml --only slack,clocks,electrical,power,goals -j 6``
(475 s). Slack, clocks, electrical and power passed: setup at slow +0.071 ns
on the same merge path (run 21 +0.183 ns), +2.083 ns typical and +2.949 ns
fast, hold as at 120 MHz, and 41.91 mW on the workload against the goal of
42.7 mW. The goals check ended in an error, because four of its goals take
their figures from the bench and size checks, which this selection left out.
The verdict was ``SIGNOFF FAIL`` for that reason. A whole 125 MHz run was not
made.

.. figure:: layout_r31.png

   The routed block of sign-off run 22, drawn from its GDS, which is also
   the GDS of release 3.1 (sign-off run 23).

What was not run
----------------

``make signoff`` was not run on this build, so the held checks, view checks,
scan and four-state simulations, mutant proofs, directed tests, equivalence,
density, timing with the fill and timing in the chip's context were not run
on it, nor were a whole 125 MHz sign-off run and the release runs. The build is
therefore not a release. The 14 pins whose nearest diode or tie cell stands 51
to 64 um away pass the GDS check but miss the flow's own bound of 50 um.

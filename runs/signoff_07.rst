Sign-off run 7
==============

Source: ``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_ARGS=--record``
from a clean clone with an empty build folder, in one build folder across
three commits. Each time only the stages whose inputs had changed ran again.

.. list-table::
   :header-rows: 1

   * - Commit
     - Stages
     - What changed
   * - bba34c1
     - synthesis to global route
     - clock pins cleared in the trunk stage too, rows tried above and below
       (`clock trunk trials 1 <trunks_01.rst>`_)
   * - 9c438b9
     - trunk stage, route stage
     - access point references cleared before a net turns special: the route
       stage at 10513fb crashed at the end of its router call
   * - c8af843
     - ECO onwards, sign-off, own checks
     - trunk guides on whole global route cells: the ECO at 9c438b9 stopped
       with ``DRT-0229`` and ``DRT-0218`` on guides along the wires

Commits ec5149c and 10513fb, pulled between those stages, changed only the
ECO and the trunk procedures that the ECO calls. The final commit removes the
unused first form of the trunk guide procedure and tidies a comment; no stage
behaves differently.

Stage times at 8 threads (trunk, route and ECO stages at 12)::

    synth 46 s, synth_odb 2 s, floorplan 2 s, scan 1 s, pdn 4 s, gpl 128 s,
    repair 324 s, dpl 75 s, cts 443 s, grt 612 s, trunks 196 s (first),
    trunks 159 s, route 965 s, eco 1,132 s, final 9 s

The first route stage crashed after about 14 minutes. Sign-off run 6, trials
of the ECO and the landing checks ran beside parts of this run, so the times
are longer than in run 4.

Clock tree, trunks and routes
-----------------------------

The clock tree stage moved 1,658 tree cells so that no clock pin lies within
0.6 um of a Metal4 strap or of an SRAM's Metal4 halo, none left blocked. After
the global route stage's legalization the trunk stage moved 25 more, again
none left blocked. The trunk stage routed all 2,344 trunk nets alone on
Metal4 and Metal5 with none left to the signal route and no antenna
violation, and the route stage held them all while it routed the other nets
to 0 markers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow (ns)
     - TNS (ns)
     - Hold slow / fast (ns)
     - Trunk nets off Metal4 and Metal5
   * - Clock tree (placement estimates)
     - -0.023
     - -0.038
     - +0.124 / +0.047
     - not routed
   * - Global route (usage 27.8%, no overflow, 514 diodes)
     - -0.146
     - -0.475
     - +0.129 / +0.049
     - not routed
   * - Trunk stage
     - 
     - 
     - 
     - 0 of 2,344
   * - Route stage (0 router markers, 32 antenna nets)
     - +0.266
     - 0.000
     - +0.060 / -0.020
     - 0 of 2,344
   * - ECO (156 cells changed, 0 markers, 0 antenna nets)
     - +0.114
     - 0.000
     - +0.154 / +0.051
     - 50 of 2,344

The ECO gave the 2,344 trunk nets guides from their wires, repaired hold,
slew, load and the 32 antenna nets, and legalized 148 changed cells (35
moved more than 20 um, the largest 119.4 um). Its first setup recovery
round measured +0.114 ns on its own routes, so no sizing was needed. The
ECO removed the wires of 4 trunk nets and routed them again, yet afterwards
50 trunk nets carried Metal2 or Metal3, so its router also tore up and
rerouted trunk nets that it was not asked to route.

Sign-off
--------

With the pending list of commit c8af843, which names only the trunk layers,
``signoff run --record`` inside ``make signoff`` ended::

    SIGNOFF PASS scatter_fusion: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone had no copy of the specification's locked limits beside it, so lock
was not applicable there; from the project checkout, ``signoff run --only
lock`` passes 2 of 2 items. The run wrote runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 7
   * - Setup, ``func``, slow / typical / fast (ns)
     - +0.210 / +2.111 / +3.074
     - +0.114 / +2.107 / +3.099
   * - Hold, ``func``, slow / typical / fast (ns)
     - +0.152 / +0.099 / +0.051
     - +0.154 / +0.103 / +0.051
   * - Hold, ``shift``, fast (ns)
     - +0.054
     - +0.052
   * - Clock-pin slew, worst
     - 78.8 ps
     - 82.9 ps
   * - Insertion ``clk``, slow / typical / fast (clock report, ns)
     - 2.386 / 1.554 / 1.083
     - 2.480 / 1.648 / 1.175
   * - Skew, slow / typical / fast (clock report, ns)
     - 0.454 / 0.302 / 0.210
     - 0.564 / 0.400 / 0.299
   * - SRAM clock offset, worst
     - 0.023 ns
     - 0.025 ns
   * - Router / DRC / LVS / antenna nets
     - 0 / 0 / clean / 0
     - 0 / 0 / clean / 0
   * - Power, IR drop
     - 53.1 mW, 0.112%
     - 53.1 mW, 0.112%
   * - Placed cells, standard-cell area
     - 56,327, 1,079,593 um2
     - 56,530, 1,081,901 um2
   * - Trunk nets off Metal4 and Metal5
     - 1,727 of 2,344
     - 50 of 2,344

Skew and insertion rose by about 0.1 ns at every corner. The clock tree stage
now moves about 1,660 tree cells off the places that the tree builder chose,
which is the likely cause; it was not analysed further. Both stay within the
limits (0.6 and 2.7 ns), skew with 36 ps to spare at slow.

Own checks
----------

* ``make clock_report``: insertion and skew pass at every corner and mode;
  the gate-inclusive spread, for information, is 0.856 ns at slow.
* ``make check-views``: the abstract against the database passes 6 of 6, and
  48 Liberty arc tables agree with the block's own timing within 5 ps.
* ``make check-layout``: padding, reserved tracks, keep-out and TopMetal2
  pass; clock trunk layers fail, 50 of 2,344 trunk nets.
* ``make scan-sim``: all eight chains shift without a mismatch.
* ``make x-sim``: pass on the synthesized and the final netlist.
* ``make mutant-proofs``: the four proofs pass (sizer 9 s, channel 20 s and
  23 s, register path 627 s).

``make signoff`` therefore ends with an error, from ``make check-layout``
alone.

What failed or went unchecked
-----------------------------

* Clock trunk layers, the one pending row: 50 of 2,344 trunk nets, all routed
  again by the ECO, which routes without the hold (`clock trunk trials 1
  <trunks_01.rst>`_).
* The kit's extra DRC rules and density were not run by the sign-off command.
* The mutant-proof self-test was not rerun in this run.
* Two antenna diodes sit on clock nets (the clock report lists their inputs
  as not clock pins).


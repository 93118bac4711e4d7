Sign-off run 11, clock tree plan 2
==================================

Source: ``make signoff THREADS=6 ROUTE_THREADS=7 SIGNOFF_ARGS=--record``
from a clean clone of commit 35fca51 with an empty build folder, beside the
specification's locked limits and beside sign-off run 10. The clock tree
stage carries plan 2 (trial E12 in `clock power trial 2
<clock_power_02.rst>`_): a builder of ``sg13g2_buf_8`` alone, gate copies of
up to 16 registers within 300 um, a drive buffer at each long gate output and
delay buffers at early gate leaves.

Stage times at 6 threads (trunk, route, ECO and repair stages at 7)::

    synth 72 s, synth_odb 3 s, floorplan 2 s, scan 1 s, pdn 9 s, gpl 92 s,
    repair 418 s, dpl 94 s, cts 454 s, grt 496 s, trunks 161 s,
    route 1,251 s, eco 1,872 s, trunk_repair 172 s, route_repair 423 s,
    final 10 s

Result
------

The sign-off command ended::

    SIGNOFF FAIL scatter_fusion (not signed off): 26 passed; failed: routing, drc, lvs

Two faults in the routing fail all three checks, and everything else passes.

* A Metal3 short between ``clock_gate_copy_265_clock`` and
  ``clock_gate_leaf_3359868`` at (1,714.555, 770.280) um, which LVS reports
  as the same short.
* A Metal2 spacing fault (M2.b) between ``clock_gate_copy_569_clock`` and the
  scan enable net ``net11104`` at (1,256.160, 807.447) um.

Both first nets join a gate copy's output to its one leaf buffer a few um
away (``clock_gate_copy_265`` at 1,706.40 um and its buffer at 1,713.12 um).
Such a net feeds a buffer, so the trunk stages route it as a trunk net, on
Metal4 and Metal5 with a via stack down to each pin, and hold it while the
other nets are routed. The route repair stage's own check ended with 0
markers. Release 1.2's tree has the same hop below every one of its 918
gates, and its runs 9 and 10 had no such fault.

Cause
-----

The router's whole-block check on the run's final database, in a session of
its own with no net held, found exactly sign-off's two faults. The stage's
check and its routing ran with the trunk nets held, and a held net stands as
obstructions built from its wire's paths and vias (``wire_shapes`` in the
trunk procedures). Each trunk net's wire also carries the router's patches,
short rectangles on Metal2 and Metal3 at its via stacks, which the path
iterator does not return. At ``clock_gate_copy_265``'s buffer the net's
Metal2 and Metal3 paths consist of one point at (1,714.08, 770.28) um with a
patch, and the obstructions there hold only the three vias; the short lies
beside them, from 1,714.46 to 1,714.65 um. So a held trunk net loses its
patches, the router can route other nets into them, and a check with the
nets held cannot see it. The same gap applies to every stage that holds nets:
the route stage, the trunk repair and the route repair. Runs 9 and 10 met no
such case; that is not shown to hold for other trees.

Fix and trial
-------------

The trunk procedures now read each held wire's patches from its encoding and
add them to the obstructions (``wire_patches``). Across the ECO's
database of this run, 54,637 routed nets carry 93,726 patches, and reading
them all takes 3.6 s, so the trunk repair stage, which holds every net but the
trunk nets, held none of those patches before.

The route repair stage ran again with the fix on this run's trunk repair
database, at 12 threads. Its check with the trunk nets held now found 25
markers against 18, ``clock_gate_leaf_3359868`` and ``net11104`` among their
nets, routed 9 nets again and ended with 0 violations; setup +0.172 ns and
hold +0.040 ns at fast. The router's check of the result with no net held,
in a session of its own, found none. Final, GDS, views and the sign-off
command then ran on that database (``make signoff`` without ``--record`` in a
copy of this run's build, where only the route repair database had been
replaced)::

    SIGNOFF FAIL scatter_fusion (not signed off): 29 passed; failed: record

Routing, DRC and LVS passed, and so did the project's own checks on that
build: clock report (skew 0.447, 0.312 and 0.221 ns at slow, typical and
fast), trunk layers (0 of 1,373 off Metal4 and Metal5), view checks, scan
shift, four-state reset and the four mutant proofs. The one failure is the
record check, which
compared the figures with the checkout's runs/signoff.csv of release 1.1
(power 39.741 against 53.106 mW, cell area, wire length and excepted
endpoints); a run with ``--record`` writes them instead. This is a trial on
one stage: plan 2 with the fix has not been run from a clean clone, and the
route and trunk repair stages, which hold nets too, did not run with it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (release 1.2)
     - Run 11
   * - Workload power (clock)
     - 44.266 mW (17.536)
     - 39.741 mW (12.899)
   * - Setup, ``func``, slow / typical / fast (ns)
     - +0.310 / +2.252 / +3.157
     - +0.171 / +2.069 / +3.048
   * - Hold, ``func``, slow / typical / fast (ns)
     - +0.156 / +0.104 / +0.048
     - +0.184 / +0.111 / +0.040
   * - Clock-pin slew, worst, typical
     - 149.0 ps
     - 115.7 ps
   * - Insertion ``clk``, slow (clock report)
     - 2.310 ns
     - 2.409 ns
   * - Skew, slow / typical (clock report)
     - 0.309 / 0.198 ns
     - 0.447 / 0.312 ns
   * - SRAM clock offset, worst
     - 0.025 ns
     - 0.042 ns
   * - Placed cells, standard-cell area
     - 54,301, 968,764 um2
     - 54,299, 959,943 um2
   * - Trunk nets
     - 1,415
     - 1,373

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow (ns)
     - Hold slow / fast (ns)
     - Markers
     - Trunk nets off Metal4 and Metal5
   * - Global route (no overflow, usage 26.0%)
     - +0.018
     - +0.182 / +0.052
     - 
     - 
   * - Route stage (31 antenna nets)
     - +0.399
     - +0.099 / -0.005
     - 0
     - 0 of 1,373
   * - ECO (260 cells changed)
     - +0.172
     - +0.184 / +0.047
     - 0
     - 39 of 1,373
   * - Trunk repair (39 nets routed again)
     - 
     - 
     - 21
     - 0 of 1,373
   * - Route repair (8 nets routed again)
     - +0.171
     - +0.184 / +0.040
     - 0
     - 0 of 1,373

The ECO's legalization left 96 cells more than 20 um from where repair put
them, the largest 124.81 um. Plan 2 saves 4.5 mW at sign-off against release
1.2 and takes the worst clock-pin slew from 149.0 to 115.7 ps, but costs
0.14 ns of skew and 0.14 ns of setup at slow. It is the flow of this checkout
and is not released.

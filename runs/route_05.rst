Detailed route 5
================

Source: sign-off run 3, ``make signoff THREADS=8 ROUTE_THREADS=12`` from a
clean clone with an empty build folder. Synthesis to the clock tree ran at
commit 1178521. Global route stopped there on one register whose padding a
diode took after antenna repair, and ran again at commit 5126e40, which
legalizes once more after the diodes. The earlier stages' inputs hashed equal
and were not run again.

Global route
------------

No overflow (usage 27.5%), 495 antenna diodes at a ratio margin of 30, and no
antenna violation left on the global routes. From reports/9_grt.rpt::

    setup_wns_slow_ns -0.672
    setup_tns_slow_ns -50.376
    hold_wns_slow_ns -0.082
    hold_wns_fast_ns (see the report)

The worst path starts at ``u_merge_tree.merge_event[27]`` and runs through
``hold12579``, a delay cell of 0.75 ns that hold repair put on the register's
output ahead of its whole fanout tree. A timing session on this database with
placement estimates found every worst failing setup path running through that
cell or ``hold12550`` on ``merge_event[29]``. Without the two cells setup was
+0.082 ns, and hold repair without setup violations allowed then met hold at
+0.050 ns with 206 delay cells on the hold-critical loads alone. The ECO stage
now does that (commit cec8060).

Detailed route
--------------

The router's violations by iteration of its one call::

    15151 3184 2564 601 556 521 507 485 483 483 289 58 12 11 10 10 0

It ended clean after the 16th iteration, in 3,111 s at 12 threads. For part
of that time four stray ECO trial sessions of 4 threads each ran beside it,
so the time is not comparable with run 2's. From reports/10_route.rpt, with
sign-off's extraction::

    drc_violations 0
    antenna_violating_nets 33
    setup_wns_slow_ns -0.264
    setup_tns_slow_ns -3.708
    hold_wns_slow_ns 0.078
    hold_wns_fast_ns -0.037
    hold_tns_fast_ns -0.305

.. list-table::
   :header-rows: 1

   * - Item
     - Detailed route 4 (sign-off run 2)
     - Detailed route 5
   * - Router markers
     - 0 after 18 iterations
     - 0 after 16 iterations
   * - Setup, slow
     - -1.130 ns, TNS -59.6 ns
     - -0.264 ns, TNS -3.7 ns
   * - Hold, slow / fast
     - -0.003 / -0.056 ns
     - +0.078 / -0.037 ns
   * - Antenna nets
     - 19
     - 33
   * - Standard cells
     - 54,879, 1,060,769 um2
     - 57,197, 1,095,647 um2

The worst setup path is again the one through ``hold12579``, now ending at a
clock gate enable of the matching queue (-0.264 ns). A ratio margin of 30 at
global route did not lower the antenna count after the route: the nets that
break the rule after the route are others than those that global route
repaired.

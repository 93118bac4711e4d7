Sign-off run 9, the tree plan of 5266d96
========================================

Source: ``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_ARGS=--record``
from a clean clone of commit 6271074 with an empty build folder, beside the
specification's locked limits. The clock tree stage carries the plan of
commit 5266d96 (trial E4 in `clock power trial 1 <clock_power_01.rst>`_), and
every other stage is release 1.1's. The clock power trials of `clock power
trial 2 <clock_power_02.rst>`_ ran beside it.

Stage times::

    synth 50 s, synth_odb 2 s, floorplan 2 s, scan 1 s, pdn 4 s, gpl 52 s,
    repair 322 s, dpl 78 s, cts 418 s, grt 401 s, trunks 99 s,
    route 678 s, eco 748 s, trunk_repair 87 s, route_repair 333 s,
    final 11 s

The whole ``make signoff`` took 100 minutes (08:15 to 09:55).

Stages
------

Up to global route the run repeated trial E4 exactly: setup +0.018 ns and one
SRAM address input 0.082 ns short of hold at fast. The route stage left it at
-0.117 ns, and the ECO's hold repair on the extracted routes mended it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow (ns)
     - Hold slow / fast (ns)
     - Markers
     - Trunk nets off Metal4 and Metal5
   * - Route stage (19 antenna nets)
     - +0.497
     - -0.188 / -0.117
     - 0
     - 0 of 1,415
   * - ECO (172 cells changed)
     - +0.308
     - +0.156 / +0.051
     - 0
     - 17 of 1,415
   * - Trunk repair (17 nets routed again)
     - 
     - 
     - 4
     - 0 of 1,415
   * - Route repair (1 net routed again)
     - +0.309
     - +0.156 / +0.051
     - 0
     - 0 of 1,415

The ECO's legalization left 22 cells more than 20 um from where repair put
them, the largest 64.29 um, all hold cells but one fanout buffer.

Sign-off
--------

The run's pending list still held the power goal's row, and the sign-off
command ended::

    SIGNOFF FAIL scatter_fusion (not signed off): 28 passed; failed: goals

Its only failing item was the goal check's ``nothing fails under the pending
row scatter_fusion:goals:power_mw: remove the row``. The power goal itself
passed at 44.266 mW. Commit 2207066 removes the row.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8 (release 1.1)
     - Run 9
   * - Workload power (clock, SRAMs)
     - 53.1 mW (26.1, 9.3)
     - 44.3 mW (17.5, 9.3)
   * - Setup, ``func``, slow / typical / fast (ns)
     - +0.124 / +2.106 / +3.098
     - +0.310 / +2.252 / +3.157
   * - Hold, ``func``, slow / typical / fast (ns)
     - +0.154 / +0.101 / +0.048
     - +0.156 / +0.104 / +0.048
   * - Hold, ``shift``, fast (ns)
     - +0.048
     - +0.048
   * - Clock-pin slew, worst, typical
     - 83.3 ps
     - 149.0 ps
   * - Insertion ``clk``, slow / typical / fast (clock report, ns)
     - 2.489 / 1.631 / 1.160
     - 2.310 / 1.494 / 1.052
   * - Skew, slow / typical / fast (clock report, ns)
     - 0.573 / 0.383 / 0.284
     - 0.309 / 0.198 / 0.148
   * - IR drop
     - 0.112%
     - 0.115%
   * - Placed cells, standard-cell area
     - 56,530, 1,081,901 um2
     - 54,301, 968,764 um2

The worst clock-pin slew, 149.0 ps against sign-off's 150 ps, is at
``u_defect_sizer.cluster[157]``. Its gate copy's four registers lie far
apart, and one ``sg13g2_buf_4`` drives them all; in E4 such a group of up to
eight registers spans up to 966 um. The tree plan of commit 35fca51 bounds
each gate's group to 300 um.

Own checks
----------

* ``make clock_report``: insertion and skew pass at every corner and mode;
  the gate-inclusive spread, for information, is 0.657 ns at slow.
* ``make check-views``: the abstract against the database passes, and 48
  Liberty arc tables agree with the block's own timing within 5 ps.
* ``make check-layout``: 0 of 1,415 trunk nets off Metal4 and Metal5;
  padding, reserved tracks, keep-out and TopMetal2 pass.
* ``make scan-sim`` and ``make x-sim`` pass.
* ``make mutant-proofs``: the four proofs pass (9 s, 24 s, 19 s and 685 s).

``make signoff`` ended with exit status 2, from the goal check alone.

Power by group
--------------

From ``scripts/power_breakdown.py`` on the run's final database and
sign-off's per-instance power.

.. list-table::
   :header-rows: 1

   * - Group
     - Run 8 cells
     - Run 8 mW
     - Run 9 cells
     - Run 9 mW
   * - Clock buffers and inverters
     - 3,809
     - 23.521
     - 1,606
     - 15.097
   * - Clock gates
     - 918
     - 2.622
     - 918
     - 2.439
   * - Registers
     - 6,671
     - 10.931
     - 6,671
     - 10.893
   * - SRAMs
     - 9
     - 9.262
     - 9
     - 9.262
   * - Fanout buffers
     - 5,747
     - 1.872
     - 5,756
     - 1.859
   * - Hold cells
     - 1,302
     - 0.599
     - 1,261
     - 0.552
   * - Other logic
     - 37,503
     - 4.299
     - 37,550
     - 4.162
   * - Total
     - 
     - 53.106
     - 
     - 44.266

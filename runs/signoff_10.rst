Sign-off run 10, release 1.2
============================

Source: ``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_ARGS=--record``
from a clean clone of commit 2207066 with an empty build folder, in one run
with no commit pulled in. The clone stood beside the specification's locked
limits, so the lock was compared. ``signoff run signoff/scatter_fusion.toml
-j 6 --release --out build/signoff/release`` then ran on the same build.

Commit 2207066 is commit 6271074 of `sign-off run 9 <signoff_09.rst>`_ with
the power goal's pending row removed, and no flow input differs. The run gave
the same databases and figures as run 9, stage by stage. Sign-off run 11
(commit 35fca51) ran beside it.

Stage times at 8 threads (trunk, route, ECO and repair stages at 12)::

    synth 73 s, synth_odb 4 s, floorplan 3 s, scan 2 s, pdn 7 s, gpl 94 s,
    repair 416 s, dpl 93 s, cts 419 s, grt 455 s, trunks 115 s,
    route 854 s, eco 800 s, trunk_repair 96 s, route_repair 349 s,
    final 11 s

The whole ``make signoff`` took 119 minutes (09:45 to 11:44).

Sign-off
--------

With an empty pending list, ``signoff run --record`` inside ``make signoff``
ended::

    SIGNOFF PASS scatter_fusion: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Lock passed 3 of 3 items, the testbench among them. The run wrote
runs/signoff.csv. The release run on the same build ended::

    SIGNOFF PASS scatter_fusion: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its goal check passed 6 of 6 items, the power goal among them, and its lock
check 3 of 3. Commit 2207066 is tagged ``v1.2``.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 8)
     - Release 1.2 (run 10)
   * - Workload power, typical
     - 53.106 mW
     - 44.266 mW
   * - Clock network
     - 26.143 mW
     - 17.536 mW
   * - Registers
     - 10.931 mW
     - 10.893 mW
   * - SRAMs
     - 9.262 mW
     - 9.262 mW
   * - Fanout buffers, hold cells, other logic
     - 6.770 mW
     - 6.573 mW
   * - Leakage, in the above
     - 0.021 mW
     - 0.017 mW
   * - Clock buffers and inverters, count
     - 3,809
     - 1,606
   * - Clock gates and copies, count
     - 918
     - 918

The clock network's share went from 49% to 40%. The tree builder no longer
runs below the clock gates: each gate copy drives its registers through one
``sg13g2_buf_8`` or ``sg13g2_buf_4`` at their centre (918 of them, 1.8 mW),
where release 1.1 had 2,751 ``sg13g2_buf_16`` (7.4 mW). The band trees end
in ``sg13g2_buf_8`` leaf clusters. The split by group and unit is in sign-off
run 9's record, whose figures are the same.

The other large items of the power breakdown were measured, not changed.

* The six delay-line SRAMs take 7.2 mW. Each slot writes its word and reads
  the word of ``offset`` slots before, and a write of an empty slot is what
  clears an old event from the line, so no access can be left out without
  state that says which slots hold events. The workload, the run that
  sign-off measures, puts an event into every slot of every channel, so
  leaving out accesses in slots without events gains nothing on it.
* The 5,756 fanout buffers take 1.9 mW, at 0.3 uW each on average and 7.7 uW
  at most. No net stands out.
* The 1,261 hold cells take 0.55 mW.

Timing and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 8)
     - Release 1.2 (run 10)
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
   * - Insertion ``s_axi_aclk``, slow / typical / fast (clock report, ns)
     - 2.206 / 1.400 / 0.966
     - 2.123 / 1.342 / 0.925
   * - Skew, slow / typical / fast (clock report, ns)
     - 0.573 / 0.383 / 0.284
     - 0.309 / 0.198 / 0.148
   * - SRAM clock offset, worst
     - 0.025 ns
     - 0.025 ns
   * - Router / DRC / LVS / antenna nets
     - 0 / 0 / clean / 0
     - 0 / 0 / clean / 0
   * - IR drop
     - 0.112%
     - 0.115%
   * - Placed cells, standard-cell area
     - 56,530, 1,081,901 um2
     - 54,301, 968,764 um2
   * - Trunk nets off Metal4 and Metal5
     - 0 of 2,344
     - 0 of 1,415

Skew has 0.29 ns to spare at slow, against 27 ps in release 1.1. The worst
clock-pin slew, 149.0 ps against 150 ps, is at
``u_defect_sizer.cluster[157]``, whose gate copy's four registers lie far
apart behind one ``sg13g2_buf_4``. It is the figure with the least margin in
this release.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow (ns)
     - Hold slow / fast (ns)
     - Markers
     - Trunk nets off Metal4 and Metal5
   * - Global route (no overflow, usage 26.3%)
     - +0.018
     - -0.143 / -0.082
     - 
     - 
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

The hold miss at global route is channel 0's SRAM address input
``A_ADDR[7]``, whose register now sits below a gate copy and its buffer. The
ECO's hold repair on the extracted routes mended it. The ECO's legalization
left 22 cells more than 20 um from where repair put them, the largest
64.29 um.

Own checks
----------

* ``make clock_report``: insertion and skew pass at every corner and mode;
  the gate-inclusive spread, for information, is 0.657 ns at slow.
* ``make check-views``: the abstract against the database passes, and 48
  Liberty arc tables agree with the block's own timing within 5 ps.
* ``make check-layout``: clock trunk layers pass, 0 of 1,415 trunk nets off
  Metal4 and Metal5; padding, reserved tracks, keep-out and TopMetal2 pass.
* ``make scan-sim``: all eight chains shift without a mismatch.
* ``make x-sim``: pass on the synthesized and the final netlist.
* ``make mutant-proofs``: the four proofs pass (8 s, 16 s, 14 s and 661 s).

``make signoff`` ended with exit status 0. ``make mutant-proofs-selftest``
ran on the clone of sign-off run 9, whose RTL is this release's: each of its
three harnesses fails with a counterexample on a mutant that the ports see,
as it should.

What failed or went unchecked
-----------------------------

* The kit's extra DRC rules and density were not run by the sign-off command.
* Two antenna diodes sit on clock nets, and the clock report lists their
  inputs as not clock pins.

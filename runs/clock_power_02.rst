Clock power trial 2
===================

The tree plan of commit 5266d96 (trial E4 in `clock power trial 1
<clock_power_01.rst>`_) took the estimated workload power at the clock tree
stage to 44.7 mW, 0.3 mW under the goal. These trials look for margin in the
rest of the clock network. Each changes only the clock tree stage, runs on
sign-off run 7's detailed placement at 3 or 4 threads, and is judged at the
clock tree stage and at global route.

Power is the same estimate as in trial 1: the typical corner, placement
parasitics, the workload's activity at the ports, on the clock tree stage's
database. Its per-instance figures were summed with ``scripts/power_breakdown.py``.
Skew at the clock tree stage comes from the flow's clock report at slow on
placement estimates. The arrival range at global route is the global route
stage's own report (register and SRAM clock pins of both clocks, slow).

Where E4's clock power went
---------------------------

Of E4's 17.9 mW of clock power, the builder's buffers took 12.7 mW and the
918 clock gates 2.5 mW. Although the builder's buffer list then held
``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16``, its tree levels
were ``sg13g2_buf_16``: 190 buffers that drive other buffers (5.5 mW) and 118
that drive registers (3.1 mW). A buffer list of ``sg13g2_buf_8`` alone (E5)
changed only part of them, and ``-tree_buf sg13g2_buf_8`` on top of that left
the same buffer counts by size as E5. The levels follow the builder's root buffer, so E7 names
``sg13g2_buf_8`` as both root and tree buffer. The band, spine and feed
buffers that the stage places above the builder's trees stay
``sg13g2_buf_16``.

Each gate and gate copy (766 copies in E4) clocks at most eight registers,
and costs its own clock pin and a share of a builder leaf cluster in every
cycle, whatever its enable does. E6 lets a copy serve up to 16 registers,
through one leaf buffer for each group of eight.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against E4
     - Power, clock (mW)
     - Skew, CTS (ns)
     - Global route
   * - E4
     - plan of 5266d96
     - 44.7, 17.9
     - 0.307
     - setup +0.018, hold -0.082 fast, arrival 2.079 to 2.448 ns
   * - E5
     - buffer list ``sg13g2_buf_8``
     - 43.4, 16.5
     - not run
     - setup -0.234, hold +0.037, arrival 2.079 to 2.554 ns
   * - E6
     - E5, gate copies of up to 16 registers
     - 39.6, 12.6
     - 0.697
     - not run
   * - E7
     - E5, builder root and levels ``sg13g2_buf_8``
     - 41.6, 14.7
     - 0.311
     - setup -0.036, hold +0.006, arrival 2.067 to 2.653 ns
   * - E8
     - E6 within 80 um
     - not estimated
     - not run
     - stopped: 2,241 gate copies, setup -7.4 ns before repair
   * - E9
     - E7, copies of 16 within 300 um, early leaves delayed
     - 39.8, 13.0
     - 0.346
     - setup +0.029, hold +0.032, arrival 1.998 to 2.696 ns
   * - E11
     - E9 with builder levels ``sg13g2_buf_16``
     - 42.7, 15.9
     - 0.337
     - setup -0.051, 1 antenna net left, arrival 1.906 to 2.552 ns
   * - E12
     - E9, a buffer beside each gate with a long output
     - 40.1, 13.3
     - 0.281
     - setup +0.018, hold +0.052, arrival 2.004 to 2.482 ns
   * - E13
     - E12 with builder levels ``sg13g2_buf_16``
     - 42.9, 16.2
     - 0.252
     - setup +0.003, 1 antenna net left, arrival 1.906 to 2.375 ns

None of these global routes overflowed, and usage stayed between 25.9 and
26.3%. The stage fails on an antenna net that its repair leaves, as E11 and
E13 did with one net each.

Findings
--------

* E6 grouped the registers of a gate by count alone. The registers of one
  enable lie far apart (with groups of eight, the widest spans 966 um and one
  in twenty spans more than 320 um), so a gate copy at a group's centre drove
  its two leaf buffers over up to 320 um. Skew rose to 0.697 ns. A bound of
  80 um on the group (E8) made 2,241 copies, which the enable nets could not
  drive. 300 um gives 589 copies against 766.
* Placement estimates hide the long gate outputs. At global route, E9's
  latest registers (``u_control_registers.gain``) came 0.59 ns after the
  earliest, since their ``sg13g2_slgcp_1`` took 0.47 ns to drive 322 um to two
  leaf buffers. E12 puts an ``sg13g2_buf_8`` beside each of the 212 gates
  whose output spans more than 60 um. That cost 0.3 mW and took the latest
  arrival from 2.696 to 2.482 ns.
* Builder levels of ``sg13g2_buf_8`` cost 2.8 to 2.9 mW less than
  ``sg13g2_buf_16`` (E12 against E13, E9 against E11). At global route their
  clk arrivals start about 0.1 ns later, with a similar spread.
* For calibration, sign-off run 9 routed and signed off E4's plan: 44.27 mW
  at sign-off against 44.7 mW estimated at the clock tree stage, and skew
  0.309 ns at slow on extracted parasitics against an arrival range of 0.369
  ns at global route.

The flow's clock tree stage now carries E12 (commit 35fca51). Its routing and
sign-off are in the run records that follow.

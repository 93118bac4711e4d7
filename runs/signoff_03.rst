Sign-off run 3
==============

Source: ``make signoff THREADS=8 ROUTE_THREADS=12`` from a clean clone with an
empty build folder, started at commit 1178521. The run went on in the same
build folder after each fix below, and each time only the stages whose inputs
had changed ran again:

.. list-table::
   :header-rows: 1

   * - Commit
     - Stages
     - What changed
   * - 1178521
     - synthesis to the clock tree
     - RTL of commit 4e51d2f (retire decision, compares, placement trials 3), flow fixes
   * - 5126e40
     - global route, detailed route
     - legalization after antenna repair (the first global route stopped on one register's padding)
   * - cec8060
     - ECO (first), final, GDS, views, sign-off, own checks
     - ECO takes delay cells off failing setup paths
   * - 48a477c
     - ECO (second) onwards
     - delay cells swapped for buffers, SRAM input slew, far moves reverted, rip-up of marker nets,
       clock report without antenna diodes

Stage times at 8 threads (route and ECO at 12)::

    synth 46 s, floorplan 2 s, scan 1 s, pdn 4 s, gpl 75 s, repair 274 s, dpl 88 s,
    cts 342 s, grt 678 s, route 3,111 s, eco 866 s (first)

The first global route ran for about 25 minutes before it stopped. Four
stray ECO trial sessions of 4 threads ran beside the clock tree, global route
and part of the detailed route, so those times are longer than the stages
need.

Placement, tree and routes
--------------------------

The RTL changes of placement trials 3 hold up after routing: setup at the
clock tree stage +0.084 ns (run 2: -1.058), at global route -0.672 ns (run 2:
-1.423), at the route stage -0.264 ns with sign-off's extraction (run 2:
-1.130). Detailed route 5 has the route stage.

First ECO
---------

The first ECO (commit cec8060) repaired slew and fanout (57 buffers), setup
(6 cells sized up, 4 pin swaps), hold (64 delay cells) and antennas (56
diodes), then routed the changed nets and ran two more diode rounds::

    router markers by iteration   2008 293 190 11 4 2 2 0
    antenna round 1 (5 nets)      191 15 8 4 4 0
    antenna round 2 (1 net)       2 0

Its timing inside the session read +0.115 ns after setup repair, so the
delay cell step found no failing path and removed nothing. The re-extracted
block then missed by 0.591 ns. From reports/11_eco.rpt::

    changed_cells 192
    drc_violations 0
    antenna_violating_nets 1
    setup_wns_slow_ns -0.591
    setup_tns_slow_ns -22.416
    hold_wns_slow_ns 0.157
    hold_wns_fast_ns 0.055

Sign-off on that database ended ``SIGNOFF FAIL scatter_fusion (not signed
off): 24 passed; failed: electrical, record; open: antenna, slack, clocks``.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause found
   * - Setup, func, slow
     - -0.591 ns, 108 of 14,820 endpoints, TNS -22.4 ns
     - ``hold12550``, a 0.645 ns delay cell on ``merge_event[29]`` ahead of its
       fanout tree, and two repair buffers that legalization placed far from
       their nets
   * - Electrical
     - SRAM read enables of channels 0 and 1 at 1.008 ns against 0.595 (slow);
       ``A_BM[39]`` of channel 0 at 0.390 ns against 0.380 (fast)
     - one ``sg13g2_inv_2`` drives both read enables 380 um apart, and a tie
       cell drives the mask pin over a long wire; repair_design times the nets
       that it changes without the extraction and did not see either
   * - Antenna
     - 1 net at a ratio of 201.4 against 200
     - 
   * - Clock-pin slew, typical
     - 213.7 ps against 150 at ``u_channel_5.captured_word[20]``, 2 of 6,671 pins
     - the clock tree stage left this register directly on a trunk net 270 um
       from its driver
   * - Clock report, slow
     - insertion 2.813 ns (2.7 allowed), skew 0.657 ns (0.6 allowed), SRAM
       offsets of channels 1 and 2 at 0.116 and 0.225 ns (0.1 allowed)
     - the read-data capture registers of channel 2, placed at the SRAM's pins,
       are clocked 0.44 ns after the mean
   * - Clock trunk layers
     - 1,737 of 2,339 trunk nets with Metal2 or Metal3 beyond pin access
     - see below
   * - Record
     - the recorded figures are those of run 2
     - recorded again after the final run

Second and third ECO (not kept)
-------------------------------

Two more ECO versions ran on the same routed block, each stopped before the
GDS when its router did not clear:

* Commit 48a477c turned the failing path's delay cell (``hold12579``) into a
  ``sg13g2_buf_4``, strengthened the read enables' inverter to
  ``sg13g2_inv_8``, moved the mask pin's tie cell to the SRAM pin, put four
  resized cells that legalization had moved over 20 um back to their old
  size, and added rip-up rounds for the nets at the remaining markers. The
  router went ``2092 326 235 61 43 42 42``, then ``28 28 17 16`` in its second
  call, and the two rip-up rounds raised the count from 31 to 42.
* Commit 8b2e37d left the tie cell in place and took the rip-up rounds out.
  The router went ``2012 319 210 45 20 20 15 14 14 7 7``, then rose to 14 in
  its second call and stayed there. The stage was stopped.

In both, 70 of the ECO's new cells landed more than 20 um from where repair
put them (one 202 um), since the placement around the matching queue has no
free sites left. The figures of this run therefore come from the first ECO,
whose database was restored into the build folder for the recorded sign-off
run and the clock report.

Result
------

``signoff run --record`` on the databases of the first ECO, with the pending
list of commit bbf060b, ended::

    SIGNOFF OPEN scatter_fusion (not signed off): 24 passed; open: antenna, slack, clocks, electrical

and wrote runs/signoff.csv. With the project's own checks, the figures are
at slow in ``func`` unless stated.

.. list-table::
   :header-rows: 1

   * - Item
     - Sign-off run 2
     - Sign-off run 3
   * - Setup, slow / typical / fast
     - -1.409 / +2.135 / +3.066 ns
     - -0.591 / +2.133 / +3.098 ns
   * - Failing endpoints, TNS
     - 358, -97.3 ns
     - 108, -22.4 ns
   * - Hold, worst
     - +0.049 ns (fast)
     - +0.055 ns (fast)
   * - Router markers, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - Antenna nets
     - 8
     - 1 (ratio 201.4)
   * - Electrical
     - pass
     - 3 SRAM input pins over their slew limit
   * - Clock-pin slew at typical
     - 192.4 ps at 1 pin
     - 213.7 ps, 2 pins
   * - Insertion and skew at slow (clock report)
     - 2.638 ns, 0.527 ns
     - 2.813 ns, 0.657 ns
   * - SRAM clock offsets
     - at most 0.100 ns
     - channel 2 at 0.149 to 0.225 ns, channel 1 at 0.116 ns (slow)
   * - Clock trunk nets with Metal2 or Metal3
     - 1,688 of 2,328
     - 1,737 of 2,339
   * - Power, static drop
     - 53.8 mW, 0.164%
     - 54.5 mW, 0.192%
   * - Placed cells, area, utilisation
     - 55,117, 1,064,147 um2, 64.6%
     - 57,380, 1,098,033 um2, 65.5%
   * - Mutants caught (all, control)
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20 (on the new draw, with the peak-amplitude rounds)

The own checks: clock report fails at slow (insertion, skew, SRAM offsets) and
on channel 2's SRAM offset at typical and fast; ``make check-views`` passed
(abstract 6 of 6, 48 arc tables within 5 ps); ``make check-layout`` fails on
trunk layers and passes padding, reserved tracks, keep-out and TopMetal2;
``make scan-sim``, ``make x-sim`` and ``make mutant-proofs`` passed.

Three attempts
--------------

Setup at the slow corner has now missed in three full runs with different
fixes: run 1 (-0.788 ns, before the flow timed as sign-off does), run 2
(-1.409 ns, with the flow's extraction matched to sign-off's) and run 3
(-0.591 ns, after the RTL changes for the retire decision, with hold delay
cells taken off the worst path). The antenna rule has missed in three runs (3
nets, 8 nets, 1 net at a ratio of 201.4). Both stay on the pending list with
their best figure and cause. The clock-pin slew has missed twice, for two
different causes (a resized register moved far by the ECO in run 2, a
register left on a trunk net by the tree builder in run 3).

The clock report counted eight antenna diodes on clock nets as register
sinks. It now leaves out every input that is not a register's or latch's
clock pin and says how many it left out.

Clock trunk layers
------------------

A count on the routed block of sign-off run 2 (final.odb) of the Metal2 and
Metal3 wire beyond pin access on each trunk net: 1,681 nets, median 8.8 um,
90% under 24.8 um, 99% under 154 um, 24,602 um in all. 760 of the nets are
the short nets from a clock gate copy's output to the first buffer of its
branch, and 915 nets are driven by tree buffers. The detailed router takes
the lower layers for the hops from a pin to the first Metal4 track. The
global route holds the clock nets to Metal4 and Metal5 (run 2), and the
detailed router has no layer range of its own for a set of nets; routing the
trunk nets alone in a pass before the signal nets was not built.

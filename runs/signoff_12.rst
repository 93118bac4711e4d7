Sign-off run 12, release 1.3
============================

Source: ``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_ARGS=--record``
from a clean clone of commit f26ba88 with an empty build folder, in one run
with no commit pulled in, beside the specification's locked limits. ``signoff
run signoff/scatter_fusion.toml -j 6 --release --out build/signoff/release``
then ran on the same build.

Against release 1.2 (commit 2207066, `sign-off run 10 <signoff_10.rst>`_) the
flow carries clock tree plan 2 of `sign-off run 11 <signoff_11.rst>`_, the
held nets' via-stack patches, a closing route check with no net held, an ECO
that places its hold cells at their loads with a margin of 0.03 ns, and the
spare cell pool.

Stage times at 8 threads (trunk, route, ECO, repair and check stages at 12)::

    synth 66 s, synth_odb 4 s, floorplan 1 s, scan 2 s, pdn 5 s, gpl 68 s,
    repair 396 s, dpl 93 s, cts 419 s, grt 493 s, trunks 115 s,
    route 632 s, eco 466 s, trunk_repair 51 s, route_repair 80 s,
    route_check 27 s, final 7 s

The whole ``make signoff`` took 79 minutes (14:15 to 15:34).

Sign-off
--------

With an empty pending list, ``signoff run --record`` inside ``make signoff``
ended::

    SIGNOFF PASS scatter_fusion: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Lock passed 3 of 3 items, the testbench among them, and the goal check 6 of 6
with the tightened power goal of at most 41 mW. The run wrote runs/signoff.csv.
The release run on the same build ended::

    SIGNOFF PASS scatter_fusion: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its lock check passed 3 of 3 items, its goal check 6 of 6 and its record
check 18 of 18 against the recorded figures. The release run took 14 minutes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 10)
     - Release 1.3 (run 12)
   * - Workload power, typical (clock network)
     - 44.266 mW (17.536)
     - 39.574 mW (12.908)
   * - Leakage, in the above (spare cells)
     - 0.017 mW
     - 0.017 mW (0.00007 mW)
   * - Clock-pin slew, worst, typical
     - 149.0 ps
     - 116.1 ps
   * - Insertion ``clk``, slow / typical / fast (clock report, ns)
     - 2.310 / 1.494 / 1.052
     - 2.390 / 1.534 / 1.056
   * - Insertion ``s_axi_aclk``, slow / typical / fast (clock report, ns)
     - 2.123 / 1.342 / 0.925
     - 2.126 / 1.338 / 0.911
   * - Skew, slow / typical / fast (clock report, ns)
     - 0.309 / 0.198 / 0.148
     - 0.422 / 0.291 / 0.202
   * - SRAM clock offset, worst
     - 0.025 ns
     - 0.042 ns
   * - Setup, ``func``, slow / typical / fast (ns)
     - +0.310 / +2.252 / +3.157
     - +0.084 / +2.089 / +3.063
   * - Hold, ``func``, slow / typical / fast (ns)
     - +0.156 / +0.104 / +0.048
     - +0.162 / +0.091 / +0.032
   * - Hold, ``shift``, fast (ns)
     - +0.048
     - +0.032
   * - ECO cells changed, over 20 um from repair's spot, largest move
     - 172, 22, 64.29 um
     - 128, 8, 53.66 um
   * - Spare cells (gates and tie cells)
     - none
     - 419 and 131 in 105 clusters
   * - Placed cells, standard-cell area
     - 54,301, 968,764 um2
     - 54,652, 963,321 um2
   * - Router / DRC / LVS / antenna nets
     - 0 / 0 / clean / 0
     - 0 / 0 / clean / 0
   * - IR drop, worse rail
     - 0.115%
     - 0.113%
   * - Trunk nets off Metal4 and Metal5
     - 0 of 1,415
     - 0 of 1,373

Plan 2 saves 4.7 mW of workload power and takes the worst clock-pin slew from
149.0 to 116.1 ps, the figure with the least margin in release 1.2. It costs
skew (0.422 ns at slow, 0.18 ns under the limit) and setup. The setup margin
at slow is the smallest of the three releases. The worst path runs from the
merge register (``u_merge_tree.merge_event[45]``) through about twenty cells
to the enable of ``clock_gate_copy_537``, a clock gating check, where the gate
copy's clock comes earlier than its registers' clock.

Sign-off's instance file gives both output FIFO SRAMs 0.1034 mW of internal
power and no switching power. The workload keeps ``defect_ready`` high, so
every record bypasses the FIFO into the output register, ``A_MEN`` and
``B_MEN`` stay low for the whole run and no ``B_DOUT`` bit toggles. The
Liberty's clock-pin power for a rising edge with the macro disabled (0.539 pJ
on ``A_CLK`` with ``A_WEN`` high, 0.323 pJ on ``B_CLK`` with ``B_REN`` high)
at 120 MHz gives exactly that 0.1034 mW, equal for the two macros because
their pins see the same activity. The figure leaves out no access that the
workload makes. The FIFO's accesses while the writer stalls are not in it,
since the workload does not stall the writer.

Held nets and the closing check
-------------------------------

The route, trunk repair and route repair stages hold nets as obstructions
that now carry each wire's via-stack patches (commit 4ff7411). ``make
held-checks`` ran the router's whole-block check on each of their databases
twice, each time in a session of its own: once with the 1,373 trunk nets held
as those stages hold them, and once with nothing held.

.. list-table::
   :header-rows: 1

   * - Database
     - Markers, trunk nets held
     - Markers, nothing held
   * - Route stage (10_route)
     - 0
     - 0
   * - Trunk repair (12_trunk_repair)
     - 0
     - 0
   * - Route repair (13_route_repair)
     - 0
     - 0

The new route check stage runs the same check with nothing held on the route
repair database and fails the flow on any marker before the final stage. It
found 0 markers here in 27 s. On sign-off run 11's final database it failed
with that run's two faults (2 markers, exit status 1), so it would have
stopped run 11 before the final stage.

ECO placement
-------------

Sign-off run 11's ECO left 96 cells more than 20 um from where repair put
them. 93 of them were hold cells, and 137 of its 139 hold repairs were for
endpoints that already had positive hold slack on the extraction but less
than the ECO's margin of 0.05 ns. Repair puts a delay cell halfway between its
driver and its load. For the channel 4 and 5 input ports that spot lay among
the port buffers in the strip west of the macro column, where 16 free slots
within 20 um served 78 cells, and for the sizer's records into the output FIFO
it lay inside the FIFO SRAM. The pin channels were 72 to 76% full in both run
10 and run 11, so plan 2 had not filled them.

Two changes followed. The ECO's hold margin is 0.03 ns, since the change from
the ECO's extraction to sign-off's was 0.007 ns at most in runs 10 and 11, and
each new hold cell starts at the centre of its loads, where their rows have
room. On run 11's routes the changed ECO added 57 hold cells and left 12 cells
over 20 um (largest 60.74 um). In this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - Hold cells added by the ECO
     - 139
     - 43
   * - Cells over 20 um from their legalization start, largest move
     - 96, 124.81 um
     - 8, 53.66 um
   * - Hold cells over 20 um from their nearest load, largest
     - not measured
     - 15, 48.07 um
   * - Hold after the ECO, fast (stage report)
     - +0.047 ns
     - +0.021 ns

The largest moves are two repair buffers for long wires (``wire12969`` and
``wire12970``, 53.66 and 47.74 um), whose midpoints lay over the macro
column, and five hold cells of 22 to 33 um. The distance from a hold cell to
its loads, which the stage now reports, is the figure that matters for a
delay cell. Fifteen hold cells still sit more than 20 um from their loads,
where the rows next to the loads are full. Hold at sign-off is +0.032 ns at
fast.

Spare cells
-----------

The detailed placement stage placed 105 clusters, 79 base clusters of
``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and ``sg13g2_a21oi_1`` and 26 dense
clusters of ``sg13g2_inv_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``,
``sg13g2_xor2_1``, ``sg13g2_buf_2``, ``sg13g2_dlygate4sd3_1`` and
``sg13g2_sdfrbpq_1``: 419 gates (1.06% of the 39,558 logic cells) and 131 tie
cells, 6,352 um2 (0.66% of the standard-cell area). Of the 124 grid and line
points, 19 had no register within 150 um and were left out. Every register
has a cluster within 142.1 um, and the detailed placement stage's legalization
moved no spare cell more than 22.4 um. The spare table of the integration notes and the picture
`spares.png <spares.png>`_ come from this run's final database.

With the pool in, structure, equivalence, the cell ceiling (54,652 placed
against 62,000) and the scan chains (938 to 939 cells and 102, as before)
pass, and the spare cells' leakage is 0.07 uW at the typical corner.

The stage fails when a register lies over 150 um from a cluster. With the
reach set to 120 um on sign-off run 11's repaired database it stopped with
``a register lies 142.1 um from the nearest spare cluster, over 120.0``.

Clock tree
----------

The tree builder again left one gate copy's clock input unconnected
(``clock_gate_copy_391``), as it did under plan 1 (``clock_gate_copy_562``)
and in run 11. Plan 2 therefore still needs the reconnection, and the clock
tree stage keeps the check that finds such a gate and joins it to the nearest
tree net that feeds gates and has room.

Own checks
----------

* ``make clock_report``: insertion and skew pass at every corner and mode.
* ``make held-checks``: the table above.
* ``make check-views``: the abstract against the database passes, and 48
  Liberty arc tables agree with the block's own timing within 5 ps.
* ``make check-layout``: 0 of 1,373 trunk nets off Metal4 and Metal5;
  padding, reserved tracks, keep-out and TopMetal2 pass.
* ``make scan-sim``: all eight chains shift without a mismatch.
* ``make x-sim``: pass on the synthesized and the final netlist.
* ``make mutant-proofs``: the four proofs pass (6 s, 11 s, 9 s and 461 s).

Not run: the kit's extra DRC rules and density, as in every release.

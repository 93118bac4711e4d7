Sign-off run 17, first build of the 125 MHz grade
=================================================

What was run
------------

This is a development build of release 3.0, not a release. The flow of
commit 4b11536 implemented the block at the 125 MHz constraints from
synthesis to the ECO, in the working build folder, with ``THREADS=8
ROUTE_THREADS=12``. The stages' inputs are those of 4b11536, and the later
commits up to the one that records this run change no stage input. Then
``make signoff THREADS=8`` (commit 549b7fb with the Makefile of that time)
ran the views, both grades' sign-off runs side by side and the own checks.

The 125 MHz sign-off run of ``make signoff`` was stopped by the kernel for
lack of memory about 25 minutes in, while the 120 MHz run's extra-rule DRC, a CI
dry run and a second flow build shared the machine::

   Out of memory: Killed process 24493 (python3) total-vm:12171856kB, anon-rss:7567820kB

Before it stopped, its power and ir checks had failed for a configuration
fault. The 125 MHz grade's workload ran at the bench's default period::

   fail period/clk: the workload test=workload,seed=1 runs clk at 8.334 ns, and the mode
   func signs it off at 8 ns; pass the bench that period in power.workload

Commit e0406f5 passes ``+period_ns=8.0`` to the workload, and ``signoff run
signoff/scatter_fusion_125.toml`` ran again alone on the same build. The
Makefile now runs the two grades' sign-off one after the other.

.. image:: layout_r30_first.png
   :alt: routed block of the first 125 MHz build, drawn from its GDS

Results
-------

The 120 MHz sign-off run ended ``SIGNOFF FAIL scatter_fusion: 29 passed;
failed: record``. Every check passed, the extra-rule DRC among them (0
markers, 3,700 s), except the record, which compares the build with release
2.0's recorded figures and found setup moved from +0.049 to +0.400 ns and
the excepted endpoints from 12,682 to 12,836. A release run records the new
figures, so this is expected of a new layout.

The 125 MHz sign-off run, run again alone with the fixed workload, ended
``SIGNOFF FAIL scatter_fusion_125: 29 passed; failed: record``. Every check
passed, the extra-rule DRC (3,610 s), slack, clocks, power (41.42 mW against
the grade's goal of 42.7 mW), ir and the goals among them. The record check
stopped because ``runs/signoff.csv`` has no row for the grade yet; the
release run writes it with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (sign-off run 16)
     - This build, 120 MHz
     - This build, 125 MHz
   * - Setup at slow, func
     - +0.049 ns
     - +0.400 ns
     - +0.067 ns
   * - Setup at typical and fast, func
     - +1.901, +2.933 ns
     - +2.127, +3.012 ns
     - +1.926, +2.811 ns
   * - Setup at slow with the fill as grounded metal
     - +0.028 ns
     - +0.377 ns
     - +0.044 ns
   * - Setup in shift, slow
     - +28.28 ns
     - +28.22 ns
     - +28.22 ns (same constraints)
   * - Hold at slow, typical, fast (func)
     - +0.134, +0.070, +0.027 ns
     - +0.119, +0.069, +0.035 ns
     - same constraints
   * - Hold in shift at fast
     - +0.040 ns
     - +0.039 ns
     - 
   * - Skew at slow, typical, fast
     - 0.425, 0.273, 0.202 ns
     - 0.456, 0.329, 0.237 ns
     - same tree
   * - Insertion of ``clk`` at slow, typical, fast
     - 2.371, 1.510, 1.044 ns
     - 2.443, 1.582, 1.098 ns
     - same tree
   * - Clock-pin slew
     - 97.7 ps
     - 120.4 ps
     - 
   * - Workload power (clock network)
     - 39.83 mW (13.06)
     - 39.76 mW (12.84)
     - 41.42 mW
   * - Static drop
     - 0.133%
     - 0.174% (2.09 mV)
     - passes
   * - Logic cells, registers, synthesized cells
     - 39,503, 6,671, 48,916
     - 40,203, 6,675, 49,754
     - same build
   * - Placed cells, cell area
     - 
     - 55,534, 970,045 um2 (62.0% with the macros)
     - same build
   * - Wire, vias
     - 3.537 m, 399,452
     - 3.472 m, 402,071
     - same build
   * - Setup at slow in the chip's context (wires counted twice)
     - −0.570 ns (chip-context run 1)
     - −0.103 ns
     - −0.436 ns
   * - ``clk`` insertion and skew in the chip's context
     - 2.861, 0.835 ns
     - 2.937, 0.890 ns
     - same tree

The own checks of ``make signoff`` passed apart from the chip context: the
clock report on the final database's own extraction (tables above), held-net
route checks (0 markers on 10_route, 12_trunk_repair and 13_route_repair,
with and without the trunk nets held), view checks (abstract 6 of 6, 48
Liberty arc tables within 5 ps), layout rules (0 of 1,433 trunk nets off
Metal4 and Metal5, padding, 1,058 reserved tracks, keep-out and TopMetal2
clear), scan shift (chains of 939 cells, no mismatch), four-state reset on
both netlists, the four mutant proofs, the retire-bound test and its failing
copy, the equivalence to release 2.0 and its failing copy, and the kit's
density deck (Activ 37.22%, Metal2 and Metal3 worst windows 27.14% and
27.86%, Metal5 left to the chip). With the fill counted as metal, setup at
slow is +0.377 ns at 120 MHz and +0.044 ns at 125 MHz, and hold at fast
+0.038 ns. ``make retire-bound-flush`` was not part of this make signoff.
It was run alone on the same RTL and gave 15 cycles, the failure listed in
the pending list.

The route stage read +0.297 ns at 125 MHz and the ECO's 39 hold cells and
their 95 pushed neighbours took it to −0.021 ns, which the ECO's setup
recovery brought back to +0.067 ns. The held-net route checks report 0
markers on every database with and without the trunk nets held, and the
view checks pass.

What failed or was not checked
------------------------------

* Timing in the chip's context fails at both grades, and the clock tree
  misses insertion (2.937 ns) and skew (0.890 ns) there. It stands in the
  pending list. The worst path runs from ``u_merge_tree.merge_event[22]``
  through the queue's match logic into the enable of queue gate
  ``clock_gate_copy_203``, whose clock arrives 0.55 ns before the launching
  register's. A double-width rule on the clock trunks made it worse
  (chip-context run 2).
* The flush in the expiry cycle gives 15 cycles against 14
  (``make retire-bound-flush``), listed as pending.
* The sign-off's comparison of the RTL with the final netlist passes, but
  notes that 4 of 22,867 compare points (``u_output_fifo.write_data[0]`` and
  three more) rest on 20,000 random cycles rather than a proof. These are
  registers of the FIFO's write data, whose hold select moved to the D
  inputs in this release. Sign-off run 16's report has no such note.

Sign-off run 19, third build of release 3.0
===========================================

What was run
------------

This is the first build with the output path repair (design review O1), the
AXI port reset (O2 to O6) and the flatter east clock trees of chip-context
run 4. Commit c5ddb93 was cloned into a clean checkout with an empty build
folder, and ``make views THREADS=12 ROUTE_THREADS=14`` built it, with other
jobs sharing the machine (the landing checks and the mutant draw), so the
stage times are longer than a quiet machine gives. The clone was then brought
to later commits that change documents and the ECO script alone.

Two earlier starts of the same layout were stopped before detailed routing.
The first, with the output FIFO's place computation written plainly, reached
global route at −0.596 ns (125 MHz) and −0.503 ns (120 MHz): ``defect_ready``
ran through the subtraction of the handshake from the occupancy and the
compares of each staging entry to ``staging[152]``. The decisions are now
formed for a cycle with and without a handshake from registers, and the
handshake selects last. The second start was stopped at detailed routing
when the review of the AXI change found O3 and O4.

Stages
------

.. list-table:: Stage run times (s) and slack at slow (ns)
   :header-rows: 1

   * - Stage
     - Time
     - Setup, 125 / 120 MHz
     - Hold, slow / fast
   * - Synthesis to repair
     - 761
     - +0.065 / +0.305 (ideal clocks)
     -
   * - Detailed placement
     - 445
     - −0.772 / −0.439 (ideal clocks)
     -
   * - Clock tree
     - 866
     - +0.079 / +0.295
     - +0.076 / +0.047
   * - Global route, trunks
     - 961, 203
     - −0.084 / +0.249
     - +0.118 / +0.028
   * - Route
     - 2,376
     - +0.370 / +0.572
     - +0.040 / −0.011

The detailed placement figure comes from a chain of 30 rebuffer cells
(3.5 ns) on a path from ``u_merge_tree.merge_event[42]`` to the enable of a
clock gate, which the setup repair of the placement stage strung. The clock
tree stage removes such chains (100 buffers here) and repairs again, as its
script has done since the chains were first seen. The tree builder's buffers
taken out of the east trees were 22, as in the trials.

The first ECO stopped after about 1,800 s on a placement check:

::

   [WARNING DPL-0005] Overlap check failed (1).
    u_merge_tree.merge_event\[31\]$_DFF_PN0_ (sg13g2_sdfrbpq_1) overlaps fanout7381 (sg13g2_buf_8)
   [ERROR DPL-0033] detailed placement checks failed.

``fanout7381``, resized by the setup repair, found no site within 20 um, went
back to its old size and place and was then held there, while
``merge_event[31]``, pushed along its row by a new hold cell, had been
legalized onto that place. The ECO now legalizes the reverted cells again
with the other changed cells, and the ECO ran again from the route
database in 1,529 s. Before its repair the setup in the chip's context was
−0.376 ns at 125 MHz on the ECO's own parasitics (run 18: −0.549 ns). It
placed 21 hold cells at their loads, pushing 65 neighbours along their rows,
none of them a clock sink, and its check of the whole block found 0 markers.
After it the plain setup at slow was +0.326 ns at 125 MHz and +0.659 ns at
120 MHz, and hold +0.029 ns at slow and +0.031 ns at fast. 47 changed cells
moved over 20 um in legalization (128.65 um at most), as listed in the stage
report.

Results
-------

After the ECO the trunk repair (174 s), route repair (689 s, 0 markers),
route fix (8 s), route check (366 s, 0 markers), fill (1,026 s) and final
stages ran, and ``make views`` ended without error. The route repair stage
reported setup +0.660 ns at 120 MHz and +0.327 ns at 125 MHz at slow, and
hold +0.029 ns at slow and +0.031 ns at fast.

``make clock_report`` and ``make chip-context`` then ran on the final
database. Both fail on the clock limits.

.. list-table:: Clock trees and setup at slow, final database
   :header-rows: 1

   * - Figure
     - Plain extraction
     - Chip's wires counted twice
   * - ``clk`` register insertion, min / mean / max (ns)
     - 1.660 / 1.903 / 2.738
     - 1.949 / 2.342 / 3.423
   * - ``s_axi_aclk`` register insertion, max (ns)
     - 2.212
     - 2.323
   * - Skew over both clocks' registers and SRAM pins (ns)
     - 1.079
     - 1.473
   * - Setup, 120 / 125 MHz ``func`` (ns)
     - +0.660 / +0.327 (route repair stage)
     - +0.259 / −0.035 (TNS −0.105 at 125 MHz)

The plain report also fails at typical (skew 0.682 ns) and passes at fast
(skew 0.440 ns). Two registers make the maximum: ``u_output_fifo``'s
``defect_data[63]`` at 2.738 ns and ``staging[30]`` at 2.724 ns, 0.51 ns
after the next register (``u_axi_lite_slave.write_data[27]``, 2.212 ns).
Both are staging registers of the output FIFO, behind one clock gate copy:

::

     1    0.09    0.60    0.56   10.36 ^ clock_gate_copy_368/GCLK (sg13g2_slgcp_1)
     2    0.08    0.17    0.44   10.80 ^ clock_gate_leaf_73410759/X (sg13g2_buf_4)

The gate, an ``sg13g2_slgcp_1``, drives 0.09 pF to its leaf buffer with a
slew of 0.60 ns, and gate and leaf buffer together take 1.00 ns where the
other leaves take about 0.5 ns. The clock tree stage puts a drive buffer
beside a gate whose output spans more than 60 um, and this net has none, so
the net was not judged long. The stage databases show where it began. The
two registers lie 250 um apart on either side of the output FIFO's upper
SRAM, so the clock tree stage put the gate copy and its leaf buffer at their
centre, on the SRAM, and the net then spanned nothing. The legalization
of the clock tree stage moved the gate 121 um south of the SRAM and the leaf
buffer 121 um north of it, and no later stage moved either. Sign-off run 20
has the clock tree stage's repair. The chip-context clock figures are led by
the same outlier. Setup in the chip's context is met at 120 MHz and missed by
0.035 ns at 125 MHz.

What was not run
----------------

The sign-off command was not run on this build, nor ``make signoff``, and no
release run has been made. The own checks other than the clock report and the
chip context (held checks, views, layout rules, scan shift, four-state reset,
density, timing with the fill) were not run on it either. The RTL checks (locked
bench, the sign-off command's bench, coverage and mutants, the mutant proofs,
the directed tests and the equivalence to release 2.0) ran on the same RTL in
the working checkout and pass.

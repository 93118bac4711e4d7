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
with the other changed cells. Before the ECO the setup in the chip's context
was −0.376 ns at 125 MHz on the ECO's own parasitics (run 18: −0.549 ns), and
its setup recovery round reported +0.341 ns.

Results
-------

The ECO and the stages after it were running again when this record was
written. The sign-off command has not been run on this build, nor ``make
signoff``, and no release run has been made.

Sign-off run 20, fourth build of release 3.0
============================================

What was run
------------

This build differs from sign-off run 19 in the clock tree stage alone. In run
19 the two latest registers of the block, ``u_output_fifo``'s
``defect_data[63]`` and ``staging[30]``, lie 250 um apart on either side of
the output FIFO's upper SRAM and shared one gate copy. The stage put the
copy and its leaf buffer at the pair's centre, on the SRAM, and its
legalization moved them to opposite sides, 242 um apart. The stage now splits
a gate or leaf group whose centre falls on a macro (with its halo) or a
placement blockage, and it stops if legalization leaves a gate output longer
than twice the drive reach (120 um). Run on run 19's clock tree database, that
check stops on ``clock_gate_copy_368`` at 246.6 um.

Commit e668ca2 was cloned into a clean checkout. Its build folder was a copy
of run 19's, whose stages were built from a clean clone of c5ddb93, and
``make views THREADS=12 ROUTE_THREADS=14`` found the inputs of the stages up
to detailed placement unchanged and built the clock tree stage and every
later stage again. The RTL and the stages before the clock tree are those of
run 19. The clone was then brought to later commits that change documents and
signoff/pending alone.

Stages
------

.. list-table:: Stage run times (s) and slack at slow (ns)
   :header-rows: 1

   * - Stage
     - Time
     - Setup, 125 / 120 MHz
     - Hold, slow / fast
   * - Clock tree
     - 850
     - +0.076 / +0.284
     - +0.077 / +0.050
   * - Global route, trunks
     - 965, 230
     - −0.057 / +0.276
     - +0.149 / +0.028
   * - Route
     - 1,985
     - +0.343 / +0.544
     - +0.093 / +0.010
   * - ECO
     - 3,984
     - +0.227 / +0.560
     - +0.109 / +0.017
   * - Trunk repair, route repair, route fix
     - 226, 1,303, 881
     - +0.225 / +0.558
     - +0.109 / +0.017
   * - Route check, fill
     - 367, 989
     -
     -

The clock tree stage made 574 gate copies (run 19: 559) and 1,039 leaf
buffers (1,026), took 22 builder buffers out of the east trees as before, and
found every gate output within 120 um after legalization. Global route had no
overflow (26.68% usage).

The ECO placed 4 hold cells, each within 10.03 um of its loads. Its first
legalization found no free site within 20 um for some wire buffers
(DPL-0036) and placed them without the bound: 51 of 275 changed cells moved
more than 20 um, 117.89 um at most. After it, 9 of 1,504 trunk nets were off
the clock layers and the trunk repair routed them again. The route repair's
held check found 15 markers and routed 5 nets again, the route fix routed
``net8004`` again with a widened obstruction, and the route check with no net
held found 0 markers.

Results
-------

The stages ended at 08:47 on the session's clock. The sign-off runs then went
one after the other, since two side by side exceed the machine's memory, and
the project's own checks of ``make signoff`` ran beside them one at a time as
separate ``make`` calls with ``THREADS=4``, so that they fitted the session.
``make signoff`` itself was not run as one command.

.. list-table:: Sign-off runs on the build
   :header-rows: 1

   * - Run
     - Verdict
     - Time (s)
   * - ``signoff run signoff/scatter_fusion.toml -j 10 --record``
     - ``SIGNOFF PASS scatter_fusion: 29 passed``; not applicable: frozen,
       rebuilt, levels, faults, record (16 figures written)
     - 5,606
   * - ``signoff run signoff/scatter_fusion.toml --release``
     - ``SIGNOFF PASS scatter_fusion: 30 passed``, record 18 of 18
     - 2,499
   * - ``signoff run signoff/scatter_fusion_125.toml --record``
     - no verdict: stopped by the end of the session after 27 checks had
       passed, before routing, DRC and the goals
     -

The record and release runs give setup at slow +0.558 ns in ``func``
(``u_merge_tree.merge_event[36]`` to the enable of ``clock_gate_copy_99``),
+2.307 ns typical and +3.202 ns fast, hold +0.109 / +0.064 / +0.017 ns at
slow, typical and fast, 40.73 mW on the workload (goal 41 mW), 49,861
synthesized cells and 3,666,200 um of wire.

.. list-table:: Own checks of ``make signoff``
   :header-rows: 1

   * - Check
     - Result
   * - ``clock_report``
     - pass. ``clk`` insertion 2.198 / 1.393 / 0.947 ns and ``s_axi_aclk``
       2.209 / 1.394 / 0.959 ns at slow, typical and fast; skew over register
       and SRAM clock pins of both clocks 0.520 / 0.326 / 0.231 ns; SRAM clocks
       within 0.018 ns of their capture registers
   * - ``held-checks``, ``check-views``, ``check-layout``, ``scan-sim``,
       ``x-sim``, ``mutant-proofs``
     - pass
   * - ``retire-bound-test``, ``retire-bound-flush``, ``cal-wait-test``,
       ``output-wait-test``, ``axi-reset-test``
     - pass
   * - ``equiv-release-test``, ``equiv-release``
     - pass
   * - ``density``
     - pass
   * - ``fill-timing``
     - pass. Setup at slow +0.532 ns (120 MHz) and +0.199 ns (125 MHz), hold
       +0.018 ns at fast
   * - ``chip-context``
     - fail. With the chip's wires counted twice, setup at slow +0.167 ns at
       120 MHz and −0.167 ns at 125 MHz (TNS −0.688 ns), ``clk`` insertion
       2.697 ns against 2.7 ns, ``s_axi_aclk`` 2.322 ns, skew 0.661 ns
       against 0.6 ns

So the fourth build meets every sign-off check of the 120 MHz part and the
project's own checks with the reserved Metal5 tracks empty. In the chip's
context it meets 120 MHz setup and the insertion limit, and misses the skew
limit by 0.061 ns and the 125 MHz setup by 0.167 ns.

It is not a release. After this run a fault of the AXI reset repair was
found in its RTL: a write or read held behind a waiting response was passed
to the core at the first edge of an AXI reset when BREADY or RREADY rose in
the cycle in which the pin fell, without the handshake that the master saw
(O7 of the design review). Its mend changes the RTL, so release 3.0 needs
another layout.

What was not run
----------------

* The 125 MHz grade's sign-off run did not finish (see above).
* The three sign-off runs were not run as ``make signoff`` in one command,
  and not from a clean clone, since the build folder was a copy of run 19's.
* The record written by the first run was in the clone's ``runs/`` and was
  not kept.

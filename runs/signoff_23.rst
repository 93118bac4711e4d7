Sign-off run 23, release 3.1
============================

Release 3.1 is release 3.0's design with an antenna diode beside every SRAM
input and every cell input that an SRAM output drives. This run builds it
from a clean clone of main and runs ``make signoff`` and the release runs of
both grades on that build.

What was run
------------

Commit 1ecf3a1 was cloned into a clean checkout with an empty build folder,
and ``make views THREADS=12 ROUTE_THREADS=14`` built every stage and the
hand-off views in 13,297 s. Sign-off run 22 had built commit e7380ce
with the same thread counts, and the only stage input that differs between
the two commits is the wording of two comments in the SRAM pin diode script.
Every stage database of this build and the final netlist are byte for byte
those of run 22, and so is the final GDS apart from the date stamps of its
records (``md5sum`` of each file, and of the GDS records without their
dates, table below). The layout picture is therefore run 22's.

Commit c69dab8 records the 125 MHz grade's figures in ``runs/signoff.csv``
from a whole record run on run 22's build (``signoff run
signoff/scatter_fusion_125.toml --record``, ``SIGNOFF PASS
scatter_fusion_125: 28 passed`` in 7,891 s; the lock check had nothing to
compare in that checkout). The 120 MHz rows are those of run 22's record run.
c69dab8 changes no stage input.

A clean clone of c69dab8 at the project's place in the file system, so that
the lock check runs, was given this build, and ran

.. code-block:: text

   make signoff THREADS=12 ROUTE_THREADS=14 ANTENNA_THREADS=8 DENSITY_THREADS=8 SIGNOFF_ARGS=--release

so that the two sign-off runs inside ``make signoff`` are the release runs
of the two grades. It was started at 00:02 and ran the release run of the 120 MHz part
(``SIGNOFF PASS``, 2,382 s to its last check), then that of the 125 MHz grade
(``SIGNOFF PASS``, 2,484 s), then ``make clock_report`` (pass), and was in ``make held-checks``, its
fourth step, when it was stopped by mistake together with the second
checkout's run (below). By then the three checks with the trunk nets held had
ended on this build with 1, 9 and 0 markers on the route, trunk repair and
route repair databases, as on run 22's, and the three with nothing held had
not. Its own checks run one after the other and would have taken about two
hours more, which the session did not leave. So a second clean clone of
c69dab8 with a copy of the build ran the same own checks at the same time in
reverse order, starting with the chip's context. Between the two, every step
of ``make signoff`` but the half of ``make held-checks`` with nothing held
ended on this build. The whole of ``make held-checks`` ran on run 22's
identical databases earlier in the same session (1 and 1, 9 and 6, 0 and 0
markers held and not held). ``make signoff`` therefore has not ended on this
build as one run, and it fails in any case on the chip's context.

.. list-table:: Databases of this build against run 22's
   :header-rows: 1

   * - Files
     - Result
   * - ``1_synth.v`` and the databases of every stage from ``1_synth.odb``
       to ``15_fill.odb`` and ``final.odb``
     - identical
   * - ``final.gds``, ``final.v``, ``final.def``
     - ``final.v`` and ``final.def`` identical; ``final.gds`` identical apart from
       the date stamps of its library and cell records

Stages
------

.. list-table:: Stage run times (s) and results
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis to repair
     - 879
     - as run 22
   * - Detailed placement, clock tree
     - 1,152, 1,081
     - setup +0.073 / +0.285 ns at 125 / 120 MHz after the tree, hold
       +0.074 / +0.046 ns at slow and fast
   * - Global route, trunks
     - 1,285, 261
     - 1,004 SRAM pin diodes, 19 pins without a diode within 50 um, 1,425
       diodes after antenna repair, no overflow (26.27% usage); 1,464 trunk
       nets on Metal4 and Metal5
   * - Route
     - 2,372
     - 0 router markers, 14 antenna nets for the ECO, setup +0.367 / +0.664
       ns
   * - ECO
     - 2,602
     - 19 diodes added, 14 pins still beyond 50 um, 0 antenna nets, 6 hold
       cells (one 25.55 um from its loads), 74 changed cells legalized
       beyond 20 um (131.37 um at most), setup +0.071 / +0.404 ns, hold
       +0.095 / +0.018 ns
   * - Trunk repair, route repair, route fix
     - 226, 1,445, 16
     - 8 trunk nets routed again on Metal4 and Metal5; 9 markers with the
       trunk nets held, 3 nets routed again, then 0
   * - Route check, fill, final
     - 348, 1,144, 19
     - 0 markers with no net held

Sign-off
--------

.. code-block:: text

   signoff 1.6d: scatter_fusion (block, ihp-sg13g2)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        39 of 39 items passed, 1040 s
   PASS  lvs          12 of 12 items passed, 2031 s
   PASS  drc          3 of 3 items passed, 2382 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS scatter_fusion: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff 1.6d: scatter_fusion_125 (block, ihp-sg13g2)
   PASS  slack        39 of 39 items passed, 945 s
   PASS  routing      6 of 6 items passed, 2484 s
   SIGNOFF PASS scatter_fusion_125: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Release runs
   :header-rows: 1

   * - Figure
     - 120 MHz part
     - 125 MHz grade
   * - Verdict
     - ``SIGNOFF PASS``, 30 passed, record 18 of 18
     - ``SIGNOFF PASS``, 30 passed, record 18 of 18
   * - Setup at slow / typical / fast, ``func``
     - +0.404 / +2.284 / +3.150 ns
     - +0.071 / +2.083 / +2.949 ns
   * - Worst setup path at slow
     - ``u_merge_tree.merge_event[22]`` to ``u_match_queue.flushed[4]``
     - the same
   * - Hold at slow / typical / fast, ``func``
     - +0.095 / +0.058 / +0.019 ns
     - the same
   * - ``shift`` setup / hold
     - +28.38 / +0.019 ns
     - the same
   * - Power on the workload
     - 40.23 mW (clock 12.98 mW, SRAMs 9.27 mW)
     - 41.91 mW (goal 42.7 mW)
   * - Static drop, ``VDD``
     - 0.126% (1.51 mV)
     - 0.131% (1.57 mV)
   * - Placed cells, cell area
     - 56,642, 986,429 um2
     - the same
   * - DRC, LVS
     - 0 markers on 590 rules (the release run leaves out the kit's extra
       rules), clean
     - the same

The release runs leave out the kit's extra DRC rules on a block of this
size. Sign-off run 22's record run ran them on the same GDS (862 rules,
0 markers). Both release runs checked the figures of ``runs/signoff.csv``
within 2% and found them equal, since the 120 MHz rows come from run 22's
record run and the 125 MHz rows from the record run on run 22's build.

Own checks of ``make signoff``
------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``chip-context``
     - fail (second checkout, 242 s), figures below
   * - ``fill-timing``
     - pass (second checkout). Setup at slow +0.384 ns (120 MHz) and
       +0.051 ns (125 MHz), hold +0.015 ns at fast
   * - ``antenna-gds``
     - pass (second checkout), 0 markers on 31 rules
   * - ``density``
     - pass (second checkout). Activ 37.25%, GatPoly 23.58%, Metal1 to
       Metal4 37.67% to 45.47%, TopMetal1 32.06%; worst 800 um window
       26.81% on Metal2 and 27.94% on Metal3
   * - ``equiv-release``, ``equiv-release-test``
     - pass (second checkout), 26,614 cells proven equivalent to b5bc389;
       the broken copy fails
   * - ``axi-held-test``, ``axi-reset-test``, ``output-wait-test``,
       ``cal-wait-test``, ``retire-bound-flush``, ``retire-bound-test``
     - pass (second checkout), retire bound 13 cycles
   * - ``mutant-proofs``
     - pass (second checkout; sizer 14 s, channel 25 s and 20 s, register
       path 870 s)
   * - ``x-sim``, ``scan-sim``
     - pass (second checkout), chains of 949 to 950 cells and one of 106
   * - ``check-layout``
     - pass (second checkout), 0 of 1,464 trunk nets off Metal4 and Metal5,
       0 cells in the padding of 11,085 padded cells, reserved tracks,
       keep-out and TopMetal2 empty
   * - ``check-views``
     - pass (second checkout), abstract 6 of 6, 48 Liberty arc tables within
       5 ps
   * - ``clock_report``
     - pass (``make signoff``). ``clk`` insertion 2.197 / 1.391 / 0.943 ns
       and ``s_axi_aclk`` 2.245 / 1.415 / 0.972 ns at slow, typical and
       fast; skew 0.551 / 0.349 / 0.249 ns; SRAM clocks within 0.032 ns of
       their capture registers
   * - ``held-checks``
     - with the trunk nets held, 1, 9 and 0 markers on the route, trunk
       repair and route repair databases (``make signoff``, stopped before
       the checks with nothing held). On run 22's identical databases the
       whole target passed: 1, 9 and 0 held, 1, 6 and 0 with nothing held

The chip's context
------------------

.. code-block:: text

   Chip context, grade 120 slow func: setup 0.1742 ns, TNS 0.0000 ns
   Chip context, grade 120 slow shift: setup 28.2869 ns, TNS 0.0000 ns
   Chip context, grade 125 slow func: setup -0.1588 ns, TNS -0.3316 ns
   FLOW-ERROR: negative setup slack in the chip's context, grade 125 at slow in mode func
   Chip context, grade 125 slow shift: setup 28.2869 ns, TNS 0.0000 ns
   PASS insertion_clk_max                           2.683 ns (limit 2.700)
   PASS insertion_s_axi_aclk_max                    2.344 ns (limit 2.700)
   FAIL skew_both_clocks_registers_and_sram         0.663 ns (limit 0.600)

Against release 3.0 the chip's context costs 0.078 ns more at 125 MHz
(−0.159 against −0.081 ns) and 0.056 ns at 120 MHz (+0.174 against
+0.230 ns), and skew grows by 0.004 ns to 0.663 ns. The plain sign-off shows
the same loss on the same merge path at 125 MHz (+0.071 against +0.183 ns),
which reaches no SRAM and carries no new diode. The route and ECO after the
changed global route stage take different wires there. The miss in this
context stands in ``signoff/pending`` as it did for release 3.0, restated
with these figures.

SRAM pin diodes
---------------

The global route stage placed 1,004 diodes and the ECO 19, so 1,023 of the
final database's 1,515 diodes stand at SRAM pins. Of the 2,964 pins that
need one, 1,955 are tied inputs whose tie cell stands within 50 um. A
session script (not part of the repository) read the final database with
the flow's own procedures and measured each pin's distance to its nearest
diode or tie cell on the same net, as the Manhattan distance between pin
centres. Every pin has one within 64.04 um. The 14 pins beyond 50 um are 13
tied inputs and ``u_output_fifo.u_memory_low.u_macro/A_DIN[1]`` (64.04 um),
11 of the 14 on that SRAM. They miss the flow's own bound, which the ECO
report lists, but they pass the GDS check.

.. code-block:: text

   make antenna-gds (second checkout, four threads, 2,271 s)
   31 rules, 0 markers on 0 gates
   PASS antenna ratios of the GDS

.. figure:: layout_r31.png

   The routed block of release 3.1, drawn from its GDS.

What was not run or not met
---------------------------

The design is not signed off. ``make signoff`` fails on the chip's context
alone, and on this build it did not end as one run (see above), so the
half of ``make held-checks`` with nothing held is not part of this build's
record. The
14 pins whose nearest diode or tie cell stands 51 to 64 um away miss the
flow's own bound of 50 um.

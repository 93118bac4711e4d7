Sign-off run 21, fifth build of release 3.0
===========================================

What was run
------------

This is the first build with the mend of design review O7, in which the five
AXI port registers take the port reset at their D inputs and the slave counts
BREADY and RREADY against the BVALID and RVALID registers. Commit 8ba7d06 was
cloned into a clean checkout with an empty build folder, and ``make views
THREADS=12 ROUTE_THREADS=14`` built it, with the landing checks and the mutant
proofs sharing the machine for part of the time. Later commits change
documents and tests alone, and no stage input.

Two earlier starts of the same layout, from commits 726fd88 and 0d52504, were
stopped during placement when the reading of those forms of the AXI mend found
faults in them (see the design review, O7).

Checks on the RTL of 8ba7d06
----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Locked bench, twelve runs on the RTL
     - pass
   * - ``make axi-reset-test``
     - pass, the timed-clear copy fails as it should
   * - ``make axi-held-test``
     - pass. 162 resets at each of QUEUE_ENTRIES 8 and 16, 72 held requests
       passed at the handshake and 144 forgotten, none passed without a
       handshake; the copy with release 2.0's slave and the pin-cleared ports
       passes 144 without a handshake and fails
   * - ``make equiv-release``
     - pass, 26,614 equivalence cells proven
   * - ``signoff run ... --only lock,design,bench,coverage,mutants``
     - 5 checks passed; the same five survivors as before, mutant 28 now at
       line 167 of the slave
   * - ``make mutant-proofs``, ``make mutant-proofs-selftest``
     - pass (register path proof 769 s)
   * - ``.ci/run`` on a clean clone of 3ed38c8 with an empty home folder
     - pass, 52 min with the layout running beside it

Stages
------

All stages through the hand-off views were built (``make views`` ended
with exit 0).

.. list-table:: Stage run times (s) and slack at slow (ns)
   :header-rows: 1

   * - Stage
     - Time
     - Setup, 125 / 120 MHz
     - Hold, slow / fast
   * - Synthesis to repair
     - 681
     - +0.039 / +0.306 (ideal clocks)
     -
   * - Detailed placement
     - 915
     - −0.284 / +0.049 (ideal clocks)
     -
   * - Clock tree
     - 893
     - +0.073 / +0.285
     - +0.074 / +0.046
   * - Global route, trunks
     - 962, 169
     - −0.154 / +0.179
     - −0.023 / −0.017
   * - Route
     - 2,161
     - +0.402 / +0.683
     - −0.088 / −0.064
   * - ECO
     - 2,111
     - +0.183 / +0.516
     - +0.087 / +0.020
   * - Trunk repair, route repair, route fix
     - 127, 524, 12
     - +0.183 / +0.516
     - +0.087 / +0.020
   * - Route check, fill, final
     - 314, 913, 16
     -
     -

The clock tree stage split 117 clock gates into 547 copies and found every
gate output within 120 um after legalization. Global route had no overflow
(26.27% usage). The route had 0 router violations. The ECO placed 6 hold
cells (one 25.55 um from its loads), and its first legalization moved 49 of
233 changed cells, all wire and slew buffers, more than 20 um (131.37 um at
most), as in run 20. The trunk repair routed 4 of 1,464 trunk nets again and
left none off the clock layers, the route repair's held check found 0
markers, and the route check with no net held found 0 markers.

Sign-off
--------

A clean clone of commit f195635, which changes no stage input against
8ba7d06, was given a copy of the build folder. ``make signoff THREADS=12
ROUTE_THREADS=14 SIGNOFF_ARGS=--record`` rebuilt no stage, wrote the
hand-off views again from the final database, and ran the two grades' sign-off
runs one after the other and then every own check. The 120 MHz record run's
figures were committed (b052ea6), and the release run ran on a clean clone
of that commit with a second copy of the build, with ``-j 14``, after
``make signoff`` had ended. The 125 MHz release run ran later on a clean
clone of commit e7a617c, which changes no stage input, with a third copy of
the build and ``-j 14``. ``make chip-context`` had also run once on that second copy
before the sign-off runs, with the result that ``make signoff`` gave again.

.. list-table:: Sign-off runs on the build
   :header-rows: 1

   * - Run
     - Verdict
     - Time (s)
   * - ``signoff run signoff/scatter_fusion.toml -j 12 --record``
     - ``SIGNOFF PASS scatter_fusion: 29 passed``; not applicable: frozen,
       rebuilt, levels, faults, record (16 figures written)
     - 4,102 (its last check, DRC)
   * - ``signoff run signoff/scatter_fusion_125.toml -j 12 --record``
     - ``SIGNOFF PASS scatter_fusion_125: 29 passed``; not applicable: frozen,
       rebuilt, levels, faults, record (16 figures written)
     - 4,342 (its last check, DRC)
   * - ``signoff run signoff/scatter_fusion.toml --release``
     - ``SIGNOFF PASS scatter_fusion: 30 passed``; not applicable: frozen,
       rebuilt, levels, faults; record 18 of 18
     - 1,658 (its last check)
   * - ``signoff run signoff/scatter_fusion_125.toml --release``
     - ``SIGNOFF PASS scatter_fusion_125: 30 passed``; not applicable:
       frozen, rebuilt, levels, faults; record 18 of 18
     - 1,873 (its last check)

The 120 MHz runs give setup at slow +0.516 ns in ``func``
(``u_merge_tree.merge_event[22]`` to the enable of clock gate ``_84338_``),
+2.311 ns typical and +3.170 ns fast, hold +0.087 / +0.055 / +0.020 ns at
slow, typical and fast (the worst from ``ch3_data[38]`` to a channel 3 arrival
register), 40.23 mW on the workload (goal 41 mW), 49,624 synthesized cells,
55,635 placed cells and 3,618,184 um of wire. DRC ran the kit's 862 rules
with 0 markers in 4,102 s. Mutants: 26 of 30 caught and 2 proved equivalent,
19 of 20 in control. The survivors are 6, 12, 16, 28 and 103 of this draw.
The 125 MHz run gives setup at slow +0.183 ns on the same path, +2.110 ns
typical and +2.969 ns fast, and 41.90 mW on the workload (goal 42.7 mW).

.. list-table:: Own checks of ``make signoff``
   :header-rows: 1

   * - Check
     - Result
   * - ``clock_report``
     - pass. ``clk`` insertion 2.187 / 1.386 / 0.935 ns and ``s_axi_aclk``
       2.242 / 1.414 / 0.971 ns at slow, typical and fast; skew over register
       and SRAM clock pins of both clocks 0.557 / 0.353 / 0.251 ns; SRAM clocks
       within 0.037 ns of their capture registers
   * - ``held-checks``
     - pass, 0 markers with the trunk nets held and with nothing held on the
       route, trunk repair and route repair databases
   * - ``check-views``, ``check-layout``
     - pass (6 of 6 and 5 of 5; 0 of 1,464 trunk nets off Metal4 and Metal5,
       0 cells in the padding of 11,085 padded cells)
   * - ``scan-sim``, ``x-sim``
     - pass (chains of 949 to 950 cells and one of 106)
   * - ``mutant-proofs``
     - pass (sizer 11 s, channel 19 s and 21 s, register path 926 s)
   * - ``retire-bound-test``, ``retire-bound-flush``, ``cal-wait-test``,
       ``output-wait-test``, ``axi-reset-test``, ``axi-held-test``
     - pass (retire bound 13 cycles; output wait 23,190 records, none late)
   * - ``equiv-release-test``, ``equiv-release``
     - pass, 26,614 cells proven equivalent to b5bc389
   * - ``density``
     - pass (worst 800 um window 27.15% on Metal2)
   * - ``fill-timing``
     - pass. Setup at slow +0.493 ns (120 MHz) and +0.160 ns (125 MHz), hold
       +0.016 ns at fast
   * - ``chip-context``
     - fail. Setup at slow +0.230 ns at 120 MHz and −0.081 ns at 125 MHz
       (TNS −0.200 ns), ``clk`` insertion 2.675 ns, ``s_axi_aclk`` 2.341 ns,
       skew 0.659 ns against 0.6 ns

The chip's context
------------------

.. code-block:: text

   Chip context, grade 120 slow func: setup 0.2298 ns, TNS 0.0000 ns
   Chip context, grade 125 slow func: setup -0.0809 ns, TNS -0.1998 ns
   FLOW-ERROR: negative setup slack in the chip's context, grade 125 at slow in mode func
   PASS insertion_clk_max                           2.675 ns (limit 2.700)
   PASS insertion_s_axi_aclk_max                    2.341 ns (limit 2.700)
   FAIL skew_both_clocks_registers_and_sram         0.659 ns (limit 0.600)

To find the cause of the skew, a session script (not part of the
repository) listed the clock arrival at slow of every register and SRAM
clock pin of the final database, once with the views' slow SPEF and once
with the chip-context parasitics. The chip's wires add 0.33 to 0.58 ns per
sink, by how much of each clock path runs on Metal5 beside a reserved track.

.. list-table:: Clock arrival at slow, ns
   :header-rows: 1

   * - Sinks
     - Reserved tracks empty
     - Chip wires counted twice
   * - Earliest, ``u_channel_2.memory_write_data[13]`` (west column)
     - 1.686
     - 2.016
   * - Latest ``clk`` in the context, ``u_control_registers.defect_count[10]``
       (north of the centre)
     - 2.161
     - 2.675
   * - Latest of both clocks, reserved tracks empty (``u_axi_lite_slave.s_axi_rdata``)
     - 2.242
     - 2.341
   * - Spread of both clocks
     - 0.556
     - 0.659

So release 3.0 meets 120 MHz setup and the insertion limit in the chip's
context and misses the skew limit by 0.059 ns and 125 MHz setup by 0.081 ns.
The miss stands in ``signoff/pending``, and release 3.0 is not signed off,
since ``make signoff`` fails on it. It is handed over as the best routed
database.

Notes on the run
----------------

``make signoff`` was run as one command and ended with a failure, on
``make chip-context`` alone. The layout picture (``runs/layout_r30.png``) was
drawn from the final GDS with ``make routed-picture``.

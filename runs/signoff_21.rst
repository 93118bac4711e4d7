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
with exit 0). No sign-off run and none of the project's own layout checks had
been run on the build when this record was written.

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

What was not run
----------------

``make signoff`` and the release run, the 125 MHz grade's sign-off run, the
clock report, the chip's context and the other own checks on this build. The
layout picture was not drawn.

Detailed route 4
================

Source: commit 7bce2b7, the stages of ``make signoff THREADS=8
ROUTE_THREADS=12`` from a clean clone with an empty build folder (sign-off run
2). Global route left no overflow (usage 27.5%, Metal5 24.2%, TopMetal1
4.3%) and 593 antenna diodes.

Result
------

The router's violations by iteration of its one call::

    17242 4188 3478 468 206 133 107 104 100 99 94 75 26 25 25 25 15 48 0

It ended clean after the 18th iteration, in 3,689 s at 12 threads, so the
stage needed no further call. From reports/10_route.rpt, with the extraction
that sign-off uses (technology cut resistance, capacitance 1.12 at slow and
0.88 at fast)::

    drc_violations 0
    antenna_violating_nets 19
    setup_wns_slow_ns -1.130
    setup_tns_slow_ns -59.582
    hold_wns_slow_ns -0.003
    hold_wns_fast_ns -0.056
    hold_tns_fast_ns -0.572

.. list-table::
   :header-rows: 1

   * - Item
     - Detailed route 3 (sign-off run 1)
     - Detailed route 4
   * - Router markers
     - 461 after ten iterations, 1,587 after two antenna rounds
     - 0 after 18 iterations
   * - Antenna nets after the route
     - 0 after two rounds with jumpers
     - 19, left to the ECO's diodes
   * - Setup, slow
     - -0.695 ns (nominal extraction, 2 ohm vias)
     - -1.130 ns (sign-off's extraction)
   * - Standard cells
     - 52,715, 989,873 um2
     - 54,879, 1,060,769 um2 (64.5% with the SRAMs)

Diagnosis
---------

The three marker classes of sign-off run 1 are gone. The Metal5 routing tracks
midway between the free tracks give every TopVia1 a legal landing (396 Metal5
spacing markers before). The Metal4 block 1 um beyond each SRAM keeps wires
and via pads off the SRAMs' supply pins at their edges (62 Metal4 markers
before). At a placement density of 0.55 the matching queue spreads into the
south of the core, and without antenna rounds after the route no jumper
reroutes the crowded region (173 Metal2 and Metal3 markers before).

Setup is timed now as sign-off times it, and the block misses by 1.13 ns at
slow. The failing endpoints are the output FIFO count (worst,
``u_output_fifo.output_count[9]``), whose update waits for the matching
queue's retire decision, and the sizer's first register (-0.356 ns at
``u_defect_sizer.amplitude[29]``), which takes the cluster through the retire
multiplexer. The queue's own loop (+0.426 ns at ``u_match_queue.valid[1]``)
and the clock-gate enables (+1.458 ns) meet timing. Hold misses by 3 ps at slow
and 56 ps at fast after the diodes of global route were legalized; the ECO
repairs it.

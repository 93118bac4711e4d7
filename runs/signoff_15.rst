Sign-off run 15, the first build of release 2.0
================================================

Release 2.0 is the full-mask respin: ECO 1's ``STATUS`` bits in the RTL,
decap cells in the rows, a metal fill stage, the kit's extra rules in the
sign-off run of ``make signoff``, and the fixes of the clock gate copies and
of the ECO's hold cells. This run did not end in a release. It showed that
the flow closes timing, routing, density and the fill's timing, and that the
workload power misses its goal, so release 1.4 stays the signed-off release.

What was run
------------

``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_ARGS=--record`` started
from a clean clone of commit 6101321 with an empty build folder and the
specification's locked limits beside it. It stopped at the closing route
check::

    Whole-block check of 13_route_repair with 0 trunk nets held: 2 markers
    FLOW-ERROR: 2 markers in the routed block

Both markers were one short on net7780, the address input ``A_ADDR[8]`` of
the SRAM of channel 1, at (475.1, 350.54) um on Metal4. The router brought
the net over the SRAM on Metal5, dropped to Metal4 on the Metal5 track 1 um
south of the SRAM, and the via's Metal4 enclosure reached 0.095 um into the
SRAM's Metal4 halo. The ECO had routed the net again after a change to its
driver, and the route repair took the same track twice. Temporary
obstructions put round the marker inside the route repair went unseen, since
the router keeps the design of its first call in a session (the session's
whole-block check). Commit 44876e8 adds a route fix stage, a session of its
own, that widens the obstruction at such a marker by 0.5 um while the net is
routed again. On this build's database it rerouted net7780; the widened band
first gave 53 violations with wires that lay in it, which the router cleared,
with 0 markers at the end, and the closing check with nothing held found 0.

The same clone was then moved to commit 44876e8. The stages up to the route
repair have the same inputs at both commits, so ``make`` kept them, and ran
the route fix, closing check, fill, final, GDS and views. A single ``make
signoff`` of 44876e8 from an empty build folder was not run in this session.
Its sign-off run was replaced by three runs on the same build, side by side:
a recording run of the checks that carry the record's figures
(``--only bench,size,placement,routing,slack,power,sdc,exceptions,constrained
--record``), then ``signoff run --release``, and the drc check with the kit's
extra rules (``--only drc``). The project's own checks ran one after another
beside them.

Sign-off
--------

The release run, ``signoff run signoff/scatter_fusion.toml -j 8 --release``,
ended::

    FAIL  goals        5 of 6 items passed, 0 s
            fail power_mw: 41.491 (at most 41)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL scatter_fusion (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

Every other check passed, among them drc (590 rules, 0 markers, the extra
rules left out as at any release of this size), lvs with the fill in the GDS,
routing, antenna, slack and corners, clocks, electrical, ir, mutants and
coverage. The drc check with the kit's extra rules (``--only drc``) passed
too: 862 rules, 0 markers, the GDS holding every shape and cell of the
database, in 2,322 s. The recording run passed its nine checks and wrote the
figures that the release run's record check then read.

The project's own checks of ``make signoff`` all passed on this build:
density (653 s), fill timing (149 s), clock report (153 s), layout rules (37
s), view checks (204 s), scan shift (54 s), four-state reset (19 s) and the
mutant proofs (518 s). The held-net route checks were not run.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Stage
     - Time (s)
   * - synth
     - 44
     - route
     - 1,738
   * - repair
     - 305
     - eco
     - 1,722
   * - dpl
     - 113
     - trunk_repair
     - 127
   * - cts
     - 479
     - route_repair
     - 677
   * - grt
     - 426
     - route_fix
     - 378
   * - trunks
     - 149
     - route_check
     - 161
   * - fill
     - 371
     - final
     - 10

Results against release 1.4
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (sign-off run 14)
     - Release 2.0 build (this run)
   * - Setup at slow, sign-off
     - +0.084 ns (gating check of ``clock_gate_copy_537``)
     - +0.296 ns (``u_merge_tree.merge_tag[9]`` to the enable of ``_83403_``)
   * - Setup at slow with the fill as grounded metal
     - no fill
     - +0.279 ns (run again as sign-off times the block, see Fill timing
       run again; the first check read +0.148 ns)
   * - Hold at fast, sign-off and with the fill as metal
     - +0.032 ns
     - +0.032 and +0.032 ns
   * - Hold at slow
     - +0.162 ns
     - +0.165 ns
   * - Skew at slow, typical, fast
     - 0.420, 0.290, 0.201 ns
     - 0.484, 0.321, 0.226 ns
   * - Insertion of ``clk`` at slow
     - 2.390 ns
     - 2.438 ns
   * - Workload power (clock)
     - 39.57 mW (12.91)
     - 41.49 mW (14.77), over the goal of 41.0
   * - Standard-cell area
     - 963,321 um2
     - 971,727 um2
   * - Activ, Metal1 to Metal4, TopMetal1 density
     - 33.05%, 27.71 to 22.97%, 9.73% (fail)
     - 37.25%, 41.60, 37.49, 37.66, 45.89%, 32.12% (pass)
   * - Worst 800 um window, Metal2 and Metal3
     - fail in 12 and 11 windows
     - 27.77% and 28.10% (pass)
   * - Metal5, TopMetal2 (the chip's)
     - 10.66%, 0%
     - 12.61%, 0%
   * - Fill shapes
     - 0
     - 245,695
   * - ECO hold cells over 20 um from their loads
     - 15 of 43 (release 1.3)
     - 0 of 38, largest 13.66 um
   * - Tree sinks left open by the builder
     - 1 (``clock_gate_copy_391``, reconnected)
     - 0 (one gate copy moved off a taken spot)
   * - Spare pool
     - 105 clusters, 419 gates
     - 101 clusters, 399 gates, every register within 143.8 um

The fill stage kept fill 1 um from 2,702 clock nets and 385 nets under 0.5
ns of setup slack, and its own check found no fill in the keep-out, in an
SRAM, on or beside a reserved track or on TopMetal2. ``make density`` passed
(653 s) with every rule of Activ, GatPoly, Metal1 to Metal4 and TopMetal1
met, and ``make fill-timing`` passed at every corner and mode (149 s).

Power
-----

The delay buffers that the clock tree stage puts ahead of short gating
checks (196 of them at 138 gates) run at the full clock rate. Sign-off's
instance power gives them 1.98 mW together, about 10 uW each, which is the
whole of the overshoot: without them the workload would take about 39.5 mW. The decap cells add 0.07 mW of leakage. Setup at slow now
has 0.296 ns, more than the fill needs (0.148 ns left with the fill as
metal by the first check, 0.279 ns when run again as sign-off times the
block), so the next build takes the late gate step only where a gating check
is short by a margin closer to the fill's effect. The power goal stands in
the pending list with this figure.

Fill timing run again
---------------------

The fill timing check of this run read the constraints before the
parasitics and left ``scan_en`` and ``scan_mode`` free, so port budgets
counted from unextracted clock arrivals and the test inputs were timed into
the clock gates. Its worst path at slow in ``func`` ran from ``scan_en`` to
the gating check of ``clock_gate_copy_439``, a path that sign-off does not
time in that mode. Commit b5bc389 fixed the order. On this run's kept build,
``flow/scripts/fill_timing.tcl`` of b5bc389 ran directly with OpenROAD at 4
threads and the variables of the fill-timing recipe in ``flow/flow.mk``,
writing to a folder of its own, so that no stage was rebuilt. Its extraction
of the final database (245,695 fill shapes as ``VSS`` metal) equals the first
check's SPEF line for line at every corner. The run took 159 s.

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup, first check (ns)
     - Setup, run again (ns)
     - Hold, first check (ns)
     - Hold, run again (ns)
   * - slow, ``func``
     - +0.148
     - +0.279
     - +0.171
     - +0.184
   * - typical, ``func``
     - +2.024
     - +2.043
     - +0.097
     - +0.097
   * - fast, ``func``
     - +2.981
     - +3.011
     - +0.032
     - +0.032
   * - slow, ``shift``
     - +23.898
     - +28.146
     - +0.171
     - +0.184
   * - typical, ``shift``
     - +26.250
     - +28.768
     - +0.097
     - +0.097
   * - fast, ``shift``
     - +27.591
     - +29.104
     - +0.032
     - +0.032

The worst path with the fill at slow in ``func`` is now the sign-off run's
own worst path, ``u_merge_tree.merge_tag[9]`` to the enable of ``_83403_``,
at +0.279 ns against +0.296 ns without fill. The check passes at every corner
and mode. The figures replace the +0.148 ns of the first check, which is not
valid.

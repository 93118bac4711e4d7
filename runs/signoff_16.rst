Sign-off run 16, release 2.0
============================

What was run
------------

``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_ARGS=--record`` from a clean
clone of commit e78689d with an empty build folder and the specification's
locked limits beside it built every stage to the views. Its sign-off run
passed every check but the goal check, which asked for the pending power row
to be removed, since the power now met the goal. Commit a36c9d0 emptied the
pending list, and commit b5bc389 made the fill timing check time the block
as sign-off does (test inputs held by mode, parasitics read ahead of the
constraints). Neither changes an input of a flow stage. The clone moved to
b5bc389 and ``make signoff`` ran again on the same build folder: make rebuilt
no stage, wrote the views again and ran the sign-off run with the extra rules
and every own check. Then ``signoff run signoff/scatter_fusion.toml -j 8
--release --out build/signoff/release`` ran on that build.

Results
-------

The release run ended ``SIGNOFF PASS scatter_fusion: 30 passed; not
applicable: frozen, rebuilt, levels, faults`` with record 18 of 18. The
sign-off run of ``make signoff`` ended ``SIGNOFF PASS scatter_fusion: 29
passed`` with the kit's extra rules (862 rules, 0 markers, 3,143 s). Every
own check passed: clock report, view checks (48 arc tables within 5 ps),
layout rules, scan shift, four-state reset, mutant proofs, density and fill
timing. The held-net route checks report 1 marker on 10_route with and
without the trunk nets held and 0 on 12_trunk_repair and 13_route_repair.
The marker is a TopMetal1 spacing fault that the ECO cleared (Release 2.0
records).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (sign-off run 14)
     - Release 2.0 (this run)
   * - Setup at slow, sign-off / with the fill as grounded metal
     - +0.084 ns / no fill
     - +0.049 / +0.028 ns (``defect_ready`` to the enable of gate ``_83337_``)
   * - Setup at typical and fast
     - +2.089, +3.063 ns
     - +1.901, +2.933 ns
   * - Hold at slow, typical, fast
     - +0.162, +0.091, +0.032 ns
     - +0.134, +0.070, +0.027 ns (fill as metal +0.157, +0.087, +0.036)
   * - Skew at slow, typical, fast
     - 0.420, 0.290, 0.201 ns
     - 0.425, 0.273, 0.202 ns
   * - Insertion of ``clk`` at slow, typical, fast
     - 2.390, 1.534, 1.056 ns
     - 2.371, 1.510, 1.044 ns
   * - Clock-pin slew
     - 116.1 ps
     - 97.7 ps
   * - Workload power (clock network)
     - 39.57 mW (12.91)
     - 39.83 mW (13.06), 175 late gate buffers 0.42 mW, leakage 0.088 mW
   * - Static drop, worse rail
     - 0.113%
     - 0.133% (1.60 mV, VDD)
   * - Standard-cell area
     - 963,321 um2
     - 969,062 um2
   * - Density, Activ, Metal1 to Metal4, TopMetal1
     - fails
     - 37.24%, 41.59, 37.69, 37.84, 46.05%, 32.28% (pass)
   * - Worst 800 um window, Metal2 and Metal3
     - fails
     - 27.98% and 28.23% (pass)
   * - Metal5, TopMetal2 (the chip's)
     - 10.66%, 0%
     - 12.62%, 0%
   * - ECO hold cells over 20 um from their loads
     - 15 of 43 (release 1.3)
     - 0 of 40, largest 16.38 um
   * - Spare pool
     - 105 clusters, 419 gates
     - 101 clusters, 399 gates

Stage times (s): synth 50, gpl 63, repair 282, dpl 88, cts 417, grt 585,
trunks 148, route 1,158, eco 642, trunk_repair 75, route_repair 214,
route_fix 7, route_check 172, fill 452, final 12.

Power and the late gate buffers
-------------------------------

Sign-off run 15's build drew 41.49 mW, of which the 196 ``sg13g2_buf_8``
delay buffers ahead of short gating checks took 1.98 mW. In this build they
are ``sg13g2_buf_1`` (175 of them), which draw 0.42 mW for about the same
delay. Setup at slow is +0.049 ns, against +0.296 ns in run 15, since the
worst path is now an input path whose port budget counts from a register
0.09 ns later.

Fill timing
-----------

The fill timing check of run 15 and of the fill record read the constraints
before the parasitics and left the test inputs free, so port budgets counted
from unextracted clock arrivals. On this build that order read +0.126 ns at
slow, against +0.028 ns with sign-off's order, which this run uses. The
figures of run 15 (+0.148 ns) and of the fill record came from the old
order and were not run again in this run. Run 15's check has since been run
again (+0.279 ns), and the fill record's figures are marked not valid, since
their database is gone (Release 2.0 records).

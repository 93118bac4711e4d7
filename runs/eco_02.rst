Timing ECO 2
============

Source: the ECO stage of sign-off run 2, on the routed block of detailed route
4 (0 router markers, 19 antenna nets, setup -1.130 ns and hold -0.003 / -0.056
ns at slow / fast, timed with sign-off's extraction).

First attempt, commit 7bce2b7 (stopped)
---------------------------------------

The ECO read the extraction of each corner, opened the incremental global
route, and repaired in this order::

    repair_design   30 slew and 20 fanout violations: 18 cells resized, 44 buffers in 35 nets
    setup           -1.130 to -0.817 ns (41 cells sized up, 44 pin swaps), output_count[9] left
    hold            149 endpoints, 148 hold buffers, worst +0.051 ns

It then legalized with every cell free, so that new cells could take padded
sites. The legalizer moved 1,743 cells, their 2,889 nets lost their wires,
and the first router iteration on them counted 17,042 markers, as many as the
first iteration of the whole route. The stage was stopped there.

Second attempt, commit b6d6a5f
------------------------------

Unchanged cells are locked again while the new and resized cells are
legalized, and the router runs on while its markers fall, as in the route
stage. The repairs were the same (the stage is deterministic up to
legalization); 294 cells changed and 558 nets were routed again.

The router's markers by iteration::

    call 1 (10 iterations)   3976 1023 1031 344 229 141 126 78 74 74 41
    call 2 (8 iterations)    82 82 82 82 46 46 43 43

The second call removed less than a tenth of the markers, so the stage stopped
there. From reports/11_eco.rpt, timed with sign-off's extraction::

    changed_cells 294
    drc_violations 41
    padding_misses 0
    antenna_violating_nets 8
    setup_wns_slow_ns -1.409
    setup_tns_slow_ns -97.271
    hold_wns_slow_ns 0.130
    hold_wns_fast_ns 0.049

.. list-table::
   :header-rows: 1

   * - Item
     - Before the ECO
     - After the ECO
   * - Setup, slow
     - -1.130 ns, TNS -59.6 ns
     - -1.409 ns, TNS -97.3 ns
   * - Hold, slow / fast
     - -0.003 / -0.056 ns
     - +0.130 / +0.049 ns
   * - Router markers
     - 0
     - 41 (38 Metal2, 3 Metal3)
   * - Antenna nets
     - 19
     - 8
   * - Standard cells
     - 54,879, 1,060,769 um2
     - 55,117, 1,064,147 um2

Diagnosis
---------

Hold is met with margin at both corners, and the padding holds. The 41
markers lie in two spots of a few microns over the matching queue, near
(1,381, 980) and (1,416, 863) um, where rerouted nets crowd Metal2 pin access;
the second router call did not clear them.

Setup got worse, and the cause is the ECO's own buffering. repair_design found
20 fanout and 30 slew violations from the extraction and buffered them with
any buffer, so a ``sg13g2_buf_1`` now drives 172 fF of a clock-gate enable
net (0.73 ns, 0.89 ns slew). The worst path, ``u_merge_tree.merge_tag[14]`` to
``clock_gate_copy_240/GATE``, misses by 1.409 ns through two such buffers. The
repair stage bars ``sg13g2_buf_1`` and ``sg13g2_buf_2`` from repair_design for
this reason, and the ECO did not. The stage's path report lists only the three
worst paths of each group, all of them gate enables of this kind, so it does
not show where the output FIFO count path (-1.130 ns before the ECO) now
stands.

Next
----

* Bar the small buffers from the ECO's repair_design, as the repair stage
  does.
* Keep the route stage's clean result where an ECO would add markers: route
  the ECO's nets with more iterations, or repair hold without moving locked
  neighbours' pin access.
* Setup needs the output FIFO count to be updated from registered values with
  the retire decision as a late select, and the sizer's first register to take
  the retire multiplexer's select with less fan-out. Both are changes to the
  RTL, with this report as their reason.

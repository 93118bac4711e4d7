Sign-off run 2
==============

Source: one ``make signoff THREADS=8 ROUTE_THREADS=12`` from a clean clone of
commit 7bce2b7 with an empty build folder. Its ECO stage was stopped (see
Timing ECO 2) and the ECO script changed in commit b6d6a5f; ``make signoff``
then ran again at b6d6a5f in the same build folder. Every stage before the ECO
hashed its inputs equal and did not run again, so synthesis to detailed route
come from 7bce2b7 and the ECO onwards from b6d6a5f. The commits between the two
add the mutant proofs to the Makefile and change nothing that a flow stage
reads.

Wall time of each stage, from logs/runtime.txt::

    synth 54 s, synth_odb 3 s, floorplan 1 s, scan 1 s, pdn 5 s, gpl 50 s,
    repair 340 s, dpl 91 s, cts 644 s, grt 820 s, route 3,689 s,
    eco 3,583 s (second attempt; the first was stopped after 1,930 s),
    final 8 s, GDS about 2 min, views about 4 min, signoff run 846 s,
    own checks about 25 min

Verdict
-------

The sign-off command inside ``make signoff`` read the pending list of sign-off
run 1::

    SIGNOFF FAIL scatter_fusion (not signed off): 21 passed; failed: routing,
    drc, lvs, clocks, electrical, record; open: antenna, slack; not applicable:
    lock, frozen, rebuilt, levels, faults

Routing, DRC, LVS and electrical failed only on their pending rows, each of
which reads "nothing fails under the pending row ...: remove the row". Their
items all pass: no router marker (the command's own checker), no DRC marker
of the kit's deck, LVS clean, and every SRAM output within its 64 fF. The
record check failed because the main figures moved (cell area, power, setup,
wire length). The lock check is not applicable in a clone outside the
project's folder; ``signoff lock`` in the project passes.

With the pending list of commit a1c1cf3 (routing, DRC, LVS and electrical rows
removed; antenna, setup and the one clock-pin slew listed), ``signoff run
signoff/scatter_fusion.toml -j 6 --record`` on the same databases ended::

    SIGNOFF OPEN scatter_fusion (not signed off): 25 passed; open: antenna,
    slack, clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

and wrote runs/signoff.csv. The release run, ``signoff run
signoff/scatter_fusion.toml -j 6 --release``, on the same databases at the
same time, ended::

    SIGNOFF FAIL scatter_fusion (not signed off): 26 passed; failed: antenna,
    slack, clocks; not applicable: lock, frozen, rebuilt, levels, faults

since a release allows nothing open.

Figures::

    placed_cells 55117          cell_area_um2 1064147     utilisation_pct 64.6
    wire_length_um 3927129      vias 423196               router_violations 0
    drc_violations 0
    setup_slack_func_slow -1.409 (358 of 14,503 endpoints, TNS -97.3)
    setup_slack_func_typ +2.135  setup_slack_func_fast +3.066
    setup_slack_shift >= +28.126
    hold_slack_func_slow +0.131  hold_slack_func_typ +0.090  hold_slack_func_fast +0.049
    hold_slack_shift_fast +0.052
    clock_latency_ns 2.245      clock_skew_ns 0.501       port_skew_ns 0.139
    clock_slew_ps 192.4 (one pin over 150)
    power_mw 53.84 (clock 27.15, macros 9.26, leakage 0.021) on the workload
    ir_drop_pct 0.164 (1.96 mV)
    lines 100%, branches 99.3%, mutants 27 of 30 and 19 of 20
    die_area_um2 3738069, bench_max_retire_to_output_cycles 13

Open items::

    antenna    8 nets: net7868 on Metal3 at fanout11885/A (236.6),
               clknet_1_1__leaf_clock_gate_copy_484_clock on Metal3 (397.6),
               net9585 on Metal3 at fanout11891/A (304.7) and 5 more (at most 200)
    slack      setup/func/slow: -1.409 ns, u_merge_tree.merge_tag[14] to
               clock_gate_copy_240/GATE
    clocks     slew/func and slew/shift at typical: 192.4 ps at
               u_channel_5.head_event[10]/CLK (at most 150), 1 of 6,524 pins

The project's own checks, in the same ``make signoff``::

    make clock_report   insertion at most 2.638 ns (clk, slow), skew over registers
                        and SRAM pins 0.527 / 0.315 / 0.214 ns (slow / typical / fast),
                        both modes alike; SRAM clocks within 0.100 ns of their
                        capture registers; all pass. With the gate inputs
                        (information) 1.028 / 0.638 / 0.433 ns
    make check-views    abstract against the routed database: 6 of 6 checks pass
                        (outline, 584 signal pins, 19 VDD and 20 VSS straps,
                        keep-out, reserved tracks, TopMetal2); Liberty port
                        arcs against the block's timing: 48 arc tables within
                        5 ps at slow, typical and fast in both modes
    make check-layout   padding (0 of 9,786 padded cells), reserved tracks (0
                        shapes on 1,058 tracks), keep-out and TopMetal2 pass;
                        clock trunk layers fail (1,688 of 2,328 nets)
    make scan-sim       pass, eight chains, 982 bits
    make x-sim          pass on the synthesized and the final netlist
    make mutant-proofs  pass, all four survivors proved invisible (8, 15, 11
                        and 441 s)

``make signoff`` therefore ended with status 2, from the sign-off command and
the trunk-layer check. ``make views-test``, run afterwards on the same views,
passed: all 13 broken copies of the abstract and the Liberty views failed
their check.

Diagnosis and next steps
------------------------

The Metal5 landing tracks, the Metal4 block beyond the SRAM outlines, the
spread placement and the diode-only antenna repair closed routing, DRC and
LVS, and placing each SRAM capture register at its pin closed the SRAM output
capacitance. Hold meets at every corner with the 50 ps uncertainty.

Setup misses at slow by 1.409 ns, 0.28 ns worse than the route stage, because
the ECO's repair_design buffered clock-gate enables with ``sg13g2_buf_1``. The
route stage's own miss of 1.130 ns lies on the output FIFO count and the
sizer's first register, behind the matching queue's retire decision. The
antenna nets and the one slow clock pin are on nets that the ECO rerouted.
Next: bar the small buffers from the ECO's repair_design, repair antennas with
more than one diode round before the ECO's route, and take the retire decision
out of the count's carry chain in the RTL.

The clock trunk rule still fails: 1,688 of 2,328 trunk nets carry Metal2 or
Metal3 wire beyond pin access, and at least one trunk net's global route used
TopMetal1 (the detailed router refused it when the trunk nets were routed
alone with Metal4 and Metal5 as the signal range, in a trial on the global
route database). The route stage needs a pass that routes the trunk nets
alone on Metal4 and Metal5 from guides held to those layers, before the
signal nets.

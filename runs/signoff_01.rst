Sign-off run 1
==============

Source: commit 4f95697. Databases from the make targets of that commit run
stage by stage in one build folder (floorplan to final at 8 threads, detailed
route and ECO at 12), synthesis from the previous build of the same RTL. GDS by
KLayout. `signoff run signoff/scatter_fusion.toml -j 12 --record`, modes func
and shift at slow, typical and fast, about 11 minutes.

Verdict::

    SIGNOFF FAIL scatter_fusion (not signed off): 23 passed; failed: routing,
    antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt,
    levels, faults, record

With signoff/pending as committed after this run, every failure is listed. A
second run on the same databases with that list and runs/signoff.csv ended::

    SIGNOFF OPEN scatter_fusion (not signed off): 24 passed; open: routing,
    antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt,
    levels, faults

Figures::

    placed_cells 52791          cell_area_um2 991753      utilisation_pct 62.6
    wire_length_um 3577539      vias 403796
    router_violations 642       drc_violations 74
    setup_slack_func_slow -0.788   setup_slack_func_typ +2.005   setup_slack_func_fast +2.990
    hold_slack_func_slow  +0.070   hold_slack_func_typ  +0.070   hold_slack_func_fast  +0.022
    setup_slack_shift (all) >= +28.356                           hold_slack_shift_fast +0.022
    clock_latency_ns 2.124      clock_skew_ns 0.434       port_skew_ns 0.159    clock_slew_ps 122
    power_mw 47.15 (clock 20.91, macros 9.28, leakage 0.019)
    ir_drop_pct 0.105 (1.27 mV)
    lines 100%, branches 99.3%, mutants 27 of 30 and 19 of 20

Failures::

    slack        setup/func/slow_1p08V_125C: -0.788 ns, merge_channel[0] to clock_gate_copy_142/GATE;
                 105 of 14134 endpoints miss, by 15.3 ns in all
    electrical   capacitance at slow and typical, both modes: u_channel_3 SRAM A_DOUT[43] 77.9 fF,
                 A_DOUT[40] 71.6 fF (at most 64)
    antenna      3 nets: ratios 203.8, 363.8 and 201.4 (at most 200)
    routing      Metal5 spacing 396, Metal2 spacing 55 and shorts 86, Metal3 7 and 25,
                 Metal4 3 and 59, Metal5 shorts 7, TopMetal1 1 and 3; 50 traced shorts
    drc          M2.b 29, M3.b 7, M4.b 3, M5.b 33, TM1.b 2 (extra rules and density not run)
    lvs          20 shorts, VDD and VSS with signal nets among them

The project's own checks on the same databases::

    make clock_report   insertion at most 2.353 ns, skew over registers and SRAM pins 0.434 /
                        0.279 / 0.217 ns (slow / typical / fast), SRAM clocks within 0.076 ns;
                        skew with clock-gate inputs 0.968 / 0.628 / 0.456 ns (missed at slow
                        and typical), both modes alike
    make check-layout   keep-out and TopMetal2 pass; clock trunk layers (977 of 1,425 nets),
                        padding (14 cells) and reserved tracks (6 shapes) fail
    make scan-sim       pass, eight chains, 982 bits
    make x-sim          pass on the synthesized and the final netlist

Causes and next steps
---------------------

* Setup: the global-route repair kept 0.05 ns of margin against a loss of
  about 0.5 ns to extraction and sign-off's 12% capacitance at the slow
  corner, and the routed ECO can only size cells. Next: repair at global
  route with about 0.5 ns of margin, and buffer in the ECO outside the
  incremental global route.
* Routing, DRC and LVS: the reserved Metal5 tracks leave no legal place for a
  TopVia1 between straps, yet signals need TopMetal1 to cross the macro column.
  Next: keep TopVia1 to positions a track further from the reservations (by a
  cut obstruction) or change the reservation pattern with the chip team, and
  run antenna repair with diodes only before detailed routing ends.
* Capacitance: a design-rule repair from extracted parasitics in the ECO.
* Clock trunks: the detailed router does not keep the global router's layer
  range for clock nets; short hops between neighbouring tree buffers and pin
  escapes use Metal2 and Metal3.

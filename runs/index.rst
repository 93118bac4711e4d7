Runs
====

One row per run that decided something. WNS and TNS are at the slow corner in
mode func, hold at slow and fast. Area is standard-cell area. Routed rows up to
sign-off run 1 take their timing from the stage's nominal extraction; from
sign-off run 2 on, the flow extracts as sign-off does (the technology's cut
resistance, capacitance 1.12 times nominal at slow), and the sign-off rows
come from the sign-off command.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold slow / fast (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `Placement 1 <place_01.rst>`_
     - 6bed13c
     - detailed placement
     - -7.972
     - -10,224
     - not repaired
     - 0 (estimate)
     - not routed
     - 41,280
     - 705,361
   * - `Placement 2 <place_02.rst>`_
     - 939acda
     - detailed placement
     - +0.001
     - 0.000
     - not repaired
     - 
     - not routed
     - 44,729
     - 811,269
   * - `Placement 2 <place_02.rst>`_, clock tree
     - 939acda
     - clock tree
     - -0.959
     - -34.9
     - +0.033 / +0.038
     - 33,746 at global route
     - not routed
     - 49,340
     - 947,716
   * - Placement 3 (landing checks from a clean clone)
     - f0f86ab
     - detailed placement
     - +0.001
     - 0.000
     - not repaired
     - 
     - not routed
     - 47,173
     - 829,007
   * - `Clock tree and global route 1 <cts_grt_01.rst>`_, clock tree
     - 1a0dad4
     - clock tree
     - -0.198
     - -0.667
     - +0.061 / +0.042
     - 
     - not routed
     - 52,367
     - 
   * - `Clock tree and global route 1 <cts_grt_01.rst>`_, global route
     - 1a0dad4
     - global route
     - -2.713
     - -36.3
     - -1.088 / -1.180
     - 0
     - not routed
     - 52,474
     - 986,304
   * - `Detailed route 1 <route_01.rst>`_ (unfinished)
     - 1a0dad4
     - detailed route, iteration 5
     - 
     - 
     - 
     - 0
     - 580 router violations
     - 
     - 
   * - `Global route 2 <grt_02.rst>`_
     - fab629a
     - global route
     - -0.247
     - -1.42
     - +0.099 / +0.037
     - 0
     - not routed
     - 52,667
     - 989,612
   * - `Detailed route 2 <route_02.rst>`_ (stopped)
     - bea545d
     - detailed route, iteration 11
     - 
     - 
     - 
     - 0
     - 474 router violations
     - 
     - 
   * - `Detailed route 3 <route_03.rst>`_
     - 4ac7133
     - detailed route, ten iterations, two antenna rounds
     - -0.695
     - -15.7
     - +0.068 / +0.005
     - 0
     - 461 before the antenna rounds, 1,587 after
     - 52,715
     - 989,873
   * - `Timing ECO 1 <eco_01.rst>`_
     - 4f95697
     - routed ECO
     - -0.402
     - -2.40
     - +0.070 / +0.014
     - 0
     - 645 router violations
     - 52,791
     - 991,753
   * - `Sign-off run 1 <signoff_01.rst>`_
     - 4f95697
     - GDS, full sign-off run
     - -0.788
     - -15.3
     - +0.070 / +0.022
     - 0
     - 642 router, 74 DRC markers
     - 52,791
     - 991,753

   * - `Global route trials <grt_03.rst>`_
     - working tree before 90ef29c
     - global route (trial 5)
     - -1.162
     - -34.6
     - +0.120 / +0.013
     - 0
     - not routed
     - 
     - 
   * - `Detailed route 4 <route_04.rst>`_ (sign-off run 2)
     - 7bce2b7
     - detailed route, 18 iterations
     - -1.130
     - -59.6
     - -0.003 / -0.056
     - 0
     - 0 router violations, 19 antenna nets
     - 54,879
     - 1,060,769
   * - `Timing ECO 2 <eco_02.rst>`_ (sign-off run 2)
     - b6d6a5f
     - routed ECO
     - -1.409
     - -97.3
     - +0.130 / +0.049
     - 0
     - 41 router violations, 8 antenna nets
     - 55,117
     - 1,064,147
   * - `Sign-off run 2 <signoff_02.rst>`_
     - 7bce2b7 to b6d6a5f
     - GDS, views, full sign-off run, own checks
     - -1.409
     - -97.3
     - +0.131 / +0.049
     - 0
     - 0 router, 0 DRC markers, LVS clean, 8 antenna nets
     - 55,117
     - 1,064,147
   * - `Placement trials 3 <place_03.rst>`_ (trial D)
     - 4e51d2f
     - clock tree
     - +0.084
     - 0.000
     - +0.142 / +0.033
     - 
     - not routed
     - 55,834
     - 1,078,677
   * - `Detailed route 5 <route_05.rst>`_ (sign-off run 3)
     - 5126e40
     - detailed route, 16 iterations
     - -0.264
     - -3.71
     - +0.078 / -0.037
     - 0
     - 0 router violations, 33 antenna nets
     - 57,197
     - 1,095,647
   * - `Sign-off run 3 <signoff_03.rst>`_
     - 1178521 to cec8060
     - GDS, views, full sign-off run, own checks
     - -0.591
     - -22.4
     - +0.157 / +0.055
     - 0
     - 0 router, 0 DRC markers, LVS clean, 1 antenna net
     - 57,380
     - 1,098,033
   * - Sign-off run 3, second and third ECO (stopped)
     - 48a477c, 8b2e37d
     - routed ECO
     - 
     - 
     - 
     - 0
     - 42 and 14 router violations
     - 
     - 
   * - `Clock tree and global route trials 2 <cts_grt_02.rst>`_ (trial D)
     - a30bd61
     - global route
     - -0.064
     - -0.17
     - +0.136 / +0.022
     - 0
     - not routed
     - 56,334
     - 1,079,278
   * - `Sign-off run 4 <signoff_04.rst>`_, route stage
     - a30bd61
     - detailed route, 1 call
     - +0.330
     - 0.000
     - +0.057 / +0.026
     - 0
     - 0 router violations, 17 antenna nets
     - 56,255
     - 1,078,708
   * - `Sign-off run 4 <signoff_04.rst>`_
     - bd41349 to c06602f
     - GDS, views, full sign-off run, own checks
     - +0.210
     - 0.000
     - +0.152 / +0.051
     - 0
     - 0 router, 0 DRC markers, LVS clean, 0 antenna nets; SIGNOFF PASS
     - 56,327
     - 1,079,593
   * - `Clock trunk trials 1 <trunks_01.rst>`_, sign-off run 5, route stage (ECO crashed)
     - 3e58b7d
     - detailed route, 1 call
     - +0.288
     - 0.000
     - +0.064 / -0.016
     - 0
     - 0 router violations, 25 antenna nets; 21 trunk nets off Metal4 and Metal5
     - 56,319
     - 1,079,724
   * - `Clock trunk trials 1 <trunks_01.rst>`_, sign-off run 6
     - 5159659, 7b542ba
     - GDS, views, full sign-off run, own checks
     - -0.041
     - -0.043
     - +0.166 / +0.051
     - 0
     - 1 open trunk net (routing, lvs, parasitics fail); SIGNOFF FAIL; 19 trunk nets off Metal4 and Metal5
     - 56,572
     - 1,082,478
   * - `Sign-off run 7 <signoff_07.rst>`_, route stage
     - 9c438b9
     - detailed route, 1 call
     - +0.266
     - 0.000
     - +0.060 / -0.020
     - 0
     - 0 router violations, 32 antenna nets; 0 trunk nets off Metal4 and Metal5
     - 56,376
     - 1,080,111
   * - `Sign-off run 7 <signoff_07.rst>`_
     - bba34c1 to c8af843
     - GDS, views, full sign-off run, own checks
     - +0.114
     - 0.000
     - +0.154 / +0.051
     - 0
     - 0 router, 0 DRC markers, LVS clean, 0 antenna nets; SIGNOFF PASS; 50 trunk nets off Metal4 and Metal5
     - 56,530
     - 1,081,901
   * - `Clock trunk trials 2 <trunks_02.rst>`_, trunk and route repair on sign-off run 7's ECO
     - b833a68
     - trunk repair, route repair
     - +0.124
     - 0.000
     - +0.154 / +0.048
     - 0
     - 0 router violations; 0 trunk nets off Metal4 and Metal5 (51 after the ECO)
     - 56,530
     - 1,081,901
   * - `Sign-off run 8, release 1.1 <signoff_08.rst>`_
     - 328acb1
     - GDS, views, full sign-off run, release run, own checks
     - +0.124
     - 0.000
     - +0.154 / +0.048
     - 0
     - 0 router, 0 DRC markers, LVS clean, 0 antenna nets; SIGNOFF PASS; 0 trunk nets off Metal4 and Metal5
     - 56,530
     - 1,081,901
   * - `Clock power trial 1 <clock_power_01.rst>`_, one buffer below each clock gate
     - 328acb1 with the trial's change
     - global route
     - -0.070
     - -0.198
     - +0.108 / +0.052
     - 0
     - not routed; clock power 20.4 mW against 26.5 (placement estimate)
     - 
     - 
   * - `Clock power trial 1 <clock_power_01.rst>`_, E4, the flow's tree plan
     - 328acb1 with the plan
     - global route
     - +0.018
     - 0.000
     - -0.143 / -0.082
     - 0
     - not routed; clock power 17.9 mW against 26.5 at the clock tree stage (placement estimate)
     - 
     - 
   * - `Clock power trial 2 <clock_power_02.rst>`_, E9, builder of ``sg13g2_buf_8``, gate copies of 16
     - 6271074 with the trial's change
     - global route
     - +0.029
     - 0.000
     - +0.170 / +0.032
     - 0
     - not routed; clock power 13.0 mW at the clock tree stage (placement estimate); clk arrival up to 2.696 ns
     - 
     - 
   * - `Clock power trial 2 <clock_power_02.rst>`_, E12, the flow's tree plan 2
     - 35fca51
     - global route
     - +0.018
     - 0.000
     - +0.182 / +0.052
     - 0
     - not routed; clock power 13.3 mW at the clock tree stage (placement estimate); arrival 2.004 to 2.482 ns
     - 
     - 
   * - `Sign-off run 9 <signoff_09.rst>`_, the tree plan of 5266d96
     - 6271074
     - GDS, views, full sign-off run, own checks
     - +0.310
     - 0.000
     - +0.156 / +0.048
     - 0
     - 0 router, 0 DRC markers, LVS clean, 0 antenna nets; SIGNOFF FAIL on the pending row of a met goal alone; 44.27 mW
     - 54,301
     - 968,764
   * - `Sign-off run 10, release 1.2 <signoff_10.rst>`_
     - 2207066
     - GDS, views, full sign-off run, release run, own checks
     - +0.310
     - 0.000
     - +0.156 / +0.048
     - 0
     - 0 router, 0 DRC markers, LVS clean, 0 antenna nets; SIGNOFF PASS; 44.27 mW
     - 54,301
     - 968,764
   * - `Sign-off run 11 <signoff_11.rst>`_, clock tree plan 2
     - 35fca51
     - GDS, views, full sign-off run, own checks
     - +0.171
     - 0.000
     - +0.184 / +0.040
     - 0
     - SIGNOFF FAIL: one Metal3 short and one Metal2 spacing fault at gate-to-leaf trunk hops; 39.74 mW
     - 54,299
     - 959,943
   * - `Sign-off run 11 <signoff_11.rst>`_, route repair again with held patches
     - 35fca51 with the held-patch fix, from run 11's trunk repair database
     - route repair, GDS, full sign-off run
     - +0.172
     - 0.000
     - +0.184 / +0.040
     - 0
     - 0 router, 0 DRC markers, LVS clean; failed only the record check (figures of release 1.1); 39.74 mW
     - 54,299
     - 959,943
   * - `Sign-off run 12, release 1.3 <signoff_12.rst>`_
     - f26ba88
     - GDS, views, full sign-off run, release run, own checks
     - +0.084
     - 0.000
     - +0.162 / +0.032
     - 0
     - 0 router, 0 DRC markers, LVS clean, 0 antenna nets; SIGNOFF PASS; 39.57 mW; 550 spare cells
     - 54,652
     - 963,321
   * - `ECO 1 trial A <eco1_01.rst>`_, on run 12's final database
     - f26ba88 with the ECO scripts of this record
     - ECO route, GDS, full sign-off run of the ECO configuration
     - +0.084
     - 0.000
     - +0.163 / +0.030
     - 
     - 0 router markers, 1 marker in the closing check; SIGNOFF FAIL on equiv, rtl (bit 4 written as count == 512) and record
     - 54,652
     - 963,321
   * - `ECO 1 trial G <eco1_01.rst>`_, on run 12's final database
     - f26ba88 with the ECO scripts of this record
     - ECO route, closing check, GDS, full sign-off run of the ECO configuration
     - +0.084
     - 0.000
     - +0.162 / +0.030
     - 
     - 0 router markers, 0 in the closing check; SIGNOFF FAIL on record alone (no row yet); 43 nets changed, 0 cells changed
     - 54,652
     - 963,321
   * - `ECO 1, make eco1-signoff <eco1_01.rst>`_, on run 12's build
     - 2617344
     - ECO synthesis, route, closing check, GDS, views, sign-off run with --record, own checks
     - +0.084
     - 0.000
     - +0.162 / +0.032
     - 
     - 0 router markers, 0 DRC markers, LVS clean; SIGNOFF PASS scatter_fusion_eco1 (not a release run)
     - 54,652
     - 963,321
   * - `Sign-off run 13, ECO 1 on release 1.3 <signoff_13.rst>`_
     - 0e8fef4
     - Clean-clone ``make signoff``: release 1.3 again, its sign-off and own checks, then ECO 1 with its sign-off; both release runs
     - +0.084
     - 0.000
     - +0.162 / +0.032
     - 0
     - 0 router markers, 0 DRC markers, LVS clean; SIGNOFF PASS scatter_fusion (30) and scatter_fusion_eco1 (31, frozen 7 of 7) in the release runs
     - 54,652
     - 963,321
   * - `Density without fill, and a fill trial <density_01.rst>`_
     - 2733059
     - The kit's density deck on sign-off run 13's ECO GDS, then on a trial fill of it
     - 
     - 
     - 
     - 
     - Density fails without fill; with the trial fill Metal1-Metal4 and TopMetal1 pass, Activ 34.37% and Metal5 12.85% still fail
     - 54,652
     - 963,321
   * - `Sign-off run 14, release 1.4 <signoff_14.rst>`_
     - 6022824
     - Clean-clone ``make signoff``: release 1.3 again, then ECO 1 with its sign-off and all its own checks; both release runs
     - +0.084
     - 0.000
     - +0.162 / +0.032
     - 0
     - Reports equal to run 13's; SIGNOFF PASS scatter_fusion (30) and scatter_fusion_eco1 (31, frozen 7 of 7) in the release runs
     - 54,652
     - 963,321
   * - `The kit's extra rules on release 1.3 <extra_rules_01.rst>`_
     - 6022824
     - ``signoff run --only drc`` with the extra rules on sign-off run 14's release 1.3 GDS
     - 
     - 
     - 
     - 
     - 862 rules, 0 markers, 3,111 s
     - 54,652
     - 963,321
   * - `Clock gate copies <clock_gates_01.rst>`_
     - ea5c745
     - Clock tree and global route of the release 2.0 placement, before and after the gate spot and late gate fixes
     - +0.024 (global route)
     - 0.000
     - +0.152 / +0.050
     - 0
     - Every tree sink built (329 of 329); worst gating check +0.091 -> +0.151 ns
     - 
     - 
   * - `ECO hold cells at their loads <eco_hold_01.rst>`_
     - 4064e0b
     - Timing ECO on sign-off run 14's release 1.3 route, unchanged and with the hold cell placement
     - +0.094
     - 0.000
     - +0.157 / +0.031
     - 0
     - 0 router markers; 0 of 43 hold cells over 20 um from their loads (15 before)
     - 
     - 
   * - `Fill, decap cells and the timing of the fill <fill_01.rst>`_
     - 6101321
     - Decap cells and the fill stage on sign-off run 14's release 1.3 route; kit's density deck and filler tables; timing with fill as metal
     - +0.046 (fill as metal, not valid: old order, database gone)
     - 0.000
     - +0.186 / +0.028 (fill as metal, not valid)
     - 
     - Filler tables 0 markers; density passes Metal1-Metal4, TopMetal1, and Activ 37.21% with decap cells
     - 
     - 
   * - `Sign-off run 15, first build of release 2.0 <signoff_15.rst>`_
     - 6101321, 44876e8
     - Clean-clone ``make signoff`` of 6101321, stopped at the closing route check; the same build continued at 44876e8 to the views, recording run, release run, extra-rule drc and own checks
     - +0.296
     - 0.000
     - +0.165 / +0.032
     - 0
     - Closing check 0 markers after the route fix; density and fill timing pass; power 41.49 mW over the goal of 41.0
     - 
     - 971,727
   * - `Sign-off run 16, release 2.0 <signoff_16.rst>`_
     - e78689d, b5bc389
     - Clean-clone ``make signoff`` of e78689d; pending list emptied and fill timing ordered as sign-off; ``make signoff`` again at b5bc389 with no stage rebuilt; release run SIGNOFF PASS
     - +0.049
     - 0.000
     - +0.134 / +0.027
     - 0
     - Extra-rule drc 0 markers; density and fill timing (+0.028) pass; power 39.83 mW
     - 
     - 969,062
   * - `Release 2.0 records <records_20.rst>`_
     - b5bc389 and 8819b58 on the builds of runs 15 and 16
     - Clock report on the final database's own extraction; fill timing of run 15's build again with the fixed order; held-check marker and ECO hold-cell push read from run 16's databases
     - +0.279 (run 15's build, fill as metal)
     - 0.000
     - +0.184 / +0.032 (run 15's build, fill as metal)
     - 
     - Clock report equal to run 16's; 10_route marker (``net11600`` 1.34 um from a ``VDD`` TopMetal1 strap) cleared by the ECO; largest push 8.16 um
     - 
     - 
   * - `Chip-context run 1 <chip_context_01.rst>`_
     - 2fc4ca5 on run 16's build
     - Release 2.0's final database with the chip's TopMetal2 and its reserved-track Metal5 wires counted twice
     - −0.570 (120 MHz), −0.903 (125 MHz)
     - −8.24 (120 MHz)
     - not checked
     - 
     - clk insertion 2.861 ns and skew 0.835 ns miss their limits
     - 
     - 
   * - `Path table run 1 of the 125 MHz grade <paths_125_01.rst>`_
     - f4a73b5, 4b11536, and run 16's build
     - Release 2.0 timed at 8.0 ns placed and routed; release 3.0's RTL through global route at 8.0 ns
     - −0.152 (2.0 routed at 8.0 ns); −0.107 (3.0 global route)
     - −0.345 (3.0 global route)
     - +0.168 / +0.053 (3.0 global route)
     - 0
     - 
     - 
     - 
   * - `Chip-context run 2 <chip_context_02.rst>`_
     - 4b11536 with a trunk rule, in a copy of run 17's build
     - Clock trunks at double width on Metal4 and Metal5, to the final database by hand (closing check 15 markers)
     - −0.182 (120 MHz, chip's context)
     - 
     - not checked
     - 0
     - 15 (closing check)
     - 
     - 
   * - `Sign-off run 17 <signoff_17.rst>`_
     - stages of 4b11536, make signoff at 549b7fb
     - Sign-off of both grades on the first 125 MHz build (not a release)
     - +0.400 (120 MHz), +0.067 (125 MHz, ECO stage)
     - 0.000
     - +0.119 / +0.035
     - 0
     - 0 (extra rules)
     - 55,534
     - 970,045
   * - `Chip-context run 3 <chip_context_03.rst>`_
     - 4b11536 with the flow of 54865ee, from the clock tree on, in a copy of run 17's build
     - Middle band on the clock root, s_axi_aclk balanced 0.30 ns above clk, ECO setup repair in the chip's context
     - +0.551 (120 MHz), +0.312 (125 MHz); chip's context +0.192 / −0.141
     - 0.000 (−0.468 at 125 MHz in the chip's context)
     - +0.030 (worst corner)
     - 0
     - not checked
     - 
     - 
   * - `Sign-off run 18 <signoff_18.rst>`_
     - ad0d60f, clean clone, make final, checks run one at a time
     - Second build of release 3.0 (retire order of G6, clock tree and ECO of chip-context run 3), not a release
     - +0.711 (120 MHz), +0.378 (125 MHz); chip's context +0.300 / −0.034
     - 0.000 (−0.034 at 125 MHz in the chip's context)
     - +0.059 / +0.018
     - 0
     - see record
     - 55,638
     - 973,828
   * - `Chip-context run 4 <chip_context_04.rst>`_
     - trials on ad0d60f's placement, not committed as builds
     - Flatter east clock trees, final database of each trial
     - trial b: +0.306 (120 MHz), −0.026 (125 MHz) in the chip's context
     - −0.082 at 125 MHz in the chip's context
     - +0.024 (fast, plain)
     - 0
     - not run
     - 
     - 
   * - `Sign-off run 19 <signoff_19.rst>`_
     - c5ddb93, clean clone, make views
     - Third build of release 3.0 (output path and AXI reset repairs, flatter east trees); first ECO stopped on a placement overlap, ECO fixed and views built; clock limits missed (clk 2.738 ns, skew 1.079 ns); sign-off not run
     - +0.660 (120 MHz), +0.327 (125 MHz) at the route repair stage; chip's context +0.259 / −0.035
     - 0.000 (−0.105 at 125 MHz in the chip's context)
     - +0.029 / +0.031
     - 0
     - 0 router markers (route check)
     - 
     - 979,671 (route stage)
   * - `Sign-off run 20 <signoff_20.rst>`_
     - e668ca2 on a copy of run 19's build, make views from the clock tree stage
     - Fourth build of release 3.0: clock tree stage splits gate and leaf groups centred on a macro; sign-off record and release runs SIGNOFF PASS (120 MHz); 125 MHz run stopped unfinished; not a release (AXI fault O7 found after it)
     - +0.558 (120 MHz, slow); chip's context +0.167 / −0.167
     - 0.000 (−0.688 at 125 MHz in the chip's context)
     - +0.109 / +0.017
     - 0
     - 0 router markers (route check)
     - 
     - 982,570 (sign-off)
   * - `Sign-off run 21 <signoff_21.rst>`_
     - 8ba7d06, clean clone, make views; make signoff at f195635
     - Fifth build of release 3.0 (AXI mend of O7), release 3.0, not signed off: record and release runs SIGNOFF PASS at 120 and 125 MHz; make signoff fails on the chip's context, which misses skew (0.659 ns) and 125 MHz setup (−0.081 ns)
     - +0.516 (120 MHz, slow), +0.183 (125 MHz); chip's context +0.230 / −0.081
     - 0.000 (−0.200 at 125 MHz in the chip's context)
     - +0.087 / +0.020
     - 0
     - 0 (DRC with the kit's extra rules), 0 router markers
     - 55,635
     - 980,841 (sign-off)
   * - `Sign-off run 22 <signoff_22.rst>`_
     - e7380ce, make views
     - Release 3.0's design with a diode at every SRAM pin, not a release: 120 MHz record run SIGNOFF PASS, GDS antenna check with the SRAMs' metal 0 markers (release 3.0: 2 nets); make signoff not run
     - +0.404 (120 MHz, slow)
     - 0.000
     - +0.095 / +0.019
     - 0
     - 0 (DRC with the kit's extra rules), 0 router markers
     - 56,642
     - 986,429 (sign-off)
   * - `Sign-off run 23 <signoff_23.rst>`_
     - 1ecf3a1, clean clone, make views; make signoff at c69dab8
     - Release 3.1, release 3.0's design with a diode at every SRAM pin, not signed off: stage databases byte for byte those of run 22, and the GDS apart from its dates; release runs SIGNOFF PASS at 120 and 125 MHz; make signoff fails on the chip's context, which misses skew (0.663 ns) and 125 MHz setup (−0.159 ns); GDS antenna check with the SRAMs' metal 0 markers
     - +0.404 (120 MHz, slow), +0.071 (125 MHz); chip's context +0.174 / −0.159
     - 0.000 (−0.332 at 125 MHz in the chip's context)
     - +0.095 / +0.019
     - 0
     - 0 (DRC with the kit's extra rules), 0 router markers
     - 56,642
     - 986,429 (sign-off)

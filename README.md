# scatter_fusion

`scatter_fusion` is the multi-channel scatter fusion and defect sizing block of
a wafer-inspection defect processor. Six collector channels deliver scatter
events. Each channel's events pass through a 512x64 SRAM delay line so that
all channels present them in spiral-scan order, a merge tree picks the oldest
event each cycle, and a matching queue groups coincident events into clusters.
Each finished cluster is sized by per-channel gains and a piecewise-linear
calibration held in a 256x48 SRAM, and leaves as a 64-bit defect record
through a 512-record FIFO in two 512x32 two-port SRAMs. An AXI4-Lite port sets
offsets, gains, windows and size bins. The block is one flat level on IHP
SG13G2 with nine SRAM macros, clocked at 120 MHz.

![placed block](runs/place.png)

The specification is in [doc/spec.rst](doc/spec.rst), the port and register
behaviour in [doc/interface.rst](doc/interface.rst) and the review of the plan
in [doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/index.rst).

## Targets and results

The block is **not signed off**. Placed timing meets the clock at the slow
corner, and the clock trees meet their insertion and skew limits. After the
clock tree setup misses by 0.2 ns, and at global route (no overflow) setup
misses by 2.7 ns and hold by 1.1 ns. Detailed routing, GDS, the hand-off views
and the full sign-off run are open. Figures come from commit 1a0dad4 unless a
row says otherwise.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, after placement | WNS no worse than -0.42 ns | +0.053 ns, TNS 0 | [clock tree and global route 1](runs/cts_grt_01.rst) |
| Core clock after the clock tree, slow | WNS >= 0 | -0.198 ns, TNS -0.667 ns | same run |
| Core clock at global route, slow | WNS >= 0 | -2.713 ns | same run |
| Hold with 50 ps, slow and fast, after the clock tree | >= 0 | +0.061 ns, +0.042 ns | same run |
| Hold at global route, slow and fast | >= 0 | -1.088 ns, -1.180 ns | same run |
| Insertion delay, slow | at most 2.7 ns | 2.262 ns (clk), 2.143 ns (s_axi_aclk) | `make clock_report` on the clock tree |
| Skew, registers and SRAM clock pins of both clocks | at most 0.6 ns | 0.401 ns slow, 0.213 ns fast | same |
| Each SRAM clock against its capture registers | within 0.1 ns | at most 0.087 ns | same |
| Global route | no overflow | 0, no antenna violation | same run |
| Events through merge and match | at least 750 per 1,000 cycles | 750 | bench `workload`, commit c9f4908 |
| Defects from the sizer | at least 1,000 per 1,000 cycles in a burst | 1,000 | bench `flush_burst`, commit c9f4908 |
| Retirement to `defect_valid` | at most 14 cycles | 13 | bench `coexpiry`, commit c9f4908 |
| Bench, coverage, mutants | sign-off bars | pass, 27 of 30 and 19 of 20 mutants caught | `signoff run --only lock,design,bench,coverage,mutants`, commit c9f4908 |
| Gate-level simulation, equivalence, RTL comparison | sign-off bars | pass on the placed database | `signoff run --only gatesim,equiv,rtl`, commit f0f86ab |
| Structure, crossings, grid, placement, macros | sign-off bars | pass on the global-routed database | `signoff run --only structure,crossings,grid,placement,macros`, commit 1a0dad4 |
| Outline | 1.5:1, 52% starting utilization | 2,329.44 x 1,553.58 um core (die 2,360.16 x 1,583.82 um), 52.0% | placement run 3, commit f0f86ab |
| Placed cells | about 31,000 (corrected to about 47,000) | 47,202 before the tree, 52,474 at global route | same run |
| Floorplan, keep-out, padding, reserved tracks, trunk layers | project checks | pass on the placed and global-routed databases | `check_floorplan`, `make check-layout` |
| Static IR drop | at most 2% per rail | not measured | |

Closed so far: the specification and review, the RTL with its bench,
coverage and mutants, the constraints, placement timing, the clock trees'
insertion delay and skew, global routing without overflow, the scan chains,
and the floorplan and layout checks. Open: timing at global route (hold from
the SRAM clock wiring, setup from weak drivers on long nets), detailed
routing, fill, GDS, the hand-off views (LEF, Liberty, netlist, SPEF, SDC),
power and static IR drop, DRC and LVS, and the full sign-off run in both
modes. The RTL is not yet declared frozen.

The planned size of 31,000 cells does not hold. At QUEUE_ENTRIES 12 the first
synthesis gave 44,269 cells, with about 1,800 cells for each queue entry where
the plan assumed 800, and a sizer of about 13,000 cells. QUEUE_ENTRIES is set
to 8, the value in the accepted range of 8 to 16 nearest to the planned size,
and the specification's size is corrected (see its Size section).

Clock skew is measured over the register and SRAM clock pins of both clocks
together. Clock-gate clock inputs arrive 0.6 to 1.2 ns ahead of the registers
they drive by construction, so they are reported beside it and not held to
the 0.6 ns limit.

## Building

The project needs these installed tools: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus
Verilog, KLayout and Python 3, and the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `.ci/run` | The landing checks (the project's test command) |
| `make lint` | Verilator lint of the RTL |
| `make bench` | The twelve bench runs on the RTL |
| `make place` | Synthesis, floorplan, scan replacement, power grid, placement with chain stitching, repair, detailed placement |
| `make cts`, `make grt`, `make route` | Clock trees with hold repair, global route with repair from its parasitics and antenna repair, fill and detailed route |
| `make eco` | Timing ECO on the routed block from its extracted parasitics |
| `make final`, `make gds`, `make views` | Final database and netlist, GDS streamed by KLayout, and the hand-off views (GDS, LEF, netlist, SDC, Liberty and SPEF at slow, typical and fast) under build/flow/views |
| `make clock_report` | Insertion delay and skew of both clocks at the slow, typical and fast corners in both modes, from extracted parasitics on the routed block |
| `make picture` | A picture of a database for runs/ |
| `make scan-sim`, `make x-sim` | Scan shift through every chain and four-state reset simulations of the final netlist |
| `make check-layout` | Clock trunk layers, padding, reserved tracks, keep-out and TopMetal2 on the routed database |
| `make signoff` | Rebuilds everything from the sources to GDS and the views, then runs the sign-off command and the project's own checks above; fails when any of them fails |

`build/` may be a link to a scratch folder. Each flow stage saves a database
and reruns only when the content of its inputs changes.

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

![routed block](runs/layout.png)

The specification is in [doc/spec.rst](doc/spec.rst), the port and register
behaviour in [doc/interface.rst](doc/interface.rst) and the review of the plan
in [doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/index.rst).

## Targets and results

The block is **not signed off**. It has been through every stage to GDS, and
`signoff run` has run in full on the routed block, in modes `func` and `shift`
at the slow, typical and fast corners. The block is flat, so it is its own
only level and its flat timing is the level's own timing. Every item that
fails stands in [signoff/pending](signoff/pending) with its figure and cause.
Figures come from the flow of commit 4f95697 and its sign-off run
([sign-off run 1](runs/signoff_01.rst)) unless a row says otherwise.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, after placement | WNS no worse than -0.42 ns | +0.053 ns, TNS 0 | [global route 2](runs/grt_02.rst) |
| Core clock at global route, slow | WNS >= 0 | -0.247 ns, TNS -1.42 ns | same run |
| Hold with 50 ps at global route, slow and fast | >= 0 | +0.099 ns, +0.037 ns | same run |
| Setup, every mode and corner, extracted | >= 0 | -0.788 ns in `func` at slow (105 of 14,134 endpoints, TNS -15.3 ns); +2.005 typical, +2.990 fast; `shift` +28.36 ns or more | `signoff run`, slack |
| Hold, every mode and corner, extracted | >= 0 | +0.022 ns at worst (fast, both modes); +0.070 slow and typical | same |
| Insertion delay, every corner and mode | at most 2.7 ns | 2.353 ns `clk`, 2.234 ns `s_axi_aclk` (slow); 1.546 and 1.107 ns at typical and fast | `make clock_report` on the routed and extracted block |
| Skew, registers and SRAM clock pins of both clocks | at most 0.6 ns | 0.434 ns slow, 0.279 ns typical, 0.217 ns fast | same |
| Skew with the clock gates' inputs as sinks too | at most 0.6 ns | 0.968 ns slow and 0.628 ns typical (missed), 0.456 ns fast | same |
| Each SRAM clock against its capture registers | within 0.1 ns | at most 0.076 ns | same |
| Clock at the port registers, clock-pin slew | sign-off bars | pass: port registers within 0.159 ns of the mean, clock-pin slew 122 ps | `signoff run`, clocks |
| Global route | no overflow | 0, no antenna violation | [global route 2](runs/grt_02.rst) |
| Detailed route | no violation | 642 router markers and 50 shorts (missed) | [detailed route 3](runs/route_03.rst), `signoff run`, routing |
| DRC and LVS of the GDS | no marker, no mismatch | DRC 74 markers, LVS 20 shorts (missed) | `signoff run`, drc and lvs |
| Antennas | no violation | 3 nets over the ratio after the ECO (missed) | `signoff run`, antenna |
| Power on the workload | reported | 47.2 mW (clock 20.9 mW, SRAMs 9.3 mW) | `signoff run`, power |
| Static IR drop | at most 2% per rail | 0.11% (1.3 mV) on VDD and VSS, fed at the TopMetal1 pins | `signoff run`, ir |
| Clock trunks on Metal4 and Metal5, padding, reserved tracks, keep-out, TopMetal2 | project checks | keep-out and TopMetal2 pass; trunk layers (977 of 1,425 nets), padding (14 cells) and reserved tracks (6 shapes) missed | `make check-layout` on the routed block |
| Scan shift through all eight chains | project check | pass, 982 bits through eight chains | `make scan-sim` on the final netlist |
| No unknown control output after reset | project check | pass on both | `make x-sim` on the synthesized and final netlists |
| Events through merge and match | at least 750 per 1,000 cycles | 750 | bench `workload` |
| Defects from the sizer | at least 1,000 per 1,000 cycles in a burst | 1,000 | bench `flush_burst` |
| Retirement to `defect_valid` | at most 14 cycles | 13 at most (`coexpiry`) | bench |
| Coverage | 90% of lines and branches | 100% of lines, 99.3% of branches | `signoff run`, coverage |
| Mutants | 85% of 30 and 70% of 20 in control | 27 of 30 and 19 of 20 caught | `signoff run`, mutants |
| Gate-level simulation, equivalence, RTL comparison, structure, crossings | sign-off bars | pass on the final netlist | `signoff run` |
| Outline | 1.5:1, 52% starting utilization | 2,329.44 x 1,553.58 um core (die 2,360.16 x 1,583.82 um) | floorplan |
| Placed cells | about 31,000 (corrected to about 47,000) | 52,791 placed (991,753 um2, 62.6% of the core with the macros); 37,956 synthesized | `signoff run`, placement |

The run and its reports are recorded in [the sign-off record](runs/signoff_01.rst).
Run again on the same databases with the pending list, the command ends with
`SIGNOFF OPEN scatter_fusion (not signed off): 24 passed; open: routing,
antenna, drc, lvs, slack, electrical`.
Of the sign-off checks, lock, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, power, ir, corners,
parasitics, clocks, sdc, constrained, exceptions and the goals pass. Routing,
DRC and LVS fail on what the detailed router left: TopVia1 pads next to the
reserved Metal5 tracks, shorts where antenna repair rerouted over the matching
queue, and Metal4 shorts at the SRAM pin edges. Setup misses at the slow corner
on clock-gate enables and the output FIFO count, and three SRAM outputs of
channel 3 carry more than the macro's capacitance limit. The cause and next
step of each are in [signoff/pending](signoff/pending) and the run records.
Static IR drop is measured with the supply fed at every TopMetal1 pin of the
block, as the chip's grid will feed it.

Four mutants survive: calibration SRAM write-through, the AXI read request's
guard, and two delay-line SRAM enables (one without reset, one stuck high). No
port-visible difference was found for any of them. Each was simulated beside
the unmutated RTL through all twelve bench runs with every output compared
each cycle, and a k-induction proof showed the read request's guard never
decides; both were scratch runs and are not kept in the repository, so the
survivors stay listed here rather than answered by a test.

### RTL freeze

The RTL is ready to freeze. The routed block's misses are closure work in the
flow (the same paths met timing at placement), not RTL changes. Synthesis gives
37,956 cells and 608,953 um2 of standard cells, with 1,272,765 um2 of SRAM
macros. At 52% utilization and 1.5:1 the core is 2,329.44 x 1,553.58 um and the
die 2,360.16 x 1,583.82 um. From now on an RTL change needs a reason from a
report, a review or a failing test.

### Size and clock skew

The planned size of 31,000 cells does not hold. At QUEUE_ENTRIES 12 the first
synthesis gave 44,269 cells, with about 1,800 cells for each queue entry where
the plan assumed 800, and a sizer of about 13,000 cells. QUEUE_ENTRIES is set
to 8, the value in the accepted range of 8 to 16 nearest to the planned size,
and the specification's size is corrected (see its Size section).

The clock trees are balanced over the register and SRAM clock pins of both
clocks, as the design plan's target table states. Measured with the clock-gate
inputs among the sinks too, skew misses the 0.6 ns limit at the slow and typical
corners, since each gate input leads its registers by the gate's delay and its
buffer level.

### Not yet run

`make signoff` rebuilds everything from a clean checkout to GDS and runs the
sign-off command and the project's own checks. The figures above come from the
same make targets run stage by stage in one build folder (synthesis from the
previous run, the other stages fresh); the single command has not yet been run
from a clean checkout. The hand-off views are written by `make views`; the
three corners' SPEF files are equal, since the kit's extraction rules are
nominal only.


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
| `make picture`, `make routed-picture` | A picture of a placed database, or of the routed block from its GDS, for runs/ |
| `make scan-sim`, `make x-sim` | Scan shift through every chain and four-state reset simulations of the final netlist |
| `make check-layout` | Clock trunk layers, padding, reserved tracks, keep-out and TopMetal2 on the routed database |
| `make signoff` | Rebuilds everything from the sources to GDS and the views, then runs the sign-off command and the project's own checks above; fails when any of them fails |

`build/` may be a link to a scratch folder. Each flow stage saves a database
and reruns only when the content of its inputs changes.

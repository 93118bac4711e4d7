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

The block is **not signed off**. Sign-off run 2 is one `make signoff` from a
clean checkout with an empty build folder ([sign-off run 2](runs/signoff_02.rst)):
synthesis to detailed route at commit 7bce2b7, and the ECO stage onwards at
commit b6d6a5f, which changed only the ECO script, in the same build folder,
where every earlier stage's inputs hashed equal and was not run again. The
figures below come from that run unless a row says otherwise. Every item that
fails stands in [signoff/pending](signoff/pending) with its figure and cause.

| Target | Required | Measured | Source |
|---|---|---|---|
| Setup, every mode and corner, extracted | >= 0 | -1.409 ns in `func` at slow (358 of 14,503 endpoints, TNS -97.3 ns), missed; +2.135 typical, +3.066 fast; `shift` +28.13 ns or more | `signoff run`, slack |
| Hold with 50 ps, every mode and corner, extracted | >= 0 | +0.049 ns at worst (fast, `func`); +0.131 slow, +0.090 typical | same |
| Setup at the route stage, sign-off's extraction | >= 0 | -1.130 ns, TNS -59.6 ns (before the ECO) | [detailed route 4](runs/route_04.rst) |
| Insertion delay, every corner and mode | at most 2.7 ns | 2.638 ns `clk`, 2.186 ns `s_axi_aclk` (slow); 1.668 and 1.141 ns for `clk` at typical and fast | `make clock_report` on the routed and extracted block |
| Skew over register and SRAM clock pins of both clocks | at most 0.6 ns | 0.527 ns slow, 0.315 ns typical, 0.214 ns fast, both modes | same |
| Skew with the clock gates' inputs (information) | none | 1.028 / 0.638 / 0.433 ns; the gates' early clock is judged by the gating checks, which pass except where the setup row says | same |
| Each SRAM clock against its capture registers | within 0.1 ns | at most 0.100 ns | same |
| Port registers, clock-pin slew | sign-off bars | port registers within 0.139 ns of the mean; clock-pin slew 192.4 ps at one pin of 6,524 at typical against 150 ps, missed | `signoff run`, clocks |
| Global route | no overflow | 0 (usage 27.5%, Metal5 24.2%, TopMetal1 4.3%) | [global route trials](runs/grt_03.rst), sign-off run 2 |
| Detailed route | no violation | 0 router markers | `signoff run`, routing |
| DRC and LVS of the GDS | no marker, no mismatch | DRC 0 markers (extra rules and density not run), LVS clean | `signoff run`, drc and lvs |
| Antennas | no violation | 8 nets over the ratio (236.6 to 397.6 against 200), missed | `signoff run`, antenna |
| SRAM output capacitance and other electrical bars | sign-off bars | pass | `signoff run`, electrical |
| Power on the workload | reported | 53.8 mW (clock 27.2 mW, SRAMs 9.3 mW, leakage 0.021 mW) | `signoff run`, power |
| Static IR drop | at most 2% per rail | 0.164% (1.96 mV), fed at the TopMetal1 pins | `signoff run`, ir |
| Clock trunks on Metal4 and Metal5 | project check | 1,688 of 2,328 trunk nets carry Metal2 or Metal3 beyond pin access, missed | `make check-layout` |
| Padding, reserved tracks, keep-out, TopMetal2 | project checks | pass (0 cells in padding, 0 shapes on the 1,058 reserved tracks, keep-out and TopMetal2 empty) | `make check-layout` |
| Hand-off views | project checks | abstract against the database passes (6 of 6); Liberty port arcs agree with the block's own timing at every corner and mode (48 arc tables within 5 ps) | `make check-views` |
| Scan shift through all eight chains | project check | pass, 982 bits through eight chains | `make scan-sim` on the final netlist |
| No unknown control output after reset | project check | pass on both | `make x-sim` on the synthesized and final netlists |
| Events through merge and match | at least 750 per 1,000 cycles | 750 | bench `workload` |
| Defects from the sizer | at least 1,000 per 1,000 cycles in a burst | 1,000 | bench `flush_burst` |
| Retirement to `defect_valid`, worst bench run | at most 14 cycles | 13 (`coexpiry`) | bench |
| Coverage | 90% of lines and branches | 100% of lines, 99.3% of branches | `signoff run`, coverage |
| Mutants | 85% of 30 and 70% of 20 in control | 27 of 30 and 19 of 20 caught; the four survivors proved invisible | `signoff run`, mutants; `make mutant-proofs` |
| Gate-level simulation, equivalence, RTL comparison, structure, crossings | sign-off bars | pass on the final netlist | `signoff run` |
| Outline | 1.5:1 at 52%, die area 3,738,000 to 3,738,100 um2 | core 2,329.44 x 1,553.58 um, die 2,360.16 x 1,583.82 um, 3,738,069 um2 | floorplan, `signoff run` goals |
| Placed cells | about 31,000 (corrected to about 47,000) | 55,117 placed (1,064,147 um2, 64.6% of the core with the macros); 37,954 logic cells | `signoff run`, placement |

Run with the pending list and `--record` on the same databases, the command
ends with `SIGNOFF OPEN scatter_fusion (not signed off): 25 passed; open:
antenna, slack, clocks`. Routing, DRC, LVS and the electrical bars pass: the
Metal5 routing tracks midway between the free tracks give every TopVia1 a
legal landing beside the reserved tracks, Metal4 is blocked 1 um beyond the
SRAM outlines, the matching queue is spread at a placement density of 0.55,
and each SRAM read-data capture register stands at its pin. Three items stay
open:

* Setup misses at the slow corner by 1.409 ns. The routed block before the ECO
  missed by 1.130 ns on the output FIFO count and the sizer's first register,
  both behind the matching queue's retire decision, and the ECO's
  repair_design then buffered clock-gate enables with `sg13g2_buf_1`, which
  the repair stage bars. Setup has now missed in two full runs with different
  fixes; the next are to bar the small buffers in the ECO and to take the
  retire decision out of the count's carry chain in the RTL.
* Eight nets break the antenna ratio after the ECO, which repaired 11 of the
  route stage's 19 with one diode round.
* One clock pin of 6,524 has 192.4 ps of slew at the typical corner (150 ps
  allowed), on a clock leaf net that the ECO rerouted for an antenna.

The project's clock trunk check also fails: 1,688 of 2,328 trunk nets carry
Metal2 or Metal3 wire beyond pin access, because the detailed router takes the
lower layers for short hops. The other own checks pass: clock report, view
checks, padding, reserved tracks, keep-out, TopMetal2, scan shift, the
four-state reset and the mutant proofs.

### Mutants

Four mutants of sign-off's draw survive the bench, and `make mutant-proofs`
proves that no port can see any of them. Each proof is a SymbiYosys run on a
miter of the unit as written beside a copy that `formal/mutate.py` mutates from
the RTL text at run time. The miters start from zeros with `scan_en` and
`scan_mode` at 0, and the register path miter uses the interface's clocks.
`make mutant-proofs-selftest` runs each harness on a mutant that the ports do
see and passes only when the proof fails with a counterexample. Both targets
passed at commit b6d6a5f (sizer 10 s, channel 18 s and 16 s, register path
715 s).

| Mutant | Change | Answered by |
|---|---|---|
| 12 | calibration SRAM read enable stuck at 1, so each calibration write also loads DOUT | sizer miter: the sizer only uses DOUT after a read of its own; the miter compares the inputs of the interpolation at each load, not the two multipliers, whose direct comparison did not finish |
| 14 | channel 4 SRAM enable without reset | channel miter: every word the head FIFO takes comes from a slot written since the channel was last enabled, and is the same in both designs |
| 104 | channel 5 SRAM enable stuck at 1 | channel miter, as for 14 |
| 22 | AXI read request raised without waiting for the core's read done to fall | register path miter: with `s_axi_aclk` at half of `clk` and aligned edges, read done has always fallen by the next `s_axi_aclk` edge |

### Power

The power figure is sign-off's: the `workload` bench run (seed 1) simulated
on the final netlist gives each pin's activity, and the power is computed at
the typical corner with the extracted parasitics.

### RTL freeze and outline

The RTL is frozen at the netlist of 37,956 synthesized cells, 608,953 um2 of
standard cells and 1,272,765 um2 of SRAMs. The core (2,329.44 x 1,553.58 um)
and die (2,360.16 x 1,583.82 um, 3,738,054 um2) are settings derived from that
netlist at 52% and 1.5:1, as the specification's physical plan states.

### Size and clock skew

The planned size of 31,000 cells does not hold. At QUEUE_ENTRIES 12 the first
synthesis gave 44,269 cells, with about 1,800 cells for each queue entry where
the plan assumed 800, and a sizer of about 13,000 cells. QUEUE_ENTRIES is set
to 8, the value in the accepted range of 8 to 16 nearest to the planned size,
and the specification's size is corrected (see its Size section).

Skew is judged over the sinks of both trees, the register and SRAM clock
pins. A clock gate's input is a node of the tree, clocked before its
registers by the gate and the buffers below it, and that early arrival is
judged by the timer's clock gating checks. The clock report gives the spread
with the gate inputs included for information.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its flow is the flow of sign-off run
2 (synthesis to detailed route from commit 7bce2b7, the ECO onwards from
b6d6a5f); the later commits add the pending list, the records, the documents
and the recorded figures. The release run of the sign-off command on the
databases of sign-off run 2 ends `SIGNOFF FAIL scatter_fusion (not signed
off): 26 passed; failed: antenna, slack, clocks`, since a release allows
nothing open. **The block is not signed off**: it misses setup at the slow
corner by 1.409 ns, eight nets break the antenna ratio, one clock pin is over
the slew limit at the typical corner, and clock trunk nets use Metal2 and
Metal3. It is handed over as the best routed database with these items
listed in [signoff/pending](signoff/pending).

The chip team builds the views with `make views` (after `make gds`, or as part
of `make signoff`) into `build/flow/views/`: `scatter_fusion.gds`, the
abstract `scatter_fusion.lef`, the netlists `scatter_fusion.v` and
`scatter_fusion_pwr.v`, `scatter_fusion_func.sdc` and
`scatter_fusion_shift.sdc`, SPEF at slow, typical and fast, and Liberty at
each corner for both modes. `make check-views` checks the abstract against the
routed database and the Liberty port arcs against the block's own timing; both
passed in sign-off run 2, and `make views-test` shows each check failing on
broken copies. The [integration notes](doc/integration.rst) give the pin map,
clocks, resets, scan, SRAMs, supply, reserved tracks, keep-out, port budgets
and the results with their runs.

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
| `make final`, `make gds`, `make views` | Final database and netlist, GDS streamed by KLayout, and the hand-off views under build/flow/views: GDS, abstract LEF, netlist with and without supply pins, SDC of each mode, SPEF at slow, typical and fast, and Liberty at each corner in both modes |
| `make check-views`, `make views-test` | The abstract against the routed database and Liberty port arcs against the block's own timing, and both checks on broken copies of the views |
| `make clock_report` | Insertion delay and skew of both clocks at the slow, typical and fast corners in both modes, from extracted parasitics on the routed block |
| `make picture`, `make routed-picture` | A picture of a placed database, or of the routed block from its GDS, for runs/ |
| `make scan-sim`, `make x-sim` | Scan shift through every chain and four-state reset simulations of the final netlist |
| `make check-layout` | Clock trunk layers, padding, reserved tracks, keep-out and TopMetal2 on the routed database |
| `make mutant-proofs`, `make mutant-proofs-selftest` | SymbiYosys proofs that no port sees the bench's surviving mutants, and each harness failing on a visible mutant |
| `make signoff` | Rebuilds everything from the sources to GDS and the views, then runs the sign-off command and the project's own checks above (clock report, view checks, layout rules, scan shift, four-state reset, mutant proofs); fails when any of them fails |

`build/` may be a link to a scratch folder. Each flow stage saves a database
and reruns only when the content of its inputs changes.

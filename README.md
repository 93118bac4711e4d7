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

Release 1.2 is signed off. `signoff run --release` ends **SIGNOFF PASS
scatter_fusion** with nothing open, and every one of the project's own
checks passes. All figures come from sign-off run 10
([sign-off run 10, release 1.2](runs/signoff_10.rst)), one `make signoff
THREADS=8 ROUTE_THREADS=12 SIGNOFF_ARGS=--record` from a clean clone of
commit 2207066 with an empty build folder and the specification's locked
limits beside it, followed by the release run on the same build. The flow of
this checkout has changed since then (see [Since release 1.2](#since-release-12)).

| Target | Required | Measured | Source |
|---|---|---|---|
| Setup, every mode and corner, extracted | >= 0 | +0.310 ns in `func` at slow, +2.252 typical, +3.157 fast; `shift` +28.26 ns or more | `signoff run`, slack |
| Hold with 50 ps, every mode and corner, extracted | >= 0 | +0.048 ns at worst (fast, `func` and `shift`); +0.156 slow, +0.104 typical | same |
| Setup at the route stage, sign-off's extraction | >= 0 | +0.497 ns (before the ECO) | [sign-off run 10](runs/signoff_10.rst) |
| Insertion delay, every corner and mode | at most 2.7 ns | `clk` 2.310 / 1.494 / 1.052 ns at slow, typical and fast; `s_axi_aclk` 2.123 ns at slow | `make clock_report` on the routed and extracted block |
| Skew over register and SRAM clock pins of both clocks | at most 0.6 ns | 0.309 ns slow, 0.198 ns typical, 0.148 ns fast | same |
| Each SRAM clock against its capture registers | within 0.1 ns | 0.025 ns at most, every corner | same |
| Port registers, clock-pin slew | sign-off bars | pass; clock-pin slew 149.0 ps at most against 150 ps | `signoff run`, clocks |
| Global route | no overflow | 0 (usage 26.3%) | [sign-off run 10](runs/signoff_10.rst) |
| Detailed route | no violation | 0 router markers | `signoff run`, routing |
| DRC and LVS of the GDS | no marker, no mismatch | DRC 0 markers (extra rules and density not run), LVS clean | `signoff run`, drc and lvs |
| Antennas | no violation | 0 nets | `signoff run`, antenna |
| SRAM pin slew and other electrical bars | sign-off bars | pass | `signoff run`, electrical |
| Power on the workload | at most 45 mW (the project's goal) | 44.27 mW (clock 17.54 mW, SRAMs 9.26 mW, leakage 0.017 mW); 53.1 mW in release 1.1 | `signoff run`, power and goals |
| Static IR drop | at most 2% per rail | 0.115% (1.38 mV), fed at the TopMetal1 pins | `signoff run`, ir |
| Clock trunks on Metal4 and Metal5 | project check | 0 of 1,415 trunk nets with Metal2 or Metal3 beyond pin access | `make check-layout` |
| Padding, reserved tracks, keep-out, TopMetal2 | project checks | pass (0 cells in padding, 0 shapes on the 1,058 reserved tracks, keep-out and TopMetal2 empty) | `make check-layout` |
| Hand-off views | project checks | abstract against the database passes (6 of 6); Liberty port arcs agree with the block's own timing at every corner and mode (48 arc tables within 5 ps) | `make check-views` |
| Scan shift through all eight chains | project check | pass (chains of 938 to 939 cells and one of 102, no mismatch) | `make scan-sim` on the final netlist |
| No unknown control output after reset | project check | pass on both | `make x-sim` on the synthesized and final netlists |
| Events through merge and match | at least 750 per 1,000 cycles | 750 | bench `workload` |
| Defects from the sizer | at least 1,000 per 1,000 cycles in a burst | 1,000 | bench `flush_burst` |
| Retirement to `defect_valid`, worst bench run | at most 14 cycles | 13 (`coexpiry`) | bench |
| Coverage | 90% of lines and branches | 100% of lines, 99.3% of branches | `signoff run`, coverage |
| Mutants | 85% of 30 and 70% of 20 in control | 27 of 30 and 19 of 20 caught; the four survivors proved invisible | `signoff run`, mutants; `make mutant-proofs` |
| Gate-level simulation, equivalence, RTL comparison, structure, crossings | sign-off bars | pass on the final netlist | `signoff run` |
| Outline | 1.5:1 at 52%, die area 3,738,000 to 3,738,100 um2 | core 2,329.44 x 1,553.58 um, die 2,360.16 x 1,583.82 um, 3,738,069 um2 | floorplan, `signoff run` goals |
| Placed cells | about 31,000 (corrected to about 47,000) | 54,301 placed (968,764 um2, 61.9% of the core with the macros); 39,558 logic cells | `signoff run`, placement |

The clock trunks are routed in their own stages. The detailed router has no
layer range for single nets, and beside the other nets it took Metal2 or
Metal3 for the hop from a pin to Metal4.

* Trunk stage. The 1,415 trunk nets are routed first and alone, globally and
  in detail, with the router held to Metal4 and Metal5, so that each pin is
  reached by a via stack. The route stage then holds the trunk wires as
  obstructions, with the trunk nets left out of routing, while it routes the
  other nets.
* Clock pins clear of Metal4. A via stack cannot land under a Metal4 supply
  strap, so the clock tree stage, and the trunk stage again after the global
  route stage's legalization, move any tree cell whose clock pin lies within
  0.6 um of a strap or of an SRAM's Metal4 halo, along its row or up to three
  rows away (526 and 141 cells in run 10).
* Trunk repair and route repair. The ECO routes the nets of the cells that it
  changes without the hold, and its router tears up trunk nets near its work
  and routes them again on every layer (17 in run 10). A trunk repair stage
  then routes each such net again alone on Metal4 and Metal5 with every other
  net held, and a route repair stage checks the whole block with the trunk
  nets held and routes the signal nets at its markers again. Each is a
  session of its own with one router call.
* ECO. It gives the trunk nets guides from their wires, extracts its own
  routes and repairs setup by sizing, and legalizes within 20 um first; the
  cells that find no site within the bound are placed by a second pass and
  named in its report (22 in run 10, the largest move 64.29 um, all hold
  cells but one fanout buffer).

These stages came with release 1.1, where they took the trunk nets off
Metal4 and Metal5 from 50 to none. The trials and faults on the way are in
[clock trunk trials 1](runs/trunks_01.rst) and
[clock trunk trials 2](runs/trunks_02.rst).

### Mutants

Four mutants of sign-off's draw survive the bench, and `make mutant-proofs`
proves that no port can see any of them. Each proof is a SymbiYosys run on a
miter of the unit as written beside a copy that `formal/mutate.py` mutates from
the RTL text at run time. The miters start from zeros with `scan_en` and
`scan_mode` at 0, and the register path miter uses the interface's clocks.
`make mutant-proofs-selftest` runs each harness on a mutant that the ports do
see and passes only when the proof fails with a counterexample. The proofs
passed in sign-off run 10 (sizer 8 s, channel 16 s and 14 s, register path
661 s). The self-test passed on the RTL of release 1.2, each of its three
harnesses failing on its visible mutant.

The draw on the RTL of commit 4e51d2f also drew mutant 29, the join's
amplitude test stuck true for one bit of the channel select, which no bench
run caught. The `segments` run now ends with rounds in which every channel
joins every queue entry with falling and rising amplitudes; they fail with
the mutant (28 errors) and the sign-off draw counts it as caught.

| Mutant | Change | Answered by |
|---|---|---|
| 12 | calibration SRAM read enable stuck at 1, so each calibration write also loads DOUT | sizer miter: the sizer only uses DOUT after a read of its own; the miter compares the inputs of the interpolation at each load, not the two multipliers, whose direct comparison did not finish |
| 15 | channel 4 SRAM enable without reset | channel miter: every word the head FIFO takes comes from a slot written since the channel was last enabled, and is the same in both designs |
| 104 | channel 5 SRAM enable stuck at 1 | channel miter, as for 15 |
| 27 | AXI read request raised without waiting for the core's read done to fall | register path miter: with `s_axi_aclk` at half of `clk` and aligned edges, read done has always fallen by the next `s_axi_aclk` edge |

### Power

The power figure is sign-off's: the `workload` bench run (seed 1) simulated
on the final netlist gives each pin's activity, and the power is computed at
the typical corner with the extracted parasitics. The project's sign-off
configuration holds it to a goal of at most 45 mW beside the specification's
limits. `openroad -no_init -exit -python scripts/power_breakdown.py
build/flow/final.odb build/signoff/full/power/instances.tsv` splits
sign-off's per-instance power by cell group, unit and clock tree level.

Release 1.1 measured 53.1 mW, half of it in the clock network, where the tree
builder had put `sg13g2_buf_16` at every level, 2,751 of them below the clock
gates ([power breakdown of release 1.1](runs/power_01.rst)). In release 1.2
the tree builder no longer runs below the gates. Each gate copy, which
clocks at most eight registers, drives them through one `sg13g2_buf_8` or
`sg13g2_buf_4` at their centre, and the band trees end in `sg13g2_buf_8`
leaf clusters. That took the clock network from 26.1 to 17.5 mW and the
block from 53.1 to 44.27 mW ([clock power trial 1](runs/clock_power_01.rst),
[sign-off run 10](runs/signoff_10.rst)).

Of the other large items, the delay-line SRAMs' accesses in slots without an
event offer nothing on the workload, which puts an event into every slot of
every channel. The fanout buffers (1.9 mW) and hold cells (0.55 mW) were
left as they are.

### RTL freeze and outline

The core (2,329.44 x 1,553.58 um) and die (2,360.16 x 1,583.82 um,
3,738,069 um2) are settings derived at 52% and 1.5:1 from the netlist of the
RTL freeze (37,956 synthesized cells), as the specification's physical plan
states. The RTL changed once after the freeze, at commit 4e51d2f, for the
setup misses that the routed block of sign-off run 2 reported (the commit
message and [placement trials 3](runs/place_03.rst) give the paths). The
port and register behaviour is unchanged, and the outline stands.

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

## Release 1.2

Release 1.2 is the commit tagged `v1.2`, 2207066, and its figures are those
of sign-off run 10 above. The release run, `signoff run
signoff/scatter_fusion.toml --release`, on that run's build ended `SIGNOFF
PASS scatter_fusion` with an empty pending list, and `make signoff` passed
every one of the project's own checks. Against release 1.1 it changes only
the clock tree stage, which takes the workload power from 53.1 to 44.27 mW
and the skew at slow from 0.573 to 0.309 ns. The worst clock-pin slew rose
from 83.3 to 149.0 ps, 1 ps under sign-off's bar.

The chip team builds the views with `make views` (after `make gds`, or as part
of `make signoff`) into `build/flow/views/`: `scatter_fusion.gds`, the
abstract `scatter_fusion.lef`, the netlists `scatter_fusion.v` and
`scatter_fusion_pwr.v`, `scatter_fusion_func.sdc` and
`scatter_fusion_shift.sdc`, SPEF at slow, typical and fast, and Liberty at
each corner for both modes. `make check-views` checks the abstract against the
routed database and the Liberty port arcs against the block's own timing; both
passed in sign-off runs 2, 4, 7, 8, 9 and 10, and `make views-test` shows each
check failing on broken copies. The [integration notes](doc/integration.rst)
give the pin map, clocks, resets, scan, SRAMs, supply, reserved tracks,
keep-out, port budgets and the results with their runs.

Release 1.1, tagged `v1.1` (328acb1), is the earlier signed-off release, with
the figures of [sign-off run 8](runs/signoff_08.rst) and 53.1 mW of workload
power. Release 1.0, tagged `v1.0`, is an earlier release that was not signed
off. Its flow is the flow of sign-off run 2 (synthesis to detailed route from
commit 7bce2b7, the ECO onwards from b6d6a5f), and its release run ended
`SIGNOFF FAIL scatter_fusion (not signed off): 26 passed; failed: antenna,
slack, clocks`. Release 1.1 builds from its tag with `make signoff`; it was not
rebuilt for release 1.2.

## Since release 1.2

The clock tree stage of this checkout carries a second plan (commit 35fca51,
[clock power trial 2](runs/clock_power_02.rst)). The tree builder uses
`sg13g2_buf_8` at every level, where it had kept `sg13g2_buf_16` for its
levels, a gate copy serves up to 16 registers within 300 um, a gate with a
long output drives a buffer beside it, and early gate leaves get delay
buffers. Sign-off run 11 built it from a clean clone
([sign-off run 11](runs/signoff_11.rst)): 39.74 mW of workload power, the
worst clock-pin slew 115.7 ps, skew 0.447 ns, setup +0.171 ns and hold
+0.040 ns. It ended `SIGNOFF FAIL` on two routing faults, a Metal3 short and
a Metal2 spacing fault, each at the few-um net between a gate copy and its one
leaf buffer, which the trunk stages route on Metal4 and Metal5 and hold. The
route repair stage's own check reported no marker there. A held net stands as
obstructions built from its wire's paths and vias, which leave out the
router's patches at its via stacks, so other nets can be routed into them
unseen; a check with no net held finds both faults. The trunk procedures now
add each held wire's patches to its obstructions. Run again with the fix on
run 11's trunk repair database, the route repair stage saw and mended both
faults, and the sign-off command on the result failed only its record check,
against release 1.1's recorded figures. Plan 2 with the fix has not been run
from a clean clone, so this checkout's flow is not signed off.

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
| `make cts`, `make grt`, `make trunks`, `make route` | Clock trees with hold repair, global route with repair from its parasitics and antenna repair, the clock trunk nets routed alone on Metal4 and Metal5 with fill, and the detailed route of the other nets |
| `make eco` | Timing ECO on the routed block from its extracted parasitics |
| `make trunk_repair`, `make route_repair` | Trunk nets that the ECO routed off Metal4 and Metal5 routed again alone on them, then the whole block checked with the trunk nets held and the nets at its markers routed again |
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

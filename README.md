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

Release 3.1 is the release handed over, as the 120 MHz part and as a
125 MHz grade, and it is not signed off. Its release runs end `SIGNOFF PASS`
at both grades with the reserved Metal5 tracks empty, but `make signoff`
fails on the timing in the chip's context. With the chip's wires on those
tracks counted twice, skew is 0.663 ns against the 0.6 ns limit and 125 MHz
setup at slow is −0.159 ns. The miss is listed in `signoff/pending` with its
cause, after three attempts. Release 3.1 is release 3.0's design with an
antenna diode beside every SRAM input and every cell input that an SRAM
output drives, so that its GDS meets the kit's antenna rule with the metal
and gates inside the SRAMs counted.

![routed block, release 3.1](runs/layout_r31.png)

The specification is in [doc/spec.rst](doc/spec.rst), the port and register
behaviour in [doc/interface.rst](doc/interface.rst) and the review of the plan
in [doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/index.rst).

## Targets and results

The figures below are those of release 3.1 (commit 7ef3c1d) and come from
sign-off run 23 ([sign-off run 23, release 3.1](runs/signoff_23.rst)), whose
build is described under [Releases](#releases). The picture above is its
layout, drawn from its GDS. The last column names the run and the check
behind each figure. The last row is the miss that keeps the release from
sign-off.

| Target | Required | 120 MHz part, release 3.1 | Source |
|---|---|---|---|
| Setup, every mode and corner, extracted | >= 0 | +0.404 ns in `func` at slow (`u_merge_tree.merge_event[22]` to `u_match_queue.flushed[4]`), +2.284 typical, +3.150 fast; `shift` +28.38 ns or more | sign-off run 23, `signoff run` slack |
| Setup of the 125 MHz grade, every mode and corner | >= 0 | +0.071 ns in `func` at slow (the same path), +2.083 typical, +2.949 fast; `shift` and hold as the 120 MHz part | sign-off run 23, `signoff run signoff/scatter_fusion_125.toml` slack |
| Setup with the fill as grounded metal | >= 0 | +0.384 ns in `func` at slow, +2.253 typical, +3.139 fast; +0.051 ns at slow in the 125 MHz grade; `shift` +28.37 ns or more | sign-off run 23, `make fill-timing` |
| Hold with 50 ps, every mode and corner, extracted | >= 0 | +0.019 ns at worst (fast, `func` and `shift`, `ch3_data[38]` to a channel 3 arrival register); +0.095 slow, +0.058 typical; `shift` +0.019 ns or more; with the fill as metal +0.015 ns or more | sign-off run 23, `signoff run` slack and `make fill-timing` |
| Setup at the route stage, the flow's extraction | >= 0 | +0.664 ns at 120 MHz and +0.367 ns at 125 MHz (before the ECO) | sign-off run 23, route stage report |
| Insertion delay, every corner and mode | at most 2.7 ns | `clk` 2.197 / 1.391 / 0.943 ns at slow, typical and fast; `s_axi_aclk` 2.245 / 1.415 / 0.972 ns | sign-off run 23, `make clock_report` on the routed and extracted block |
| Skew over register and SRAM clock pins of both clocks | at most 0.6 ns | 0.551 ns slow, 0.349 ns typical, 0.249 ns fast | same |
| Each SRAM clock against its capture registers | within 0.1 ns | 0.032 ns at most, every corner | same |
| Port registers, clock-pin slew | sign-off bars | pass; port register skew 0.232 ns at most against 0.5 ns, clock-pin slew 86.7 ps at most against 150 ps | sign-off run 23, `signoff run` clocks |
| Global route | no overflow | 0 (usage 26.27%) | sign-off run 23, global route stage report |
| Detailed route | no violation | 0 router markers; the flow's closing check with no net held found 0 | sign-off run 23, `signoff run` routing; route check stage |
| DRC and LVS of the GDS | no marker, no mismatch | DRC 0 markers on 590 rules in the release runs and 0 with the kit's extra rules (862 rules) on the same GDS, LVS clean | sign-off run 23, `signoff run` drc and lvs; sign-off run 22's record run for the extra rules |
| Density, the kit's rules | within each layer's range | Activ 37.25%, GatPoly 23.58%, Metal1 41.51%, Metal2 37.67%, Metal3 37.71%, Metal4 45.47%, TopMetal1 32.06%; worst 800 um window 26.81% on Metal2 and 27.94% on Metal3; Metal5 (12.58%) and TopMetal2 left to the chip | sign-off run 23, `make density` |
| Antennas | no violation | 0 nets | sign-off run 23, `signoff run` antenna |
| Antennas on the GDS with the metal and gates inside the SRAMs, a driver or diode counted from the metal that joins it | no marker | 0 markers on 31 rules | sign-off run 23, `make antenna-gds` |
| SRAM pin slew and other electrical bars | sign-off bars | pass; worst SRAM input slew 0.350 ns against 0.595 ns at slow | sign-off run 23, `signoff run` electrical |
| Power on the workload | at most 41 mW (the project's goal) | 40.23 mW (clock 12.98 mW, SRAMs 9.27 mW, leakage 0.087 mW) | sign-off run 23, `signoff run` power and goals |
| Static IR drop | at most 2% per rail | 0.126% (1.51 mV) on `VDD`, 0.089% on `VSS`, fed at the TopMetal1 pins | sign-off run 23, `signoff run` ir |
| Clock trunks on Metal4 and Metal5 | project check | 0 of 1,464 trunk nets with Metal2 or Metal3 beyond pin access | sign-off run 23, `make check-layout` |
| Padding, reserved tracks, keep-out, TopMetal2 | project checks | pass (0 cells in the padding of 11,085 padded cells, 0 shapes on the 1,058 reserved tracks, keep-out and TopMetal2 empty) | sign-off run 23, `make check-layout` |
| Hand-off views | project checks | abstract against the database passes (6 of 6); Liberty port arcs agree with the block's own timing at every corner and mode (48 arc tables within 5 ps) | sign-off run 23, `make check-views` |
| Scan shift through all eight chains | project check | pass (seven chains of 949 to 950 cells and one of 106, no mismatch) | sign-off run 23, `make scan-sim` on the final netlist |
| No unknown control output after reset | project check | pass on both | sign-off run 23, `make x-sim` on the synthesized and final netlists |
| Events through merge and match | at least 750 per 1,000 cycles | 750 | sign-off run 23, bench `workload` |
| Defects from the sizer | at least 1,000 per 1,000 cycles in a burst | 1,000 | sign-off run 23, bench `flush_burst` |
| Retirement to `defect_valid`, worst bench run | at most 14 cycles | 13 | sign-off run 23, bench and goals |
| Coverage | 90% of lines and branches | 100% of lines, 99.3% of branches | sign-off run 23, `signoff run` coverage |
| Mutants | 85% of 30 and 70% of 20 in control | 26 of 30 and 19 of 20 caught, 2 proved equivalent; four survivors proved invisible, the fifth caught by the output path test | sign-off run 23, `signoff run` mutants; `make mutant-proofs`, `make output-wait-test` |
| Gate-level simulation, equivalence, RTL comparison, structure, crossings | sign-off bars | pass on the final netlist | sign-off run 23, `signoff run` |
| Outline | 1.5:1 at 52%, die area 3,738,000 to 3,738,100 um2 | core 2,329.44 x 1,553.58 um, die 2,360.16 x 1,583.82 um, 3,738,069 um2 | floorplan; sign-off run 23, `signoff run` goals |
| Placed cells | about 31,000 (corrected to about 47,000) | 56,642 placed (986,429 um2, 62.4% of the core with the macros), 552 of them spare cells and 1,515 antenna diodes; 39,920 logic cells | sign-off run 23, `signoff run` placement and size |
| Spare cells | a cluster within 150 um of every register | 103 clusters, 421 gates and 131 tie cells; 142.9 um at most | sign-off run 23, detailed placement stage report |
| Setup, insertion and skew in the chip's context (chip wires on every reserved Metal5 track counted twice, TopMetal2 straps at 70%) | setup >= 0 at both grades, insertion at most 2.7 ns, skew at most 0.6 ns | missed: skew 0.663 ns and 125 MHz `func` setup at slow −0.159 ns (TNS −0.332 ns); met: 120 MHz setup +0.174 ns, `clk` insertion 2.683 ns, `s_axi_aclk` 2.344 ns | sign-off run 23, `make chip-context` |

The clock trunks are routed in their own stages. The detailed router has no
layer range for single nets, and beside the other nets it took Metal2 or
Metal3 for the hop from a pin to Metal4.

* Trunk stage. The trunk nets (1,464 in run 23) are routed first and alone, globally
  and in detail, with the router held to Metal4 and Metal5, so that each pin is
  reached by a via stack. The route stage then holds the trunk wires as
  obstructions, with the trunk nets left out of routing, while it routes the
  other nets.
* Clock pins clear of Metal4. A via stack cannot land under a Metal4 supply
  strap, so the clock tree stage, and the trunk stage again after the global
  route stage's legalization, move any tree cell whose clock pin lies within
  0.6 um of a strap or of an SRAM's Metal4 halo, along its row or up to three
  rows away (552 and 6 cells in run 23).
* Trunk repair and route repair. The ECO routes the nets of the cells that it
  changes without the hold, and its router tears up trunk nets near its work
  and routes them again on every layer (8 in run 23). A trunk repair stage
  then routes each such net again alone on Metal4 and Metal5 with every other
  net held, and a route repair stage checks the whole block with the trunk
  nets held and routes the signal nets at its markers again. Each is a
  session of its own with one router call. A held net's obstructions carry
  its wire's patches at the via stacks as well as its paths and vias, since
  without them sign-off run 11 found a short and a spacing fault that the
  checks with the nets held did not see.
* Route check. A last stage runs the router's check of the whole block with
  nothing held, in a session of its own, and stops the flow on any marker
  before the final stage. `make held-checks` compares that check with the
  held one on the route, trunk repair and route repair databases. On run
  22's databases, which are run 23's, they found 1 and 1 markers on the
  route, 9 and 6 on the trunk repair and 0 and 0 on the route repair
  database, and the route check found 0.
* ECO. It gives the trunk nets guides from their wires, extracts its own
  routes and repairs setup by sizing and hold with a margin of 0.03 ns. Each
  new hold cell takes a spot within 10 um (then 15 um) of its loads and may
  push the cells of one row aside by up to 5 um. Legalization holds every
  other changed cell within 20 um of its start first, and the cells that find
  no site within the bound are placed by a second pass and named in its
  report. In run 23 the ECO placed 6 hold cells, 5 of them within 20 um of
  their loads and one 25.55 um away, and pushed 4 neighbours. Its first
  legalization found no site within 20 um for 74 changed cells, 17 SRAM pin
  diodes and 57 wire and slew buffers, which the second pass placed up to
  131.37 um from their start.

These stages came with release 1.1, where they took the trunk nets off
Metal4 and Metal5 from 50 to none. The trials and faults on the way are in
[clock trunk trials 1](runs/trunks_01.rst) and
[clock trunk trials 2](runs/trunks_02.rst).

### Mutants

Five mutants of sign-off's draw survive the locked bench. `make mutant-proofs`
proves that no port can see four of them, and the fifth, in the output FIFO,
is caught by the output path test. Each proof is a SymbiYosys run on a
miter of the unit as written beside a copy that `formal/mutate.py` mutates from
the RTL text at run time. The miters start from zeros with `scan_en` and
`scan_mode` at 0, and the register path miter uses the interface's clocks.
`make mutant-proofs-selftest` runs each harness on a mutant that the ports do
see and passes only when the proof fails with a counterexample. The proofs
passed in sign-off run 23 (sizer 14 s, channel 25 s and 20 s, register path 870 s). The numbers in the table are
those of sign-off run 23's draw, which is run 21's. The self-test passed on the RTL of release 1.2, which release 1.3
keeps, each of its three harnesses failing on its visible mutant.

The draw on the RTL of commit 4e51d2f also drew mutant 29, the join's
amplitude test stuck true for one bit of the channel select, which no bench
run caught. The `segments` run now ends with rounds in which every channel
joins every queue entry with falling and rising amplitudes; they fail with
the mutant (28 errors) and the sign-off draw counts it as caught.

| Mutant | Change | Answered by |
|---|---|---|
| 12 | calibration SRAM read enable stuck at 1, so each calibration write also loads DOUT | sizer miter: the sizer only uses DOUT after a read of its own; the miter compares the inputs of the interpolation at each load, not the two multipliers, whose direct comparison did not finish |
| 16 | channel 4 SRAM enable without reset | channel miter: every word the head FIFO takes comes from a slot written since the channel was last enabled, and is the same in both designs |
| 103 | channel 5 SRAM enable stuck at 1 | channel miter, as for 16 |
| 28 | AXI read request raised without waiting for the core's read done to fall | register path miter: with `s_axi_aclk` at half of `clk` and aligned edges, read done has always fallen by the next `s_axi_aclk` edge |
| 6 | output FIFO read never issued in a cycle with a handshake, so after a stall records wait with the link idle | not invisible at the ports: `make output-wait-test` runs the output path test on a copy with this mutant, which fails with records up to 4 cycles late |

### Power

The power figure is sign-off's: the `workload` bench run (seed 1) simulated
on the final netlist gives each pin's activity, and the power is computed at
the typical corner with the extracted parasitics. The project's sign-off
configuration holds it to a goal of at most 41 mW beside the specification's
limits. `openroad -no_init -exit -python scripts/power_breakdown.py
build/flow/final.odb build/signoff/full/power/instances.tsv` splits
sign-off's per-instance power by cell group, unit and clock tree level.

Release 1.1 measured 53.1 mW, half of it in the clock network, where the tree
builder had put `sg13g2_buf_16` at every level, 2,751 of them below the clock
gates ([power breakdown of release 1.1](runs/power_01.rst)). In release 1.2
the tree builder no longer ran below the gates: each gate copy drove its
registers through one buffer at their centre, which took the block to
44.27 mW ([clock power trial 1](runs/clock_power_01.rst),
[sign-off run 10](runs/signoff_10.rst)). Release 1.3 carries clock tree
plan 2 ([clock power trial 2](runs/clock_power_02.rst)): the builder uses
`sg13g2_buf_8` at every level, a gate copy serves up to 16 registers within
300 um, a gate with a long output drives a buffer beside it, and early gate
leaves get delay buffers. In release 1.3 the clock network took 12.91 mW and
the block 39.57 mW. In release 2.0 they take 13.06 and 39.83 mW, the late
gate buffers of the clock tree stage 0.42 mW of it ([sign-off run
16](runs/signoff_16.rst)). In releases 3.0 and 3.1 they take 12.98 and
40.23 mW ([sign-off run 21](runs/signoff_21.rst),
[sign-off run 23](runs/signoff_23.rst)).

Of the other large items, the delay-line SRAMs' accesses in slots without an
event offer nothing on the workload, which puts an event into every slot of
every channel. The fanout buffers and hold cells were left as they are. The
output FIFO SRAMs draw only their idle clock power on the workload, since the
writer is always ready and every record bypasses them.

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

## Releases

A release is one commit and one build. `make` builds the stages from a
clean clone with an empty build folder, of the release commit unless the
commit column names the commits that built them. `make signoff` and the
release run of the sign-off command (`signoff run
signoff/scatter_fusion.toml --release`) then run on that build, or on a copy
of it, from a clean clone of a commit that changes no stage input. A release is
signed off when its release runs end `SIGNOFF PASS` and `make signoff`
passes. Release 1.4 adds the release run of
`signoff/scatter_fusion_eco1.toml`, and releases 3.0 and 3.1 that of
`signoff/scatter_fusion_125.toml`, on the same build.

| Release | Commit | Sign-off | Workload power | Run record |
|---|---|---|---|---|
| 1.0 | b6d6a5f (stages up to the detailed route built from 7bce2b7) | not signed off: `SIGNOFF FAIL` on antenna, slack and clocks | not measured | [sign-off run 2](runs/signoff_02.rst) |
| 1.1 | 328acb1 | `SIGNOFF PASS`, nothing open | 53.1 mW | [sign-off run 8](runs/signoff_08.rst) |
| 1.2 | 2207066 | `SIGNOFF PASS`, nothing open | 44.27 mW | [sign-off run 10](runs/signoff_10.rst) |
| 1.3 | f26ba88 | `SIGNOFF PASS`, nothing open | 39.57 mW | [sign-off run 12](runs/signoff_12.rst) |
| 1.4 | 6022824 (release 1.3 with metal-only ECO 1) | `SIGNOFF PASS`, nothing open, frozen 7 of 7 | 39.57 mW | [sign-off run 14](runs/signoff_14.rst), with the details in [sign-off run 13](runs/signoff_13.rst) |
| 2.0 (first build) | build of 6101321 continued at 44876e8 | not signed off: power goal missed (41.49 mW) | 41.49 mW | [sign-off run 15](runs/signoff_15.rst) |
| 2.0 | b5bc389 (stages built from e78689d, no stage input changed) | `SIGNOFF PASS` with the reserved Metal5 tracks empty. In the chip's context it misses 120 MHz setup (−0.175 ns with the chip's wires counted once, −0.570 ns counted twice), the insertion limit counted twice (2.861 ns) and the skew limit (0.631 and 0.835 ns) | 39.83 mW | [sign-off run 16](runs/signoff_16.rst), [chip-context run 1](runs/chip_context_01.rst) |
| 3.0 (first build, not a release) | stages of 4b11536 | not signed off: timing in the chip's context and the flush case of the retire bound open | 39.76 mW (41.42 mW at 125 MHz) | [sign-off run 17](runs/signoff_17.rst) |
| 3.0 (second build, not a release) | ad0d60f | not signed off: timing in the chip's context missed after three attempts, record open | 39.72 mW (41.38 mW at 125 MHz) | [sign-off run 18](runs/signoff_18.rst) |
| 3.0 (third build, not a release) | c5ddb93, ECO of 728a493 | not signed off: clock insertion 2.738 ns and skew 1.079 ns at slow from two late output FIFO registers, sign-off not run | not measured | [sign-off run 19](runs/signoff_19.rst) |
| 3.0 (fourth build, not a release) | e668ca2 (clock tree stage and later, on run 19's placement) | `SIGNOFF PASS` at 120 MHz in the record and release runs; 125 MHz run unfinished; chip's context misses skew (0.661 ns) and 125 MHz setup (−0.167 ns); AXI fault O7 found after the run | 40.73 mW | [sign-off run 20](runs/signoff_20.rst) |
| 3.0 | b052ea6 (stages built from 8ba7d06, `make signoff` at f195635, no stage input changed) | not signed off: `make signoff` fails on the chip's context, with skew 0.659 ns against 0.6 ns and 125 MHz setup −0.081 ns when the chip's wires are counted twice (120 MHz setup +0.230 ns and insertion 2.675 ns met). The release runs end `SIGNOFF PASS scatter_fusion: 30 passed` and `SIGNOFF PASS scatter_fusion_125: 30 passed` with the reserved Metal5 tracks empty. Its GDS breaks the kit's antenna rule at two SRAM address inputs (267 and 223 on Metal5) once the metal and gates inside the SRAMs are counted | 40.23 mW (41.90 mW at 125 MHz) | [sign-off run 21](runs/signoff_21.rst), [sign-off run 22](runs/signoff_22.rst) |
| 3.0 with SRAM pin diodes (first build, not a release) | e7380ce | not signed off: the record run ends `SIGNOFF PASS scatter_fusion: 29 passed` (setup +0.404 ns, hold +0.019 ns) and `make antenna-gds` passes; `make signoff`, a whole 125 MHz run and the release runs were not run; 125 MHz setup +0.071 ns and 41.91 mW from a partial run | 40.23 mW | [sign-off run 22](runs/signoff_22.rst) |
| 3.1 | 7ef3c1d (stages built from 1ecf3a1, `make signoff` at c69dab8, no stage input changed) | not signed off: `make signoff` fails on the chip's context, with skew 0.663 ns against 0.6 ns and 125 MHz setup −0.159 ns when the chip's wires are counted twice (120 MHz setup +0.174 ns and insertion 2.683 ns met). The release runs end `SIGNOFF PASS scatter_fusion: 30 passed` and `SIGNOFF PASS scatter_fusion_125: 30 passed` with the reserved Metal5 tracks empty, and `make antenna-gds` finds 0 markers. `make held-checks` ran on run 22's identical databases, and on this build only with the trunk nets held | 40.23 mW (41.91 mW at 125 MHz) | [sign-off run 23](runs/signoff_23.rst) |

Release 3.1 is the release handed over, and it is not signed off. Its
miss in the chip's context is listed in `signoff/pending` with its cause.
It replaces release 3.0, whose GDS breaks the antenna rule at two SRAM
inputs. Releases 2.0 and 3.0 stay buildable from their
own commits. Sign-off runs 13 and 14 rebuilt release 1.3 as its base, and
release 1.3's configuration passed on that build too. The releases before
1.3 were not rebuilt.

## Release 1.3

Release 1.3 is commit f26ba88, and its figures are those of [sign-off run
12](runs/signoff_12.rst). The release run, `signoff run signoff/scatter_fusion.toml -j 6
--release`, on that run's build ended `SIGNOFF PASS scatter_fusion: 30 passed; not applicable: frozen, rebuilt, levels, faults`, and `make signoff`
passed every one of the project's own checks. Against release 1.2 it brings
these changes.

* Clock tree plan 2, which takes the workload power from 44.27 to 39.57 mW
  and the worst clock-pin slew from 149.0 to 116.1 ps, for skew (0.422 ns at
  slow, against 0.309) and setup (+0.084 ns, against +0.310).
* Held nets keep their via-stack patches in the route, trunk repair and
  route repair stages, and a closing route check with nothing held stops the
  flow on any marker. Sign-off run 11, the first run of plan 2, had failed on
  two such faults ([sign-off run 11](runs/signoff_11.rst)).
* The ECO places its hold cells at their loads, with a margin of 0.03 ns:
  128 cells changed, 8 over 20 um from their start (largest 53.66 um),
  against 96 (124.81 um) in run 11.
* A pool of 550 spare cells for metal-only changes, in 105 clusters over the
  standard-cell area, denser in the register file, AXI4-Lite slave, queue,
  sizer and output FIFO, with a cluster within 142.1 um of every register.
  The specification's Spare cells section gives the plan, the integration
  notes list every cluster, and [the spare cell picture](runs/spares.png)
  shows them.

![spare cells](runs/spares.png)

The chip team builds the views with `make views` (after `make gds`, or as part
of `make signoff`) into `build/flow/views/`: `scatter_fusion.gds`, the
abstract `scatter_fusion.lef`, the netlists `scatter_fusion.v` and
`scatter_fusion_pwr.v`, `scatter_fusion_func.sdc` and
`scatter_fusion_shift.sdc`, SPEF at slow, typical and fast, and Liberty at
each corner for both modes, each corner written in a session of its own.
`make check-views` checks the abstract against the routed database and the
Liberty port arcs against the block's own timing; both passed in sign-off run
12, and `make views-test` shows each check failing on broken copies. The
[integration notes](doc/integration.rst) give the pin map, clocks, resets,
scan, SRAMs, supply, reserved tracks, keep-out, spare cells, port budgets and
the results with their runs.

## Release 1.4

Release 1.4 is commit 6022824. It changes release 1.3 by metal-only ECO 1,
which adds two read-only bits to `STATUS` (0x008): bit 3, output high, reads
1 while the output count is 384 or more, and bit 4, output full, while it is
512. Both are read with the timing of bit 1 from the same count. The base
layers, placement, clock tree, pins and outline of release 1.3 stand. Its
figures come from sign-off run 14 ([sign-off run 14, release
1.4](runs/signoff_14.rst)), whose reports equal those of sign-off run 13
([sign-off run 13](runs/signoff_13.rst)) from commit 0e8fef4. That record
gives the spares, nets, changed layers, stage times and views in detail.
Commit 6022824 adds to 0e8fef4 only the ECO's own clock report, netlist
simulations, mutant proofs and view changes inside `make signoff`.

Release 1.4 builds from its own commit: there `make` builds release 1.3
from the frozen RTL and scripts, and the RTL, model, testbench and interface
changes are patches in `eco/eco1/`, which `make eco1-src` applies to copies
under `build/eco1/src`.
The ECO is a stage on release 1.3's final database. It makes the patch from
six spare cells of release 1.3 (three AOI21 cells, two inverters and a NAND2
with its inputs joined, 104 to 230 um from the read data registers), routes
it on Metal2 and Metal3 with every other net held apart from 26 neighbours
whose wires crossed the patch's pins, and ends with the closing route check
with nothing held. `make signoff` builds release 1.3, runs its sign-off and
own checks, then builds the ECO and runs `signoff run
signoff/scatter_fusion_eco1.toml` and the ECO's own checks. From release 2.0
on, main holds the ECO's change in its sources, and the patches, the ECO
stage and its configuration are no longer part of main.

| Figure | Release 1.3 | Release 1.4 |
|---|---|---|
| Release run | `SIGNOFF PASS scatter_fusion`: 30 passed | `SIGNOFF PASS scatter_fusion_eco1`: 31 passed, frozen 7 of 7 |
| Cells added, removed, resized, moved | | 0, 0, 0, 0 (six spares connected) |
| Nets routed again | | 43 (17 of the patch, 26 neighbours) |
| Layers with changed shapes | | Metal1 to Metal4, Via1 to Via3 (Metal4 and Via3 only removed) |
| Setup, slow | +0.083991 ns | +0.083993 ns |
| Hold, fast | +0.031837 ns | +0.031837 ns |
| New paths into `STATUS` bits 3 and 4 | | setup +1.049 and +2.171 ns at slow, hold +0.691 and +0.420 ns at fast |
| Workload power | 39.5737 mW | 39.5731 mW |
| Abstract LEF | | identical |
| Liberty | | 0.078 ns at most (`scan_out[2]` at slow), 0.018 ns on `s_axi_rdata` |

The release run of release 1.3's configuration on the same build also ended
`SIGNOFF PASS scatter_fusion: 30 passed`. The run records list the spares,
the nets, the reason for each changed layer, the stage times and the views,
and [the patch picture](runs/eco1_patch.png) shows the shapes added (red)
and removed (blue) with the spares used. The review of the change is in the
[design review](doc/design_review.rst), the trials in [ECO 1
trials](runs/eco1_01.rst), and what the chip team gets in the integration
notes.

![ECO 1 patch](runs/eco1_patch.png)

## Release 2.0

Release 2.0 is the full-mask release built from the sources with ECO 1's
function in the RTL. Its RTL carries `STATUS` bits 3 and 4 of release 1.4
(the specification's list of changes after RTL freeze gives the reason), and
the testbench is release 1.4's. Against release 1.4 the flow brings these
changes.

* Decap cells take the wide gaps of the rows, which lifts Activ to 37.24%.
* A fill stage puts metal fill into the database on Metal1 to Metal5 and
  TopMetal1, clear of the keep-out, the reserved tracks, the SRAMs and
  TopMetal2, and 1 um from clock nets and nets with little setup slack.
  `make density` runs the kit's density deck on the final GDS, and `make
  fill-timing` times the block with the fill counted as grounded metal,
  since sign-off's extraction leaves fill out ([fill record](runs/fill_01.rst)).
* The sign-off run of `make signoff` runs the kit's extra rules.
* Clock gate copies never share a spot, and the clock tree stage fails on any
  open sink. Gates with a short gating check get `sg13g2_buf_1` delay
  buffers ahead of their clock input ([clock gate copies](runs/clock_gates_01.rst)).
* The ECO's hold cells stand at their loads ([hold cells](runs/eco_hold_01.rst)).
* A route fix stage reroutes a net left shorted to a block obstruction.

The first build ([sign-off run 15](runs/signoff_15.rst)) missed the power
goal (41.49 mW) through 196 `sg13g2_buf_8` delay buffers at the clock gates.
Release 2.0 ([sign-off run 16](runs/signoff_16.rst)) uses `sg13g2_buf_1`
there. One `make signoff` from a clean clone of e78689d with an empty build
folder built every stage; its sign-off run failed only on the goal check's
request to remove the unneeded power row. After the pending list was emptied
(a36c9d0) and the fill timing check was set to time as sign-off does
(b5bc389), `make signoff` ran again at b5bc389 on that build, rebuilt no
stage and passed, and the release run ended `SIGNOFF PASS scatter_fusion: 30
passed; not applicable: frozen, rebuilt, levels, faults`.

| Figure | Release 1.4 | Release 2.0 |
|---|---|---|
| Setup at slow, sign-off / with fill as metal | +0.084 ns / no fill | +0.049 / +0.028 ns |
| Hold at fast | +0.032 ns | +0.027 ns |
| Skew at slow | 0.420 ns | 0.425 ns |
| Workload power | 39.57 mW | 39.83 mW |
| Density of the block's layers | fails | passes |
| Extra-rule DRC markers | not run | 0 (862 rules, 3,143 s) |
| Setup, insertion and skew in the chip's context (chip wires on every reserved Metal5 track, TopMetal2 at 70%) | the targets above | missed: 120 MHz `func` setup −0.175 ns with the chip's wires counted once (TNS −0.666 ns) and −0.570 ns counted twice (TNS −8.243 ns), `clk` insertion 2.634 / 2.861 ns, skew 0.631 / 0.835 ns | chip-context run 1 on release 2.0's final database |
| ECO hold cells over 20 um from their loads | 15 (release 1.3) | 0 |

Release 2.0's figures are in [sign-off run 16](runs/signoff_16.rst), and
[its layout picture](runs/layout_r20.png) is drawn from its GDS.

## Release 3.0

Release 3.0 is one new layout for the 120 MHz part and for a 125 MHz grade.
The sign-off command passes on it against the 120 MHz part's limits
(`signoff/scatter_fusion.toml`) and against the grade's own locked limits
(`signoff/scatter_fusion_125.toml`), but `make signoff` fails on the timing in
the chip's context, so the release is not signed off. The
constraints of both grades come from one table in
`flow/sdc/scatter_fusion_common.tcl`, the flow implements at 125 MHz from
synthesis to the ECO, and every timing stage reports both grades.

Against release 2.0 its RTL carries five changes, each listed with its reason
in the specification's changes after RTL freeze.

* The output FIFO's staging, write and read registers take enables formed
  from registers, with `defect_ready` selecting at their D inputs, since a
  path from `defect_ready` into a clock gate enable missed 125 MHz.
* Entries expired by age retire ahead of entries expired by a flush (design
  review G6), which keeps the retire bound of 14 cycles with a flush near an
  expiry (`make retire-bound-flush`, 13 cycles).
* A record that finds no unread record in the output FIFO joins the staging
  queue directly, behind the records staged and in flight, so that no record
  waits with `defect_ready` high and the link idle (design review O1). Every
  record reaches `defect_valid` 8 cycles after its retirement or in the cycle
  after the record ahead of it is taken (`make output-wait`: 23,190 records
  at QUEUE_ENTRIES 8 and 16, none late; 12 cycles from expiry at
  QUEUE_ENTRIES 16).
* AWREADY, WREADY, ARREADY, BVALID and RVALID are registers that take a port
  reset, asserting with `s_axi_aresetn`, at their D inputs, so they fall just
  after the first `s_axi_aclk` edge that samples the reset and are low in the
  whole cycle that starts there, as the AXI protocol asks. Everything that
  the core samples keeps the timed clear (design review O2 to O6; `make
  axi-reset`: 60 resets, no valid or ready output high in reset).
* The slave counts BREADY and RREADY against the BVALID and RVALID registers,
  while internal valid registers keep a response waiting until the timed
  clear. So a write or read held behind a response is passed only at a
  handshake that the master saw, still at the edge of that handshake (design
  review O7; `make axi-held`).

`make equiv-release` proves the RTL equivalent to release 2.0's with the
matching queue's flush held at 0, the output FIFO a black box in both designs
and the slave's port reset held inactive (26,614 equivalence
cells, at commit 0d52504). The locked bench passes unchanged.

The clock tree stage takes the tree builder's buffers of levels 0, 1 and 3
out of the two east bands' trees ([chip-context run 4](runs/chip_context_04.rst)),
splits a gate or leaf group whose centre falls on a macro or blockage, and
stops on any gate output that legalization stretches past 120 um
([sign-off run 19](runs/signoff_19.rst)).

The release is the fifth build ([sign-off run 21](runs/signoff_21.rst)). The
four before it were not releases. The first two
([sign-off run 17](runs/signoff_17.rst), [sign-off run 18](runs/signoff_18.rst))
carried the faults that the output path and AXI reset changes repair, the
third ([sign-off run 19](runs/signoff_19.rst)) missed the clock limits, and the
fourth ([sign-off run 20](runs/signoff_20.rst)) carried fault O7 of the AXI
slave.

| Figure | Release 2.0 | Release 3.0 |
|---|---|---|
| Setup at slow, 120 MHz, sign-off / with fill as metal | +0.049 / +0.028 ns | +0.516 / +0.493 ns |
| Setup at slow, 125 MHz, sign-off / with fill as metal | not timed | +0.183 / +0.160 ns |
| Hold at fast | +0.027 ns | +0.020 ns |
| `clk` insertion / skew at slow | 2.371 / 0.425 ns | 2.187 / 0.557 ns |
| Workload power | 39.83 mW | 40.23 mW |
| Placed cells | 54,778 | 55,635 |
| Chip's context, wires counted twice: setup 120 / 125 MHz | −0.570 ns / not timed | +0.230 / −0.081 ns |
| Chip's context: `clk` insertion / skew | 2.861 / 0.835 ns | 2.675 / 0.659 ns |

In the chip's context release 3.0 misses the skew limit by 0.059 ns and
125 MHz setup by 0.081 ns. The chip's wires add 0.33 to 0.58 ns to the clock
arrival at the registers, depending on how much of each clock path runs on
Metal5 beside a reserved track, so the spread over both clocks grows from
0.556 ns with the reserved tracks empty to 0.659 ns. The earliest sinks are
channel 2's SRAM write registers in the west column (2.016 ns in the context)
and the latest the register file's defect counter north of the centre
(2.675 ns), as a trace of every clock sink in sign-off run 21 gives. Three attempts on the clock
trees and the ECO were made for this context (chip-context runs 2 to 4). The
changes of runs 3 and 4 are in this layout, and run 2's wider trunk wires made
the figures worse.

## Release 3.1

Release 3.1 is release 3.0's RTL, constraints and floorplan with an antenna
diode (`sg13g2_antennanp`) beside every SRAM input and every cell input that
an SRAM output drives. The SRAM views give each input's gate area but not the
wire inside the macro, which takes up to 41% of the antenna ratio limit, so
the router's antenna check and the sign-off command pass nets that break the
kit's rule in the GDS. The global route stage places the diodes after the
last repair that splits nets, and the ECO places a diode again where a
repair has split a pin from its diode. A tied input needs none when its tie
cell stands within 50 um, since the tie cell's output diffusion serves as the
diode. `make antenna-gds` runs a copy of the kit's antenna deck on the final
GDS with the metal and gates inside the SRAMs, counting a driver or diode
only from the metal that joins it, and fails on any marker. It is part of
`make signoff`, and `make antenna-gds-test` in CI shows it failing on a
small layout that breaks the rule.

In release 3.1, 1,023 of the 1,515 diodes stand at SRAM pins. Each of the
2,964 pins that need one has a diode or its tie cell within 64.04 um, and all
but 14 within 50 um. Those 14 (13 tied inputs and `A_DIN[1]` of the output
FIFO's low SRAM, 11 of the 14 on that SRAM) miss the flow's own bound of
50 um, which the ECO report lists, and pass `make antenna-gds`.

| Figure | Release 3.0 | Release 3.1 |
|---|---|---|
| Antenna markers on the GDS, the SRAMs' metal and gates counted | 2 (267 and 223 on Metal5) | 0 |
| Setup at slow, 120 MHz, sign-off / with fill as metal | +0.516 / +0.493 ns | +0.404 / +0.384 ns |
| Setup at slow, 125 MHz, sign-off / with fill as metal | +0.183 / +0.160 ns | +0.071 / +0.051 ns |
| Hold at fast | +0.020 ns | +0.019 ns |
| `clk` insertion / skew at slow | 2.187 / 0.557 ns | 2.197 / 0.551 ns |
| Workload power, 120 / 125 MHz | 40.23 / 41.90 mW | 40.23 / 41.91 mW |
| Placed cells | 55,635 | 56,642 |
| Chip's context, wires counted twice: setup 120 / 125 MHz | +0.230 / −0.081 ns | +0.174 / −0.159 ns |
| Chip's context: `clk` insertion / skew | 2.675 / 0.659 ns | 2.683 / 0.663 ns |

The worst setup path at slow starts at `u_merge_tree.merge_event[22]` in
both releases and ends in the matching queue (at a clock gate enable in
release 3.0, at `u_match_queue.flushed[4]` in release 3.1). It reaches no
SRAM and carries no diode, but the route and ECO after the changed global
route stage take other wires there, and it has 0.112 ns less slack at both
grades.
In the chip's context release 3.1 misses the skew limit by 0.063 ns and
125 MHz setup by 0.159 ns, and that miss stands in `signoff/pending`.
Everything else that release 3.0 met, release 3.1 meets.

Release 3.1 is built from commit 1ecf3a1, and every stage database of that
build is byte for byte that of sign-off run 22 (commit e7380ce). On it,
`make signoff` at c69dab8 ran the release runs of both grades and the clock
report, and a second checkout on a copy of the build ran the other own
checks. `make signoff` was stopped during `make held-checks`, whose checks
with the trunk nets held had ended with the same markers as on run 22's
identical databases, where the whole target ran
([sign-off run 23](runs/signoff_23.rst)).

Release 3.1 needs no ECO or metal change outside its own stages. The scripts
and patches of metal-only ECO 1 are kept in `eco/eco1/` outside the build
and CI. They run at commit 6022824, release 1.4, where the configuration lay
in `signoff/scatter_fusion_eco1.toml` and `make` included
`eco/eco1/eco1.mk`.

## Building

The project needs these installed tools: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus
Verilog, KLayout and Python 3, and the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `.ci/run` | The landing checks (the project's test command) |
| `make lint` | Verilator lint of the RTL |
| `make bench` | The twelve bench runs on the RTL |
| `make place` | Synthesis, floorplan, scan replacement, power grid, placement with chain stitching, repair, detailed placement with the spare cells |
| `make cts`, `make grt`, `make trunks`, `make route` | Clock trees with hold repair, global route with repair from its parasitics, the SRAM pin diodes and antenna repair, the clock trunk nets routed alone on Metal4 and Metal5 with fill, and the detailed route of the other nets |
| `make eco` | Timing ECO on the routed block from its extracted parasitics |
| `make trunk_repair`, `make route_repair` | Trunk nets that the ECO routed off Metal4 and Metal5 routed again alone on them, then the whole block checked with the trunk nets held and the nets at its markers routed again |
| `make route_fix` | Nets that the route repair left shorted to a block obstruction, routed again in a session of their own with that obstruction widened |
| `make route_check` | The router's check of the whole routed block with no net held, which the final stage waits for |
| `make held-checks` | The same check on the route, trunk repair and route repair databases with the trunk nets held and with nothing held |
| `make fill` | Metal fill of the routed block as database fill shapes, clear of the keep-out, reserved tracks, SRAMs and TopMetal2 and 1 um from clock nets and nets with little setup slack, checked on the written database |
| `make antenna-gds`, `make antenna-gds-test` | A copy of the kit's antenna deck on the final GDS, with the metal and gates inside the SRAMs, that counts a driver or diode only from the metal that joins it; fails on any marker. The test runs it on two small layouts, where it must fail on a gate with a Metal5 ratio of 260.4 and pass once a diode joins on Metal1 |
| `make density` | The kit's density deck on the final GDS; fails on any rule of Activ, GatPoly, Metal1 to Metal4 and TopMetal1 and prints Metal5 and TopMetal2 as the chip's |
| `make fill-timing` | Setup and hold of both grades at each corner and mode with the fill counted as grounded metal, which sign-off's extraction leaves out; fails on a negative slack |
| `make final`, `make gds`, `make views` | Final database and netlist, GDS streamed by KLayout, and the hand-off views under build/flow/views: GDS, abstract LEF, netlist with and without supply pins, SDC of each grade and mode, SPEF at slow, typical and fast, and Liberty at each corner in both modes |
| `make check-views`, `make views-test` | The abstract against the routed database and Liberty port arcs against the block's own timing, and both checks on broken copies of the views |
| `make clock_report` | Insertion delay and skew of both clocks at the slow, typical and fast corners in both modes, from extracted parasitics on the routed block |
| `make picture`, `make routed-picture`, `make spare-picture` | A picture of a placed database, of the routed block from its GDS, or of the spare cells, for runs/ |
| `make spare-table` | The integration notes' table of spare clusters, from the routed database |
| `make scan-sim`, `make x-sim` | Scan shift through every chain and four-state reset simulations of the final netlist |
| `make check-layout` | Clock trunk layers, padding, reserved tracks, keep-out and TopMetal2 on the routed database |
| `make mutant-proofs`, `make mutant-proofs-selftest` | SymbiYosys proofs that no port sees the bench's surviving mutants, and each harness failing on a visible mutant |
| `make path-table` | Worst setup paths by family at the slow corner for one grade (`PATH_TABLE_GRADE`, 120 or 125) on a placed or routed database, as a table for runs/ |
| `make chip-context` | Setup at slow for both grades and the clock trees with the chip's TopMetal2 at 70% and its wires on the reserved Metal5 tracks counted twice; fails on a negative slack or a clock limit |
| `make cal-wait`, `make cal-wait-test` | The directed test of the calibration access wait with the writer ready and after a writer stall, and the test failing on a copy whose register file goes on performing writes while the access waits |
| `make output-wait`, `make output-wait-test` | The directed test of the output path at QUEUE_ENTRIES 8 and 16 (every record on `defect_valid` in the cycle after its arrival at the output FIFO or after the previous record's handshake, whichever is later), and the test failing on a copy with release 2.0's bypass rule and on a copy with mutant 6 of the sign-off draw |
| `make axi-reset`, `make axi-reset-test` | The directed test of the AXI4-Lite slave's outputs in an AXI reset (60 resets), and the test failing on a copy whose handshake outputs clear with the timed reset |
| `make axi-held`, `make axi-held-test` | The directed test of a write or read held behind a response when an AXI reset begins with BREADY or RREADY high, at QUEUE_ENTRIES 8 and 16, and the test failing on a copy whose slave counts BREADY and RREADY after its ports have cleared |
| `make retire-bound`, `make retire-bound-test`, `make retire-bound-flush` | The directed test of the retire-to-output bound on the RTL, on a copy with one more sizer register, where it must fail, and with a flush in each cycle from E − 2 to E + 4 around the expiry |
| `make equiv-release`, `make equiv-release-test` | Equivalence of the RTL to release 2.0's, and the proof failing on a broken copy |
| `make signoff` | Rebuilds everything from the sources to GDS and the views, then runs the sign-off command for both grades and the project's own checks above (clock report, held checks, view checks, layout rules, scan shift, four-state reset, mutant proofs, retire bound, calibration wait, output wait, AXI reset, held request at an AXI reset, equivalence to release 2.0, density, antenna ratios of the GDS, timing with the fill, timing in the chip's context); fails when any of them fails |

`build/` may be a link to a scratch folder. Each flow stage saves a database
and reruns only when the content of its inputs changes.

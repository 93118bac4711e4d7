Global route run 2
==================

Source: commit fab629a, stages synth to grt at 8 threads from a clean build
folder. The stages up to the clock tree give the same figures as clock tree and
global route run 1 (placed WNS +0.053 ns, clock tree WNS -0.198 ns, 1,444 hold
cells).

Diagnosis
---------

Global route run 1 left setup at -2.713 ns and hold at -1.088 ns (slow) and
-1.180 ns (fast), although the clock tree stage had met hold at both corners.
Timing from its global routes showed ten clock nets with 0.15 to 0.91 ns of
wire delay. Their guides were three to four times their half-perimeter, for
example clknet_5_8_0_clk (1,100 um half-perimeter, 0.909 ns) and the leaf net
of one clock gate copy (553 um, 0.275 ns, 0.475 ns of slew at the registers).

The first pass of that route left 1,060 overflow, mostly on Metal4 (517) and
Metal5 (336) over the matching queue in the middle of the core. The router then
needed 29 rounds to clear it, and those rounds rerouted clock nets, which may
use only Metal4 and Metal5 above their leaves, around the crowded region. A
route stopped after its first pass had no clock net above 0.09 ns of wire
delay.

Fixes
-----

* No capacity is held back from the global router on Metal4 and above (0.15
  before), and Metal3 keeps 0.4 (0.5 before). The router then clears its first
  overflow in 3 rounds with no clock detour. Usage is 22% overall and 15% on
  Metal4 and Metal5, which leaves the detailed router room.
* The stage repairs slew and capacitance, then setup (margin 0.05 ns), then
  hold (margin 0.05 ns) from the global-route parasitics, routing the changed
  nets incrementally after each legalization, as the clock tree stage does from
  placement estimates.

Results
-------

Global route, from reports/9_grt.rpt::

    routing_usage_pct 22.12
    overflow 0
    wirelength_um 4576651
    antenna_diodes 31
    antenna_violating_nets 0
    hold_cells 1527
    setup_wns_slow_ns -0.247
    setup_tns_slow_ns -1.421
    hold_wns_slow_ns 0.099
    hold_wns_fast_ns 0.037

Repair inserted 10 buffers for slew, setup repair reported 176 buffers and hold
repair 83 delay cells. Cells:
52,667 (989,612 um2 of standard cells), 62.5% utilization with the macros.

The worst setup path (-0.247 ns) runs from the merge tree's output register
through the matching queue's retirement logic to the output FIFO's count, 40
gates deep. The same path class had +0.053 ns at placement. Detailed routing
starts from this database; the remaining setup is left to the timing ECO on
the routed database.

Timing in the chip's context, run 3: clock root, s_axi_aclk offset and ECO
===========================================================================

This is the third attempt at the chip-context targets of design review G4,
after the first 125 MHz build (sign-off run 17) and the double-width trunk
rule of run 2. We read the clock paths of run 17's final database with and
without the chip's wires before changing anything, and made three changes,
one for each cause found.

Diagnosis
---------

A script timed every net of both clock trees in run 17's database with the
sign-off extraction and with the chip-context parasitics (chip wires counted
twice), and compared the arrival at each band buffer and at each register.
The chip's wires added 0.31 to 0.35 ns ahead of the column bands' buffers and
0.16 ns ahead of the east bands'. Most of it was on four nets: the root net
(2.17 mm of wire, 1.51 mm of it Metal5, 87 ps more), the two spine nets
(1.19 mm of Metal5 each, 136 ps more) and the two feed nets from the port
(47 ps more together).

.. list-table:: Clock arrival at slow in run 17, ns
   :header-rows: 1

   * - Band
     - Band input, plain / context
     - Registers, plain
     - Registers, chip context
   * - Column band 1
     - 1.221 / 1.529
     - 2.091 to 2.353
     - 2.526 to 2.825
   * - Column band 3
     - 1.310 / 1.662
     - 2.158 to 2.443
     - 2.614 to 2.937
   * - Column band 5
     - 1.253 / 1.544
     - 2.095 to 2.289
     - 2.485 to 2.761
   * - East, north
     - 0.653 / 0.808
     - 2.035 to 2.412
     - 2.393 to 2.880
   * - East, south
     - 0.650 / 0.822
     - 1.992 to 2.419
     - 2.354 to 2.889
   * - ``s_axi_aclk``
     -
     - 1.987 to 2.129
     - 2.047 to 2.220

Three causes follow from it.

* The middle column band (band 3, at the root's own height) hung on the
  southern spine, so its clock ran 0.25 mm south and back on Metal5 beside
  the reserved tracks. It held the latest register of the block, plain and
  in the chip's context.
* ``s_axi_aclk`` was balanced to ``clk``'s mean. Its tree is a chain of
  buffers at the north edge with short wires, so the chip's wires move it by
  0.06 to 0.09 ns while they move ``clk`` by 0.36 to 0.49 ns. In the chip's
  context it fell 0.3 ns below ``clk``'s earliest register, and the skew of
  both clocks became 0.890 ns although ``clk`` alone spread by 0.583 ns.
* The setup paths that failed in the chip's context (from
  ``u_merge_tree.merge_event`` through the queue's match logic to clock gate
  enables) had been repaired on parasitics without the chip's wires. Their
  long Metal5 fanout wires gain the most.

An upsizing of all 686 ``sg13g2_buf_8`` trunk buffers to ``sg13g2_buf_16``
was timed on run 17's parasitics without rerouting. It moved the latest
register in the chip's context by 0.04 ns only and widened the spread, so
it was not taken.

Changes
-------

The changes are in commit 54865ee.

.. list-table::
   :header-rows: 1

   * - Stage
     - Change
   * - Clock tree (``cts.tcl``)
     - A column band whose buffer stands within 100 um of the root's row
       hangs on the root. The other bands go to spines counted outward from
       the root on each side (bands 2 and 1 south, 4 and 5 north).
   * - Clock tree (``cts.tcl``)
     - ``s_axi_aclk`` is balanced to ``clk``'s mean plus 0.30 ns, so that its
       registers sit about 0.17 ns above ``clk``'s mean on the routed block
       (routing made ``clk`` 0.13 ns later than ``s_axi_aclk`` against the
       tree stage's estimate in run 17).
   * - ECO (``eco.tcl``)
     - Setup is repaired at slow on parasitics with the chip's TopMetal2 at
       70% and its Metal5 wires on every reserved track counted twice, made
       from the routed block by two extractions and
       ``scripts/chip_context_spef.py``, as ``make chip-context`` makes them.
       Hold at fast stays on the plain extraction. The routed block has no
       fill yet, so the ECO's context leaves the fill out.

Build
-----

The trial reran the stages of run 17's build (commit 4b11536's RTL and
stages up to detailed placement) from the clock tree on, with 8 threads and
10 for routing, against 12 in run 17. ``make chip-context``,
``make clock_report`` and ``signoff run --only`` with the timing checks of
both configurations and the power and IR checks of the 120 MHz part were run
on its final database.

The tree stage put band 3 on the root and took it from 1.543 to 1.943 ns with
balance buffers. ``s_axi_aclk`` got 16 balance buffers (13 in run 17). The
ECO's chip-context parasitics added 50.55 pF to the routed block, and its
setup repair at slow went from −0.210 to +0.106 ns with 8 cells resized and
12 pin swaps. It added one hold cell.

Results
-------

.. list-table:: Final database, slow corner
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 3 trial
   * - Sign-off setup, 120 / 125 MHz
     - +0.400 / +0.067 ns
     - +0.551 / +0.312 ns
   * - Sign-off hold, worst corner
     - +0.035 ns
     - +0.030 ns
   * - Chip-context setup, 120 MHz
     - −0.103 ns
     - +0.192 ns
   * - Chip-context setup, 125 MHz (TNS)
     - −0.436 ns (−8.000)
     - −0.141 ns (−0.468)
   * - ``clk`` registers, plain
     - 1.992 to 2.443 ns
     - 1.969 to 2.442 ns
   * - ``s_axi_aclk`` registers, plain
     - 1.987 to 2.129 ns
     - 2.305 to 2.428 ns
   * - Skew of both clocks, plain
     - 0.456 ns
     - 0.473 ns
   * - ``clk`` registers, chip context
     - 2.354 to 2.937 ns
     - 2.292 to 2.941 ns
   * - ``s_axi_aclk`` registers, chip context
     - 2.047 to 2.220 ns
     - 2.373 to 2.513 ns
   * - Skew of both clocks, chip context
     - 0.890 ns
     - 0.650 ns
   * - Workload power, 120 MHz
     - 39.76 mW
     - 39.76 mW
   * - Chip wires' capacitance, counted once
     - 43.12 pF
     - 40.70 pF

The sign-off command's corners, parasitics, slack, clocks, electrical, sdc,
constrained and exceptions checks passed for both configurations, and power
and IR for the 120 MHz part. The other checks were not run on the trial.

Setup in the chip's context now passes at 120 MHz. At 125 MHz it misses by
0.141 ns on the same family as before, ``u_merge_tree.merge_event[22]`` into
the enable of ``clock_gate_copy_178``. The ECO had closed it to +0.106 ns on
its own parasitics, and the fill (0.02 ns in run 17) and the later routing
stages took it back below zero.

``s_axi_aclk`` now sits inside ``clk``'s spread with and without the chip's
wires, so the skew of both clocks is ``clk``'s own spread. That spread grew
in the chip's context, because band 3 now comes early (2.292 ns): its delay
is now in balance buffers with short wires, which the chip's wires barely
move, while the east bands' trees gain 0.46 ns.

The latest register did not come earlier. It is now in the east bands
(2.941 and 2.926 ns), whose trees hold 3,154 and 2,311 registers over
1.4 by 0.77 mm each, nine cell stages below the band buffer, all with Metal5
beside the reserved tracks. The chip's wires add 0.18 to 0.20 ns ahead of
those band buffers and 0.26 to 0.28 ns inside the trees, on the mean
register.

Consequences
------------

The changes are kept in the flow, since they pass every timing check that
was run without the chip's wires and improve the chip-context figures at
both grades. With the three attempts made, the chip-context targets that
remain missed are setup at 125 MHz, ``clk`` insertion (2.941 ns against
2.7) and skew (0.650 ns against 0.6). The cause is the depth and Metal5
length of the east bands' trees under the chip's wires, which none of the
three attempts changed. A lower insertion delay would need a different
structure for those bands, such as more band roots fed from the port side,
and the ECO would need the fill and the chip's wires after the last routing
stage.

Not checked
-----------

Hold, typical and fast corners in the chip's context, DRC, LVS, the density
deck, the views and the other sign-off checks were not run on the trial.
The change of router thread count (10 against 12) was not separated from
the changes above.

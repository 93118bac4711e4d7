Scatter fusion block: integration notes
=======================================

``scatter_fusion`` is the multi-channel scatter fusion and defect sizing block
of the wafer-inspection defect processor. It is one flat hard block on IHP
SG13G2 with nine SRAM macros, clocked at 120 MHz. These notes give what the
chip needs in order to place, supply, route and time the block. Behaviour at
the ports and registers is in the Interface specification, and the structure
and physical plan in the Specification.

The block is handed over as release 3.1 (sign-off run 23, commit 7ef3c1d),
one layout for the 120 MHz part and for a 125 MHz grade, and it is not
signed off. The sign-off command passes on it with the reserved Metal5
tracks empty, but the block's sign-off also times it in the chip's context,
and there, with chip wires on those tracks counted twice, it misses the skew
limit (0.663 ns against 0.6 ns) and 125 MHz setup (−0.159 ns at slow). It
meets 120 MHz setup and the insertion limit there (see Timing in the chip's
context). The Results section gives its figures. Pin positions, supply straps,
reserved tracks and the keep-out are fixed by the floorplan and power grid
scripts. The block carries spare cells for later
changes in metal alone (see Spare cells).

Outline and layers
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Die
     - 2,360.16 x 1,583.82 um, origin at the lower-left corner
   * - Core
     - 2,329.44 x 1,553.58 um, from (15.36, 15.12) to (2,344.80, 1,568.70) um
   * - Block routing
     - Signals on Metal2 to TopMetal1, cell rails on Metal1
   * - Supply pins
     - TopMetal1 straps (see Supply)
   * - Left to the chip
     - All of TopMetal2, and every third Metal5 track between the block's
       Metal5 straps (see Reserved tracks and keep-out)

Hand-off views
--------------

``make views`` builds every view from the routed block into
``build/flow/views/``. The list below gives each view's purpose and file
pattern.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Files
     - Purpose
   * - ``scatter_fusion.gds``
     - Layout of the routed block, SRAM macros included, for the chip's
       stream-out
   * - ``scatter_fusion.lef``
     - Abstract for chip placement and routing, with the outline, the signal
       and supply pins and the obstructions
   * - ``scatter_fusion.v``
     - Gate-level netlist of the routed block, for chip simulation and
       equivalence
   * - ``scatter_fusion_pwr.v``
     - The same netlist with ``VDD`` and ``VSS`` connections, for chip LVS
   * - ``scatter_fusion_func.sdc``, ``scatter_fusion_shift.sdc``
     - Block constraints for the functional mode and the scan shift mode,
       with no sourced file and port delays as numbers
   * - ``scatter_fusion_{slow,typ,fast}.lib``,
       ``scatter_fusion_shift_{slow,typ,fast}.lib``
     - Timing models at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
       (1.32 V, -40 C), in the functional and the shift mode
   * - ``scatter_fusion_{slow,typ,fast}.spef``
     - Extracted parasitics of the routed block at the same corners

The kit's extraction rules are nominal only. The slow and fast views carry
12% more and 12% less capacitance than the nominal extraction, written as the
capacitance unit in each SPEF header, which is how sign-off times the block.
The SDC files resolve each port delay against the clock arrival at the slow
corner, so their numbers hold at that corner. The Liberty models carry no
derate, and the chip applies its own. ``make check-views`` compares the
abstract with the routed database and a few port arcs of each Liberty model
with the block's own timing.

Pins
----

All signal pins are on the north, west and east edges. The south edge has no
pin. The channel buses enter on the west edge in the pin channels between the
delay-line SRAM pairs, the defect link leaves on the east edge between the two
output FIFO SRAMs, and the clocks, resets, AXI4-Lite port and scan ports are
in the middle of the north edge. Pins on the north edge are on Metal2 and
pins on the west and east edges on Metal3.

The pin placer did not keep bit order within the channel buses and most of the
AXI4-Lite buses, and it interleaved the bits of the two channels that share a
pin channel. Those bits are listed one to a row or in short runs. The tables
below were generated from the final database of sign-off run 1; the same
script on the final database of sign-off run 2 gives the same table.

.. include:: pin_map.rst

Clocks
------

From release 3.0 one layout serves two configurations, the 120 MHz part and
the 125 MHz grade. Release 2.0 serves the 120 MHz part only. The chip
delivers the clocks of the configuration that it uses.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Clock
     - 120 MHz part
     - 125 MHz grade
     - Requirement at the block's pins
   * - ``clk``
     - 120 MHz (8.333 ns)
     - 125 MHz (8.0 ns)
     - Core clock
   * - ``s_axi_aclk``
     - 60 MHz (16.667 ns)
     - 62.5 MHz (16.0 ns)
     - ``clk`` divided by two. Each rising edge of ``s_axi_aclk`` is aligned
       with a rising edge of ``clk``, within 0.15 ns at every corner.

The register interface crosses between the two clocks without synchronizers,
so the alignment is part of the timing. The block's constraints add the
0.15 ns to the clock uncertainty of every path between the two clocks, in
both directions (0.40 ns for setup and 0.20 ns for hold, against 0.25 ns and
0.05 ns within one clock), in both grades. The chip must deliver the two
clocks within that skew at the block's pins. Both clocks must run during
every reset, since both resets are asserted and released through
synchronizers clocked by them. In scan shift mode both clock pins carry the
25 MHz shift clock in both grades.

Each grade and mode has a constraints file of its own. Each file names its
grade and mode and sources the shared constraints
(``flow/sdc/scatter_fusion_common.tcl``), where one table sets the core period
and the port budgets of each grade.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Mode
     - 120 MHz part
     - 125 MHz grade
   * - Functional (``func``)
     - ``flow/sdc/scatter_fusion.sdc``
     - ``flow/sdc/scatter_fusion_125.sdc``
   * - Scan shift (``shift``)
     - ``flow/sdc/scatter_fusion_shift.sdc``
     - ``flow/sdc/scatter_fusion_125_shift.sdc``

Resets
------

Each clock domain has an active-low reset, asynchronous at the pin. Both
assert and release in step with their own clock, so both clocks must run
during a reset. The core reset passes a five-stage synchronizer. The
AXI4-Lite reset passes a two-stage synchronizer, which clears the slave, and
a two-stage chain of its own that the pin clears directly. The slave's five
handshake output registers take that chain at their D inputs.

A core reset proceeds as follows, counting ``clk`` edges from the first edge F
at which ``rst_n`` is sampled low. From edge F + 1 the core tells the
AXI4-Lite slave to stop taking requests, from edge F + 2 every SRAM enable is
low, and at edge F + 4 the core registers are cleared. SRAM contents, and so
the calibration words, survive. The core leaves reset four edges after
``rst_n`` is first sampled high again.

An AXI4-Lite reset counts ``s_axi_aclk`` edges from the first edge G at which
``s_axi_aresetn`` is sampled low. AWREADY, WREADY, ARREADY, BVALID and RVALID
fall just after G and stay low until the reset has ended. A response that the
master takes at G is still handshaken there, and a request held behind it is
passed on. At edge G + 1 the rest of the slave returns to idle and forgets any
request that it held. The slave leaves reset one edge after the pin is first
sampled high again and raises its ready outputs at the next edge. The core
keeps running through an AXI4-Lite reset. When the pin changes within about a
nanosecond of an edge, the output registers and the rest of the slave can
take it an edge apart, as the Interface specification describes.

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Reset
     - Clock
     - Minimum length
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles (sampled low at four consecutive edges)
   * - ``s_axi_aresetn``
     - ``s_axi_aclk``
     - 2 ``s_axi_aclk`` cycles

The timing of each step is given in the Interface specification, section
Resets.

Port timing budgets
-------------------

The budgets below are the block's constraints in functional mode, and the
specification's budgets for the block. In the 125 MHz grade each interface
keeps its share of the 120 MHz part's period, so its budget scales with the
period. Each input and output delay counts from the mean arrival of the named
clock at the block's registers, not from the clock pin. Referred to the clock
pin, both move by the block's insertion delay, about 2.1 ns at the slow
corner (see Results). The Liberty views give setup, hold and clock-to-output
times at the pins, and the chip times the block's ports from them. In the
constraints every input is driven by an ``sg13g2_buf_4`` and every output
drives 20 fF. Every minimum input and output delay is 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 28 9 13 12 13 13 12

   * - Ports
     - Edge
     - Clock
     - Delay
     - 120 MHz part, max (ns)
     - 125 MHz grade, max (ns)
     - Share of the period
   * - ``ch*_valid``, ``ch*_data``
     - west
     - ``clk``
     - input
     - 3.75
     - 3.6
     - 45%
   * - ``defect_ready``
     - east
     - ``clk``
     - input
     - 3.3
     - 3.168
     - 39.6%
   * - ``defect_valid``, ``defect_data``
     - east
     - ``clk``
     - output
     - 3.3
     - 3.168
     - 39.6%
   * - ``s_axi_*`` inputs and outputs
     - north
     - ``s_axi_aclk``
     - input and output
     - 8.3
     - 7.968
     - 49.8%
   * - ``scan_en``, ``scan_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - north
     - ``clk``
     - input and output
     - 2.083
     - 2.0
     - 25%
   * - ``scan_in[7]``, ``scan_out[7]``
     - north
     - ``s_axi_aclk``
     - input and output
     - 4.167
     - 4.0
     - 25%

In scan shift mode both grades keep the 120 MHz part's budgets in
nanoseconds on the 40 ns shift period, which are 3.75 ns for the channel
inputs, 3.3 ns each way on the defect link and 8.3 ns each way on the
AXI4-Lite port. The scan ports keep a quarter of the shift period, 10 ns each
way.

The reset pins carry no clocked budget. A path from ``rst_n`` to its
synchronizer may take at most one ``clk`` period, and one from
``s_axi_aresetn`` at most one ``s_axi_aclk`` period, with no hold requirement
on either.

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - Reset pin
     - 120 MHz part, ``func``
     - 125 MHz grade, ``func``
     - ``shift``, both
   * - ``rst_n``
     - 8.333 ns
     - 8.0 ns
     - 40 ns
   * - ``s_axi_aresetn``
     - 16.667 ns
     - 16.0 ns
     - 40 ns

Scan
----

Every flip-flop of the block is a scan flip-flop on one of eight chains.
Chains 0 to 6 hold the core registers and shift on ``clk``, and chain 7 holds
the AXI4-Lite slave's registers and shifts on ``s_axi_aclk``. Chain k runs
from ``scan_in[k]`` to ``scan_out[k]``, and ``scan_out[k]`` is driven directly
by the last flip-flop of the chain. The chain lengths below are those of
release 3.1, stitched in the placement stage of sign-off run 23.

.. list-table::
   :header-rows: 1
   :widths: 15 25 20

   * - Chain
     - Clock
     - Flip-flops
   * - 0
     - ``clk``
     - 949
   * - 1
     - ``clk``
     - 949
   * - 2
     - ``clk``
     - 950
   * - 3
     - ``clk``
     - 949
   * - 4
     - ``clk``
     - 950
   * - 5
     - ``clk``
     - 949
   * - 6
     - ``clk``
     - 950
   * - 7
     - ``s_axi_aclk``
     - 106
   * - Total
     - 
     - 6,752

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Use
   * - ``scan_en``
     - Shift enable, 0 in functional operation. At 1 it selects the scan
       input of every flip-flop, opens every clock gate, and holds every SRAM
       enable low so that shifting leaves the SRAM contents unchanged.
   * - ``scan_mode``
     - Test mode, 0 in functional operation. At 1 both reset synchronizers
       are bypassed, so ``rst_n`` and ``s_axi_aresetn`` clear the registers
       directly and the tester controls the resets. Both reset pins must be
       held high while the chains shift.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - Chain inputs and outputs

Shift runs at 25 MHz on both clock pins with ``scan_en`` and ``scan_mode``
high. Timing is checked in two modes, ``func`` and ``shift``. Capture at
functional speed is not constrained as a mode of its own.

SRAMs
-----

.. list-table::
   :header-rows: 1
   :widths: 30 46 10 14

   * - Master
     - Instances
     - Orientation
     - Lower-left (um)
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - ``u_channel_0.u_memory.u_macro``
     - MX
     - (65.28, 79.38)
   * - 
     - ``u_channel_1.u_memory.u_macro``
     - R0
     - (65.28, 351.54)
   * - 
     - ``u_channel_2.u_memory.u_macro``
     - MX
     - (65.28, 559.44)
   * - 
     - ``u_channel_3.u_memory.u_macro``
     - R0
     - (65.28, 831.60)
   * - 
     - ``u_channel_4.u_memory.u_macro``
     - MX
     - (65.28, 1,043.28)
   * - 
     - ``u_channel_5.u_memory.u_macro``
     - R0
     - (65.28, 1,315.44)
   * - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - ``u_defect_sizer.u_calibration_memory.u_macro``
     - R0
     - (1,748.16, 1,447.74)
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``u_output_fifo.u_memory_high.u_macro``
     - MX
     - (1,658.88, 238.14)
   * - 
     - ``u_output_fifo.u_memory_low.u_macro``
     - R0
     - (1,658.88, 540.54)

The macros are not testable from the chip. Their BIST ports are tied off in
the block's SRAM wrappers and no BIST or memory test port reaches the block's
pins.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Macro pins
     - Connection
   * - ``*_BIST_EN``, ``*_BIST_CLK``, ``*_BIST_MEN``, ``*_BIST_WEN``,
       ``*_BIST_REN``
     - 0
   * - ``*_BIST_ADDR``, ``*_BIST_DIN``, ``*_BIST_BM``
     - All bits 0
   * - ``A_BM``, ``B_BM``
     - All bits 1, so every write writes the whole word
   * - ``A_DLY``, ``B_DLY``
     - 1
   * - ``A_MEN``, ``B_MEN``
     - The functional enable, forced low while ``scan_en`` is high
   * - Two-port port A
     - Write only (``A_WEN`` 1, ``A_REN`` 0, ``A_DOUT`` open)
   * - Two-port port B
     - Read only (``B_WEN`` 0, ``B_REN`` 1, ``B_DIN`` 0)
   * - Single-port ``A_REN``
     - The inverse of ``A_WEN``

The SRAM views give each input's gate area but not the wire inside the
macro, which takes up to 41% of the antenna ratio limit, so the router's
antenna check cannot judge these nets. Every SRAM input and every cell input
that an SRAM output drives therefore has an antenna diode
(``sg13g2_antennanp``) beside it, placed in the global route stage after
the last repair that splits nets and again by the ECO where a repair has
split a pin from its diode. A tied input needs none when its tie cell stands
within 50 um, since the tie cell's output diffusion acts as the diode. In
release 3.1 each of the 2,964 such pins has a diode or its tie cell within
64.04 um, and all but 14 within 50 um (sign-off run 23). ``make antenna-gds`` checks the final GDS, with the metal and gates
inside the SRAMs, by a copy of the kit's antenna deck that counts a driver or
diode only from the metal that joins it.

Supply
------

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V nominal. The SRAM
array supply is joined to ``VDD`` inside the block. The block's supply pins are
its TopMetal1 straps, which run the full height of the core from y = 14.90 um
to y = 1,568.92 um.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - TopMetal1 strap width
     - 5.0 um
   * - TopMetal1 strap pitch
     - 120 um for each net, so ``VSS`` and ``VDD`` alternate every 60 um
   * - TopMetal1 strap offset
     - 30 um from the west core edge to the first strap's centre line
   * - Strap centres
     - ``VSS`` at x = 45.36 um and every 120 um to 2,325.36 um (20 straps),
       ``VDD`` at x = 105.36 um and every 120 um to 2,265.36 um (19 straps)
   * - Lower grid
     - Metal5 straps 1.6 um wide at 40.32 um pitch for each net, Metal4 straps
       1.6 um wide at 60.48 um pitch, Metal1 rails 0.44 um

The grid expects to be fed at every TopMetal1 strap, from the chip's TopMetal2
straps above it through TopVia2. The static drop below was computed with
ideal supplies at every TopMetal1 pin shape of each net. A strap that the chip
does not feed raises the drop above that figure.

The specification allows 2% static drop on each rail, shared between the chip
and the block. On the workload of sign-off run 23 at the typical corner, the
block uses 0.126% (1.51 mV) on ``VDD``, the worse rail, and 0.089% on
``VSS``. That leaves 1.874%, about 22.5 mV at 1.2 V, for the chip's grid, the
package and the pads up to the block's TopMetal1 straps. The block draws
about 34 mA on that workload (40.2 mW at 1.2 V).

Reserved tracks and keep-out
----------------------------

The block's Metal5 straps run east to west across the core, ``VSS`` and
``VDD`` alternating every 20.16 um, with the first ``VSS`` strap centred at
y = 25.20 um. Between two neighbouring straps every third Metal5 track is
reserved for the chip's nets and carries no wire of the block. The tracks are
counted on the floorplan's Metal5 track grid, which has a pitch of 0.42 um from
y = 0 in the flow settings, starting with the first track that clears the
strap below. The first reserved track is centred 1.30 um above that strap's
upper edge (2.10 um above its centre line), and the rest follow every 1.26 um,
14 between each pair of straps. The first reserved tracks of the block are
therefore at y = 27.30, 28.56 and 29.82 um, and the pattern repeats every
20.16 um.

Three short ``VDD`` pieces of Metal5 also count as straps, one above the
keep-out (centred at y = 220.92 um) and two in the gaps between the
delay-line SRAM pairs (y = 547.26 and 1,028.16 um). In the six gaps beside
them the count starts again from the short piece. The routed database lists
every reservation as a Metal5 obstruction 0.2 um high across the full die
width, 1,058 in all, and these obstructions are the reference. The chip may
route its own nets along them over the block.

A keep-out of 200 x 200 um for the chip's process monitor lies at the
south-east corner of the core, from (2,144.80, 15.12) to (2,344.80, 215.12)
um. It holds no standard cell and no Metal1, Metal2 or Metal3 shape of the
block, and the block's Metal4 straps stay out of it. The block's Metal5 and
TopMetal1 straps cross it. No signal pin lies on the die edges next to it.

TopMetal2 is left entirely to the chip. The block has no shape on it.

Fill and density
----------------

From release 2.0 the block carries its own fill. Decap cells
(``sg13g2_decap_8`` and ``sg13g2_decap_4``) take the wide gaps of the
standard-cell rows ahead of the plain filler cells, which brings Activ over
its minimum without Activ fill shapes. Metal fill lies in the database as
fill shapes (DEF ``FILLS``) on Metal1 to Metal5 and TopMetal1, and streams to
datatype 22 of each layer in the GDS. No fill lies in the keep-out on any
layer, on a reserved Metal5 track or within the Metal5 spacing of one, inside
an SRAM outline, or on TopMetal2. ``make density`` runs the kit's density deck
on the final GDS and fails on any rule of Activ, GatPoly, Metal1 to Metal4
and TopMetal1.

The chip's fill step must treat the block's outline as filled on those
layers and add nothing there, apart from the two layers that the block
leaves to the chip.

* Metal5 stays under the kit's 35%, since every third track between the
  straps is reserved and the gaps between reserved tracks are narrower than
  any fill shape. The chip's nets on those tracks add to it, and the chip may
  fill the rows of reserved tracks that its routing leaves empty, keeping
  the Metal5 spacing from the block's shapes.
* TopMetal2 is empty over the block, so the chip's TopMetal2 routing and fill
  decide its density there.
* The keep-out's fill is the chip's, together with its process monitor.

The fill keeps 1 um from the clock nets and from the nets of paths with less
than 0.5 ns of setup slack at slow, on their own layer and on the layers
above and below, so that it adds little delay where timing is tight.

Timing with the fill
~~~~~~~~~~~~~~~~~~~~

The extraction behind the sign-off figures and the hand-off SPEF reads net
wires only, so neither the SPEF nor the Liberty models include the fill.
``make fill-timing`` extracts the block again with every fill shape counted
as grounded metal, which overstates the capacitance of floating fill, and
times each corner and mode. The Results section gives its figures. Chip
timing that wants the fill can take the same approach or a floating-fill
extraction of its own.

Timing in the chip's context
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip may route its own nets on the reserved Metal5 tracks and may cover
the block with TopMetal2. ``make chip-context`` times the block in that
setting at the slow corner: the fill and TopMetal2 straps at 70% density
(the kit's maximum) as grounded metal, and a minimum-width chip wire on
each of the 1,058 reserved tracks across the whole block, whose added
capacitance on every block net beside it is counted twice, as for a chip
net switching the other way. Hold stays with the plain sign-off at the fast
corner, since the chip's wires only add capacitance. The method and its
limits are in chip-context run 1.

Every Metal5 wire of the block runs on a track next to a reserved one, so
the chip's wires slow the ``clk`` trunks and the long wires of the matching
queue. The ECO repairs setup in this context, and ``s_axi_aclk`` is
balanced so that it stays inside ``clk``'s spread with and without the
chip's wires. Release 3.1 (sign-off run 23) meets 120 MHz setup and the
insertion limit there and misses the skew limit by 0.063 ns and 125 MHz
setup by 0.159 ns. The chip's wires slow each clock path by how much of it
runs on Metal5 beside a reserved track. A trace of every clock sink of
release 3.0 found 0.33 to 0.58 ns at the registers, with the earliest sinks
at channel 2's SRAM write registers in the west column and the latest at the
register file's defect counter north of the centre. Three attempts on the clock trees and the ECO
have been made for this context (chip-context runs 2 to 4).

.. list-table::
   :header-rows: 1

   * - Context and build
     - Setup, 120 MHz (ns)
     - Setup, 125 MHz (ns)
     - ``clk`` insertion (ns)
     - Skew (ns)
   * - Release 2.0 (sign-off run 16), no chip metal
     - +0.049
     - not timed
     - 2.371
     - 0.425
   * - Release 2.0, chip wires counted once
     - −0.175 (TNS −0.666)
     - not timed
     - 2.634
     - 0.631
   * - Release 2.0, chip wires counted twice
     - −0.570 (TNS −8.243)
     - not timed
     - 2.861
     - 0.835
   * - Sign-off run 17, no chip metal
     - +0.400
     - +0.067
     - 2.443
     - 0.456
   * - Sign-off run 17, chip wires counted once
     - +0.233
     - −0.100
     - 2.706
     - 0.687
   * - Sign-off run 17, chip wires counted twice
     - −0.103
     - −0.436
     - 2.937
     - 0.890
   * - Sign-off run 18, no chip metal
     - +0.711
     - +0.378
     - 2.430
     - 0.492
   * - Sign-off run 18, chip wires counted twice
     - +0.300
     - −0.034
     - 2.955
     - 0.676
   * - Sign-off run 20, chip wires counted twice
     - +0.167
     - −0.167 (TNS −0.688)
     - 2.697
     - 0.661
   * - Release 3.0 (sign-off run 21), no chip metal
     - +0.516
     - +0.183
     - 2.187
     - 0.557
   * - Release 3.0, chip wires counted twice
     - +0.230
     - −0.081 (TNS −0.200)
     - 2.675
     - 0.659
   * - Release 3.1 (sign-off run 23), no chip metal
     - +0.404
     - +0.071
     - 2.197
     - 0.551
   * - Release 3.1, chip wires counted twice
     - +0.174
     - −0.159 (TNS −0.332)
     - 2.683
     - 0.663

Release 2.0 misses 120 MHz setup, the insertion limit of 2.7 ns and the
skew limit of 0.6 ns in this context, with the chip's wires counted once as
well as twice (chip-context run 1 on release 2.0's final database).
Releases 3.0 and 3.1 miss the skew limit and 125 MHz setup with the chip's
wires counted twice (``make chip-context`` in sign-off runs 21 and 23). Their
sign-offs hold only with the reserved tracks empty. TopMetal2 at up to 70%
costs the block less than 0.01 ns (chip-context run 1).

Spare cells
-----------

The block carries spare cells for a later change in metal and vias alone. The
Specification's section on spare cells gives the plan. Every spare cell is
named ``spare_NNN_CELL`` after its cluster, dont_touch, with its inputs tied
low through the cluster's own ``sg13g2_tielo`` cells (``spare_NNN_tieK``
driving net ``spare_NNN_lowK``) and its output open. A change that uses a
spare cuts its inputs from the tie net and connects them and its output in
metal. The spare flip-flops' clock and reset pins are tied low too, so a
change that uses one connects its clock to a leaf net of the tree. The
chip's netlist and the hand-off views carry the spare cells like any other
cell, and they draw leakage alone.

.. list-table:: Spare cells by type (release 3.1, sign-off run 23)
   :header-rows: 1

   * - Cell
     - Count
     - Clusters
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``
     - 75 each
     - 75 base clusters
   * - ``sg13g2_inv_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``,
       ``sg13g2_xor2_1``, ``sg13g2_buf_2``, ``sg13g2_dlygate4sd3_1``,
       ``sg13g2_sdfrbpq_1``
     - 28 each
     - 28 dense clusters
   * - ``sg13g2_tielo`` (tie cells of the pool)
     - 131
     - every cluster

The 103 clusters hold 421 gates, and every register lies within 142.9 um of
one (detailed placement stage of sign-off run 23).

Each cluster is listed below with the mean position of its cells in the
routed database.

.. include:: spare_clusters.rst

Metal-only ECO 1
----------------

ECO 1 adds two read-only bits to ``STATUS`` (0x008) and makes release 1.4.
Bit 3 (output high) reads 1 while the output count is 384 or more, and bit 4
(output full) while it is 512, so that the queue has no room. Both are read
with the timing of bit 1 (output empty), from the same count. Bits 31:5 still
read 0 and a write to ``STATUS`` is still refused. Release 1.3 reads 0 in both
bits, so firmware that must run on both tells them apart by release.

The change uses six spare cells of release 1.3 and new metal and vias alone.
No cell was added, removed, moved or resized, so the base layers, the
placement, the clock tree, the pins and the outline of release 1.3 stand.

.. list-table:: What the chip team gets with release 1.4
   :header-rows: 1
   :widths: 30 70

   * - View
     - Change against release 1.3
   * - GDS
     - New shapes on Metal1 to Metal3 and Via1 to Via2, and shapes taken off
       Metal4 and Via3 where old wires of the changed nets were removed.
       Metal5, TopMetal1 and the layers below Metal1 are unchanged.
   * - Abstract LEF
     - Identical to release 1.3's. Pins, obstructions and the outline are
       unchanged.
   * - Netlists
     - The six spare cells are connected into the read multiplexer, and 43
       nets change their connections or wires. The cell list is unchanged.
   * - Liberty
     - New models at every corner and mode. The largest change is 0.078 ns at
       slow on ``scan_out[2]``'s clock-to-output, whose net was routed again
       beside the patch. The ``s_axi_rdata`` arcs move by 0.018 ns at most and
       the other AXI4-Lite arcs by 0.014 ns at most. The channel and defect
       arcs move by 0.0001 ns at most.
   * - SDC, SPEF
     - The SDC files keep every command. Their port delays, resolved against
       the clock arrival at the slow corner, move by 0.1 ps at most, since
       six clock leaf nets were routed again. SPEF changes on the 43 nets
       routed again.

``make eco1`` and ``make eco1-views`` build the views into
``build/eco1/flow/views/`` with the names and corners of release 1.3's, and
``make eco1-view-changes`` compares them with release 1.3's. The figures
come from sign-off run 14, the run of release 1.4 (commit 6022824), whose
reports equal those of sign-off run 13.

Results
-------

All figures come from sign-off run 23, the run of release 3.1, unless the
last column says otherwise. The block's run records give the reports behind
each figure. Timing is from extracted parasitics with the slow corner at
1.12 times the nominal capacitance. With the reserved Metal5 tracks empty
the sign-off command ends ``SIGNOFF PASS`` on this block in the release runs
of the 120 MHz part (30 passed) and of the 125 MHz grade (30 passed). The block is not signed
off, because it misses the skew limit and 125 MHz setup in the chip's
context (see Timing in the chip's context).

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - Figure
     - Value
     - Run
   * - Setup slack, ``func``, slow / typical / fast
     - +0.404 ns / +2.284 ns / +3.150 ns
     - Sign-off run 23
   * - Setup slack, ``func``, 125 MHz grade, slow
     - +0.071 ns
     - Sign-off run 23, 125 MHz configuration
   * - Hold slack, ``func``, slow / typical / fast
     - +0.095 ns / +0.058 ns / +0.019 ns
     - Sign-off run 23
   * - Setup and hold slack, ``shift``
     - setup +28.38 ns or more, hold +0.019 ns at fast
     - Sign-off run 23
   * - Setup and hold slack, ``func``, with the fill as grounded metal, slow /
       typical / fast
     - setup +0.384 / +2.253 / +3.139 ns, hold +0.116 / +0.071 / +0.015 ns
     - ``make fill-timing`` in sign-off run 23
   * - Mean clock arrival at the port registers, slow
     - 1.846 ns ``clk``, 2.066 ns ``s_axi_aclk``
     - Sign-off run 23
   * - Largest insertion delay, slow / typical / fast
     - ``clk`` 2.197 / 1.391 / 0.943 ns, ``s_axi_aclk`` 2.245 / 1.415 /
       0.972 ns
     - ``make clock_report`` in sign-off run 23
   * - Clock skew over registers and SRAM clock pins, slow / typical / fast
     - 0.551 / 0.349 / 0.249 ns
     - as above
   * - Largest clock-pin slew
     - 86.7 ps (150 ps allowed)
     - Sign-off run 23
   * - Power on the workload, typical corner
     - 40.2 mW (clock 13.0 mW, SRAMs 9.3 mW, leakage 0.087 mW)
     - Sign-off run 23
   * - Static drop, worse rail
     - 0.126% (1.51 mV, ``VDD``)
     - Sign-off run 23
   * - Density, the kit's deck on the final GDS
     - Activ 37.25%, Metal1 to Metal4 37.67% to 45.47%, TopMetal1 32.06%,
       all rules met; Metal5 12.58% and TopMetal2 0% left to the chip
     - ``make density`` in sign-off run 23
   * - Placed cells, standard-cell area
     - 56,642, 986,429 um2 (62.4% of the core with the macros), 552 of the
       cells spare and 1,515 antenna diodes
     - Sign-off run 23
   * - Router markers, DRC markers, LVS, antenna nets
     - 0, 0 (590 rules; 862 with the kit's extra rules on the same GDS in
       sign-off run 22), clean, 0
     - Sign-off run 23
   * - Antenna markers on the GDS with the metal and gates inside the SRAMs
     - 0
     - ``make antenna-gds`` in sign-off run 23

Every clock trunk net, from each clock port to the last buffer level, runs on
Metal4 and Metal5 beyond pin access (0 of 1,464 nets off those layers, ``make check-layout`` in
sign-off run 23). The clock trees of ``clk`` are built in bands between the
SRAMs, so the chip sees one clock input whose insertion delay is given above.

Figures resting on typical or abstract SRAM models
--------------------------------------------------

The kit's SRAMs come with Liberty at slow, typical and fast, but with an
abstract LEF and no extracted layout. The block's timing at each corner uses
the SRAM Liberty of that corner. Inside the macros, however, nothing is
extracted, checked or supplied by the block's own analysis.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - What rests on the SRAM models
   * - Power
     - Computed at the typical corner only. The SRAMs' 9.3 mW comes from the
       typical Liberty for the workload's accesses. No slow or fast power
       figure exists. The activity comes from a simulation without cell
       delays, so glitch power is left out.
   * - Static drop
     - Computed from the typical power. Each SRAM draws its current at its
       supply pins, so the drop inside the macros is not included.
   * - Setup and hold at the SRAMs
     - From the Liberty arcs of each corner with pin capacitances only. The
       kit's fast SRAM Liberty is characterized at -55 C, the standard cells
       at -40 C.
   * - Wires over the SRAMs
     - The extraction sees each macro only as its abstract, so coupling
       between the block's wires over a macro and the macro's own wiring is
       not modelled.
   * - DRC and LVS
     - The macros are black boxes. Their interiors are not checked, only the
       block's shapes at their edges.

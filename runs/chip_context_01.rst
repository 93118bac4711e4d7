Timing in the chip's context, release 2.0
=========================================

scatter_fusion sits in the chip as a flat block. The chip owns TopMetal2 over
the block and every third Metal5 track between the block's Metal5 straps,
which the block holds as routing obstructions of the layer's minimum width
across the die. Sign-off and the fill timing time the block with neither. This
run adds both to release 2.0's final database and times the block at the slow
corner for the 120 MHz part and the 125 MHz grade.

The check is ``make chip-context`` (``flow/chip_context.mk``,
``flow/scripts/chip_context.tcl`` and ``scripts/chip_context_spef.py``, commit
2fc4ca5). It was run from the main checkout with ``CHIP_CONTEXT_ODB`` naming
the final database of release 2.0's build (commit b5bc389, the build of
sign-off run 16) and ``CHIP_CONTEXT_DIR`` a folder of its own, so that nothing
of that build was rerun or changed. Both grades were timed with the
constraints of commit f4a73b5, whose 120 MHz files time release 2.0 as its own
did (the sign-off parasitics give +0.049 ns, as sign-off run 16).

Method
------

Chip metal
~~~~~~~~~~

Each extraction session reads the final database and, in memory only, copies
every fill shape into a VSS wire as the fill timing does (249,111 shapes). It
then adds the chip's TopMetal2 as VSS straps across the die along the layer's
preferred (horizontal) direction, 4.9 um wide on a 7.0 um pitch. That is 226
straps and 69.92% of the block, under the kit's maximum density of 70%
(TM2.d). The straps stay at or below 5.0 um, so the 2.1 um space between them
clears the kit's minimum of 2.0 um (TM2.b) and the wide-line space of 5.0 um
(TM2.bR) does not apply. The straps are not drawn in the GDS.

The second session also puts a Metal5 wire of the layer's minimum width
(0.20 um) on each of the 1,058 reserved tracks, exactly over its obstruction
and over the whole die width of 2,360.16 um. Both sessions then write SPEF
with ``write_corner_spefs``, as sign-off extracts. Fill, TopMetal2 and the
Metal5 wires are therefore grounded metal counted once in these files.

Counting the chip's Metal5 wires twice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A chip net that switches against a block net doubles the capacitance between
them (Miller factor 2). The plan was to make each chip wire a signal net of
its own and turn the coupling capacitors to it into grounded capacitors of
twice the value. The kit's extraction rules give nothing to turn. Their
Metal5 table over the substrate gives a coupling of 0.118 fF/um to a
neighbour at the minimum space of 0.21 um and none from 0.42 um on, where the
side capacitance is all written to ground. The block's Metal5 wires run on
the routing tracks midway between two free tracks, 0.43 um from the reserved
track on each side (next to a power strap, on one side only), and wires
crossing above and below are also written to ground. In two trial sessions
without fill, with each chip wire a signal net with a port of its own, the extractor wrote 12,893 coupling capacitors from
block nets to chip nets, every one of 0 fF, and 115,651 of 0 fF with the
coupling threshold set to 0. The option ``-coupling_reduction_factor`` of
``read_spef`` does not help either, since it scales every coupling capacitor of
the file, those between block nets included.

The check therefore compares the two extractions. For each node of a block
net, ground capacitance plus its side of each coupling capacitor, the
increase from the session without the chip's Metal5 wires to the session with
them is the node's capacitance to those wires under the kit's rules.
``scripts/chip_context_spef.py`` writes the second SPEF with that increase
added once more to the node's grounded capacitance (``CHIP_CONTEXT_MILLER``,
default 2), so each node carries its capacitance without the chip's wires
plus twice the increase. It fails unless both files hold the same nets, name
map, capacitance unit and resistor networks, and when the wires lower the
nodes by more than 1% of what they add (swapped inputs fail this way).
Decreases are left as extracted. In release 2.0 they sum to 0.0065 pF at
the typical extraction.

An increase under these rules is the chip wire's coupling less the fringe
capacitance that the wire takes from other conductors. The true coupling is
therefore at least the increase, and doubling the increase is the least that a
Miller factor of 2 adds. The chip wires are VSS metal in the check. In a
trial without fill, chip wires as signal nets raised the median block net by
0.997 of what VSS wires add, but the total by 4.7% less (49.3 against 51.7 pF
at the typical extraction), and a few nets by as little as a twentieth. That
difference is not explained and is listed below.

Only the slow SPEF is combined. Setup is timed at slow in both modes for both
grades, one session each, with ``::SIGNOFF_MODE 1`` and the parasitics read
ahead of the constraints, as the fill timing does. Any warning while the SPEF
is read fails the session. The clock trees are reported by
``flow/scripts/clock_report.tcl`` with the combined SPEF at slow in both modes
and the 120 MHz part's constraints, as ``make clock_report`` runs it, against
2.7 ns of insertion delay and 0.6 ns of skew. The target fails on a negative
setup slack of a grade listed in ``CHIP_CONTEXT_GRADES`` (default both) and on
a missed clock limit. With ``CHIP_CONTEXT_SPEF`` set it times that slow SPEF
instead and extracts nothing, which gave the columns without the chip's wires
below.

Verification on one net
~~~~~~~~~~~~~~~~~~~~~~~

``u_channel_0.slot_word[50]`` is a two-pin net with 761.4 um of its 766.7 um of
wire on Metal5 routing tracks beside reserved tracks. Its wire capacitance as OpenSTA's ``report_net`` gives it at slow, from each
SPEF in a trial session, shows the chip's wires counted twice. The clock root
net is shown as well.

.. list-table::
   :header-rows: 1

   * - Wire capacitance at slow (pF)
     - ``u_channel_0.slot_word[50]``
     - ``clock_root_clock``
   * - Fill as metal
     - 0.09681
     - 0.28525
   * - Fill and TopMetal2
     - 0.09743
     - 0.28796
   * - With the chip's Metal5 wires, counted once
     - 0.14736 (+0.04993)
     - 0.41139 (+0.12343)
   * - Chip context, Miller factor 2
     - 0.19730 (+0.09987)
     - 0.53483 (+0.24687)

The chip's wires add 0.066 fF/um to this net at slow, half its capacitance
before them. Over the block they raise 50,138 of 54,757 nets and 221,644
nodes. Net capacitance at the typical extraction is 556.8 pF with the
sign-off parasitics, 594.2 pF with the fill, 595.9 pF with TopMetal2 as well,
639.6 pF with the chip's Metal5 wires counted once and 683.3 pF in the chip
context.

Results
-------

Each column is a run of ``make chip-context`` on release 2.0's database. The
chip context column is the check itself (run 1). The others time the SPEF
named at their head with the same script, the sign-off parasitics being those
that sign-off run 16 timed.

.. list-table::
   :header-rows: 1

   * - Slow corner
     - Sign-off parasitics
     - Fill as metal
     - Fill and TopMetal2
     - Chip's Metal5 wires once
     - Chip context
   * - 120 MHz, setup ``func``
     - +0.0491 ns
     - +0.0275 ns
     - +0.0238 ns
     - -0.1748 ns
     - -0.5696 ns
   * - 120 MHz, TNS ``func``
     - 0
     - 0
     - 0
     - -0.666 ns
     - -8.243 ns
   * - 125 MHz, setup ``func``
     - -0.1519 ns
     - -0.1735 ns
     - -0.1772 ns
     - -0.5078 ns
     - -0.9026 ns
   * - 125 MHz, TNS ``func``
     - -0.568 ns
     - -0.831 ns
     - -0.890 ns
     - -5.913 ns
     - -67.386 ns
   * - Setup ``shift``, both grades
     - +28.281 ns
     - +28.237 ns
     - +28.236 ns
     - +28.164 ns
     - +28.090 ns
   * - Insertion, ``clk``, latest register or SRAM
     - 2.371 ns
     - 2.404 ns
     - 2.409 ns
     - 2.634 ns
     - 2.861 ns (fails)
   * - Insertion, ``s_axi_aclk``, latest register
     - 2.124 ns
     - 2.126 ns
     - 2.128 ns
     - 2.156 ns
     - 2.204 ns
   * - Skew of both clocks, registers and SRAMs
     - 0.425 ns
     - 0.436 ns
     - 0.437 ns
     - 0.631 ns (fails)
     - 0.835 ns (fails)

The 125 MHz grade misses on release 2.0's layout in every column, as
expected, by 0.15 to 0.18 ns without the chip's wires. Both modes give the
same clock figures.

Worst paths
~~~~~~~~~~~

Without the chip's Metal5 wires, the three worst setup paths of both grades
run from the input ``defect_ready`` to the enables of the clock gate
``_83337_``, ``clock_gate_copy_314`` and ``clock_gate_copy_313``, as in the fill
timing. With them, the worst paths start at the register
``u_merge_tree.merge_event[29]`` and end at the enable of
``clock_gate_copy_319`` (-0.5696 ns at 120 MHz), the register
``u_match_queue.written[7]`` (-0.5345 ns) and the enable of
``clock_gate_copy_315`` (-0.5257 ns). At 125 MHz the same three paths read
-0.9026, -0.8675 and -0.8587 ns. On the worst path the launch clock reaches
the register at 2.552 ns through the east-north band, while the gate's clock
arrives at 2.078 ns through the east-south band and two late buffers. The
data takes 7.97 ns, with 0.91 ns in one ``sg13g2_o21ai_1`` driving a long
wire. The ``s_axi_aclk`` group keeps +1.929 ns at 120 MHz and +1.596 ns at
125 MHz, the asynchronous group +3.625 and +3.292 ns.

Clock trees
~~~~~~~~~~~

The clock trunks run on Metal4 and Metal5, and 70.3 mm of clock wire lies on
Metal5 beside the reserved tracks (469.1 mm of signal wire). The latest
``clk`` register moves from 2.404 to 2.861 ns and the earliest from 1.968 to
2.330 ns, so ``clk`` alone spreads 0.532 ns. The short ``s_axi_aclk`` tree
gains only 0.05 to 0.08 ns, and the skew of both clocks together, from its
earliest register at 2.027 ns to the latest ``clk`` register, reaches
0.835 ns. The SRAM clock offsets stay within 0.1 ns.

Run time
~~~~~~~~

Run 1 took 114 s of wall time with four threads a session. The two
extractions ran side by side in about 40 s and the SPEF rewrite took 7 s. The
four timing sessions and the two clock sessions then ran two at a time in
about 22 s a pair.

Failing on a bad input
----------------------

Release 2.0 itself fails the check. To show that the check also passes where
it should and fails on the input it judges, the following runs were made at
commit 2fc4ca5.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Sign-off parasitics, ``CHIP_CONTEXT_GRADES=120``
     - pass
   * - Fill as metal, ``CHIP_CONTEXT_GRADES=120``
     - pass
   * - Fill as metal, both grades judged
     - fails on the 125 MHz grade's -0.1735 ns
   * - Chip's Metal5 wires once, ``CHIP_CONTEXT_GRADES=120``
     - fails on -0.1748 ns and the skew of 0.631 ns
   * - Chip context (run 1), both grades judged
     - fails on both grades, the ``clk`` insertion and the skew
   * - ``CHIP_CONTEXT_SPEF`` naming a missing file
     - fails in each session with no parasitics
   * - SPEF rewrite with the two extractions swapped
     - fails (the wires would lower the nodes by 43.69 pF)
   * - SPEF rewrite against the route repair stage's extraction
     - fails on a differing resistor network

Not checked
-----------

The typical and fast corners were not combined or timed in the chip's
context, and hold was not timed. Hold at fast stays with the plain sign-off.
The chip's wires were taken on every reserved track over the whole die, each
switching against every block net beside it at once. Crosstalk noise and
glitches, timing windows and any delta delay beyond the fixed Miller factor
were not analysed. TopMetal2 was taken as grounded straps in one direction
only. The difference between chip wires as signal nets and as VSS metal on a
few nets was not traced. The 125 MHz layout was not built and so not checked.

Consequences
------------

Under these assumptions release 2.0 does not meet the 120 MHz part at slow
(-0.570 ns), the clock insertion limit (2.861 ns) or the skew limit
(0.835 ns), and even with the chip's wires counted once it misses setup by
0.175 ns and skew by 0.031 ns. Every horizontal Metal5 wire of the block runs
0.43 um from a reserved track, so the result rests on the switching that the
chip allows on those tracks. The ways open are to bound the chip's use of the
reserved tracks (quiet or shielded nets over the block), or to keep the
block's critical and clock wires off the Metal5 tracks beside them, and in
either case to run this check on the next layout before its release.

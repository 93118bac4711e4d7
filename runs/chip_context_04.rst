Timing in the chip's context, run 4: flatter east clock trees
=============================================================

This is the fourth attempt at the chip-context targets of design review G4.
Sign-off run 18 (commit ad0d60f) still missed them with the chip's wires on
the reserved Metal5 tracks counted twice: setup −0.034 ns at 125 MHz
(+0.300 ns at 120 MHz), ``clk`` insertion 2.955 ns and skew 0.676 ns. The
trials below ran on run 18's stages up to detailed placement, at 4 or 6
threads, and were judged by ``make chip-context``, ``make clock_report`` and
the stage reports alone. No sign-off command, DRC or LVS ran on them.

Diagnosis
---------

A script traced the clock path of every register in run 18's final database
with the sign-off extraction and with the chip-context parasitics. The
latest register in the context was ``u_match_queue.angle_high[95]`` in the
east band north of the root, at 2.430 ns plain and 2.955 ns in the context,
15 stages below the port.

.. list-table:: Clock path of the latest register in run 18, slow corner
   :header-rows: 1

   * - Part of the path
     - Plain (ns)
     - Added by the chip's wires (ns)
   * - Feed buffers and clock root
     - 0.382
     - 0.070
   * - Root net to the band buffer (747 um Metal4, 1,926 um Metal5)
     - 0.271
     - 0.136
   * - Tree builder, levels 0 to 4 (binary, nets of 190 to 370 um)
     - about 0.14 each
     - 0.02 to 0.06 each
   * - Leaf buffer
     - 0.212
     - 0.038
   * - Late gate buffer, gate, gate drive, leaf, register
     - 0.799
     - 0.092

The tree builder gives each east band a binary tree, so five of the fifteen
stages drive only two loads each over short Metal5 nets beside reserved
tracks. Each such stage costs its full cell delay plus the chip's coupling
and adds nothing that the leaf clusters need. Clustering options of the
builder (``-sink_clustering_levels`` 2 and 3) left the east band means
unchanged (2.007 and 1.961 ns).

Change
------

After the tree builder, the clock tree stage takes the builder's buffers of
the levels in ``clock_flatten_levels`` out of the east bands' trees and hangs
their loads on the buffer above (``flow/scripts/cts.tcl``, section Flatter
east trees). Levels 0, 1 and 3 leave each remaining buffer driving up to
four, within the Liberty fanout limit of 8.

Trials
------

.. list-table:: Trials on run 18's placement, final database, slow corner
   :header-rows: 1

   * - Trial
     - Change
     - Context setup 120 / 125 MHz (ns)
     - Context ``clk`` insertion (ns)
     - Context skew (ns)
   * - Run 18
     - none
     - +0.300 / −0.034
     - 2.955
     - 0.676
   * - a
     - levels 0 and 2 taken out (CTS estimate only: east gated mean 2.010 to 1.816 ns)
     - not routed
     - not routed
     - not routed
   * - b
     - levels 0, 1 and 3 taken out
     - +0.306 / −0.026
     - 2.619
     - 0.585
   * - c
     - b, and a second root buffer beside the root driving the two east bands
     - +0.069 / −0.264
     - 2.445
     - 0.533
   * - d
     - b, with band delays rounded to the nearest step
     - stopped: every band rose by about 0.1 ns at CTS
     -
     -
   * - e
     - b, and the ECO's setup recovery rounds extracted in the chip's context
     - −0.026 at 125 MHz, identical to b (recovery round 1 at +0.024 ns changed nothing)
     -
     -

Trial b met every 120 MHz target in the context and missed 125 MHz setup
by 0.026 ns (TNS −0.082 ns, the gate enable of ``clock_gate_copy_153``
behind ``merge_event[3]``). Its plain figures stayed inside the sign-off
limits: ``clk`` 1.709 to 2.130 ns, ``s_axi_aclk`` 1.995 to 2.103 ns, skew
0.420 ns, 125 MHz setup +0.368 ns after the route repair and hold +0.024 ns
at fast. Trial c lowered insertion but lost setup on paths into gate
enables of the east band. Trial f, c with the context recovery and a
recovery margin of 0.08 ns, reached the route repair (context setup after
the ECO's repair +0.102 ns) but has no final figures, since its build did
not survive. Only the change of trial b is in the flow. The scripts of
trials c to f were not kept.

Result on the release build
---------------------------

The change is built into sign-off run 19, with the RTL repair of the output
FIFO and the AXI reset, so its netlist differs from the trials'. There the
chip's context gives setup +0.259 ns at 120 MHz and −0.035 ns at 125 MHz, but
``clk`` insertion 3.423 ns and skew 1.473 ns, and the plain clock report fails
as well (2.738 ns, skew 1.079 ns). Two staging registers of the output FIFO
arrive 0.51 ns after every other register, behind a clock gate copy that
drives its leaf buffer over a long net without a drive buffer (see sign-off
run 19). So the fourth attempt has not met the context on a routed
build of the present RTL.

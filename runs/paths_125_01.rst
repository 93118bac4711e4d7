Path table run 1 of the 125 MHz grade
======================================

Before any change for the faster grade, we timed release 2.0 at 8.0 ns and
sorted its worst setup paths into families. The table was made by
``make path-table`` (``flow/scripts/path_table.tcl``), which times one
database at the slow corner in mode func as sign-off does, with ``scan_en``
and ``scan_mode`` held at 0. A placed database is timed with placement wire
estimates and ideal clocks, a routed one with its extracted SPEF and
propagated clocks. A family counts each endpoint once, with its worst path.

Three databases were read.

* Release 2.0's RTL, synthesized and placed at 8.0 ns by the flow of commit
  f4a73b5 (the 125 MHz constraints from synthesis on), stage 7_dpl.
* Release 2.0's routed block, the route repair stage of sign-off run 16's
  build with its slow SPEF, timed at 8.0 ns and at 8.333 ns.
* Release 3.0's RTL (commit 4b11536), synthesized and placed at 8.0 ns by
  the same flow, stage 7_dpl.

Worst setup slack by family
---------------------------

Slack in ns at the slow corner, 125 MHz constraints, with the failing
endpoints in parentheses where there are any. The endpoint count is release
2.0's routed block's (the tree builder copies clock gates, so it has 701 gate
enables against 152 placed).

.. list-table::
   :header-rows: 1

   * - Family
     - Endpoints
     - 2.0 RTL placed
     - 2.0 routed
     - 3.0 RTL placed
   * - SRAM read, delay lines (six macros)
     - 51 each
     - +0.655 to +0.657
     - +0.556 to +0.580
     - +0.655 to +0.657
   * - SRAM read, calibration
     - 48
     - +1.876
     - +1.829
     - +1.876
   * - SRAM read, FIFO high / low
     - 32 each
     - +0.508 / +0.507
     - +0.354 / +0.394
     - +0.509 / +0.511
   * - Queue compare, select and update
     - 5,835
     - +0.073
     - +0.003
     - +0.052
   * - Retire decision into sizer and FIFO
     - 486
     - +0.894
     - +0.765
     - +0.689
   * - Clock gate enables
     - 701
     - +0.034
     - −0.152 (7)
     - +0.138
   * - ``defect_ready`` fanout
     - 245
     - +0.086
     - −0.152 (5)
     - +0.086
   * - Sizer
     - 2,783
     - +0.062
     - +0.371
     - +0.082
   * - Output FIFO
     - 1,135
     - +0.082
     - +0.097
     - +0.058
   * - Merge tree
     - 261
     - +0.140
     - +0.363
     - +0.091
   * - Channel inputs
     - 646
     - +1.963
     - +1.517
     - +1.660
   * - Defect link outputs
     - 65
     - +3.269
     - +3.516
     - +3.209
   * - Control registers
     - 1,698
     - +0.763
     - +0.574
     - +0.431
   * - AXI4-Lite slave
     - 300
     - +1.779
     - +2.315
     - +3.104
   * - AXI4-Lite outputs
     - 39
     - +7.009
     - +6.750
     - +7.019
   * - Whole block
     - 20,919
     - +0.034
     - −0.152 (7)
     - +0.052

At 8.333 ns the routed block of release 2.0 has +0.049 ns at the same gate
enable, as in sign-off run 16, and every family passes.

Diagnosis
---------

The SRAM reads do not bound the grade. The delay-line and FIFO reads keep
0.35 to 0.58 ns at 8.0 ns on the routed block with the clock as it is, so no
SRAM clock was advanced and the specification's 0.1 ns rule stands.

The only failing family on the routed block is the clock gate enables, and
all seven failing endpoints are ``_83337_`` and its copies, the gate of a
staging entry bank in the output FIFO:

::

   Startpoint: defect_ready (input port clocked by clk)
   Endpoint: _83337_ (rising clock gating-check end-point clocked by clk)
                            3.168    5.333 ^ input external delay
        ... ten gates and eleven buffers ...
                   0.261    0.008    9.300 ^ _83337_/GATE (sg13g2_slgcp_1)
                   0.054    0.001    9.598 ^ _83337_/CLK (sg13g2_slgcp_1)
                           -0.200    9.148   library setup time
                                    -0.152   slack (VIOLATED)

The gate's clock arrives at 1.60 ns against a mean register arrival of
2.17 ns, and its enable needs 0.2 ns of setup, while ``defect_ready`` drives
the load and shift decision of 192 staging bits. The cause is the late signal
in the enable, not logic depth, so the fix is in the RTL: the staging
entries, the FIFO write address and data and the read address are now gated
by enables formed from registers, and ``defect_ready`` selects at their D
inputs (commits f959149 and 4b11536, proved equivalent to release 2.0's RTL).
Synthesis inserts the gates after the coarse pass, since the fine pass folds
an and-or select back into a flip-flop's enable.

A first version also wrote the defect counter and the output count that way.
Synthesis turned the defect counter's select into an incrementer carrying
``defect_ready`` through 32 bits, which placed at −3.85 ns and left
repair with chains of rebuffer cells after it, so those two counters keep
release 2.0's gates. Their enables had passed on the routed block.

After the change every family passes at placement, with the gate enables at
+0.138 ns and ``defect_ready`` at +0.086 ns. The queue loop (+0.052 ns) and
the output FIFO (+0.058 ns) are now the closest families.

Stage figures of release 3.0's RTL
----------------------------------

From each stage's report of both grades (``reports/STAGE_grades.rpt``),
setup and hold worst slack in ns at slow.

.. list-table::
   :header-rows: 1

   * - Stage
     - 125 MHz setup
     - 120 MHz setup
     - Hold, slow / fast
   * - Detailed placement (ideal clocks)
     - +0.052
     - +0.287
     - not repaired
   * - Clock tree
     - +0.096
     - +0.307
     - +0.080 / +0.049
   * - Global route
     - −0.107 (TNS −0.345)
     - +0.226
     - +0.168 / +0.053

The global route stage has no overflow (usage 25.21%). Its worst 125 MHz
paths are the victim counter (``victim_count[31]``, −0.107 ns) and the
sizer's sum (−0.020 ns). Release 2.0's global route stage read +0.038 ns at
120 MHz and its routed block +0.372 ns before the ECO, so detailed routing
was started with this margin.

Not checked here: hold at placement (repaired after the tree), the shift
mode (whose budgets did not change), and timing in the chip's context, which
is the subject of chip-context run 1.

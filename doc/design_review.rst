Design review
=============

The plan was read against the requirements by readers who had no part in it.
They worked concrete cases through it by hand and recomputed its budgets. Each
finding below came with a failing case, and each was fixed in the plan before
the RTL was written. A second reading of the plan added R12 to R16. The last
column names the bench run (``+test=NAME`` of the top-level testbench) or the
run record that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 35 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Queue of 12 full, retire age 2, six channels at peak rate with every
       event its own cluster. A forced retirement cost a stall cycle, so each
       event took 1.5 cycles and the head FIFOs overflowed.
     - serious
     - The victim is retired through the retire port and the event is written
       into its entry in the same cycle, with the victim chosen from the
       previous cycle's state.
     - ``workload`` (``events_per_kcycle`` at least 750, no drop)
   * - R2
     - Retire age 0, one defect seen on channels 0 and 2 in one slot. The scan
       moved on before channel 2's event left its head FIFO, so the cluster was
       retired early and the defect split in two.
     - serious
     - The scan slot is the read slot minus two or the oldest slot still held
       in a head FIFO or the merge register, whichever is older.
     - ``coincidence``
   * - R3
     - Six single-channel clusters expire in one cycle. Retired one per cycle
       through an 11-cycle pipeline, the last record came 16 cycles after
       expiry.
     - serious
     - The bound is counted from expiry, the retire-to-output path is 8 cycles
       and at most six entries expire together with the writer ready.
     - ``coexpiry``, ``workload`` (``retire_to_output_cycles`` at most 14)
   * - R4
     - The channels supply at most 0.75 events a cycle, so no window of normal
       traffic can show one defect a cycle from the sizer.
     - serious
     - The sizer rate is measured over a flush of a full queue.
     - ``flush_burst`` (``sizer_defects_per_kcycle`` at least 1,000)
   * - R5
     - Two channels at amplitude and gain 0xFFFF give a leading one at bit 32,
       whose segment wrapped in six bits to a small one. A zero sum had no
       segment.
     - serious
     - The segment comes from sum[34:3], giving exactly 64 segments, and sums
       below 8 use segment 0.
     - ``segments``
   * - R6
     - With the output register full and ``defect_ready`` low, a record went to
       the FIFO. When ready rose, the FIFO looked empty one cycle early and the
       next record bypassed ahead of it.
     - serious
     - A record bypasses only when the FIFO and its read pipeline are empty and
       the output register is empty or being emptied.
     - ``ready_toggle``
   * - R7
     - AXI inputs went straight into core registers with 8.3 ns of input delay,
       leaving −0.72 ns, and the small AXI clock tree arrived 1.5 ns early.
     - serious
     - Every AXI port is registered on ``s_axi_aclk``, the AXI tree is built to
       the core tree's insertion delay and skew is measured over both.
     - Placement run 2 (AXI crossing and port paths), clock tree and global
       route run 1 (insertion delay and skew of both trees), sign-off run 1
       (setup and hold at every corner, port register skew)
   * - R8
     - Retire age 2, the writer holds the FIFO full, and an expired cluster
       keeps taking unrelated events until it can retire. Short slot tags also
       made old clusters look young after a long stall.
     - serious
     - Expiry is sticky and excludes the entry from matching. Slot tags are 16
       bits.
     - ``writer_stall``
   * - R9
     - About ten records were inside the sizer when the FIFO filled. They were
       lost, or a frozen sizer let a calibration read overwrite the SRAM output
       under a waiting record.
     - serious
     - The sizer never stops. The queue retires only while records in the FIFO
       and in flight are fewer than 512.
     - ``stall_calibration``
   * - R10
     - Angle window 64, cluster opened at 1000, window then written to 8. The
       next event at 1000 missed its own cluster.
     - minor
     - Offsets, windows and the retire age take writes only while the block is
       idle, and answer SLVERR otherwise.
     - ``registers``
   * - R11
     - The two-port SRAM's read time was understated. At 6.86 ns only 0.55 ns
       was left for a long wire to the output register.
     - minor
     - The figure is corrected and B_DOUT is captured at the macro edge.
     - Placement run 2 (path group of every SRAM output), sign-off run 1
       (setup of the SRAM read paths on the routed block)
   * - R12
     - ``rst_n`` falls just before a clock edge while the sizer reads the
       calibration SRAM. The address registers clear inside the SRAM's hold
       window and can damage a stored word, though a core reset must keep the
       calibration. An AXI reset could likewise clear a write's address as the
       core sampled it.
     - serious
     - Both resets assert and release in step with their clock. The core holds
       every SRAM enable low two cycles before its registers clear, so no SRAM
       is enabled while a register that feeds it clears. The delay-line and
       FIFO SRAMs' address and data registers have no reset. The calibration
       SRAM's address and write data come from registers that clear with the
       core, behind its gated enable.
     - ``resets`` (calibration read back after a core reset during sizing),
       ``reset_sweep``
   * - R13
     - Retire age 10, full queue, two events in slot 111, one of them matching
       an entry whose latest slot is 100. Without a stall it joins. With the
       writer stalled the scan slot reaches 111, the entry expires and the
       event opens a second cluster.
     - serious
     - An event joins an entry only when its aligned slot is within the retire
       age of the entry's latest slot. The scan slot decides retirement only.
     - ``writer_stall``
   * - R14
     - The chip delivers the two clocks through separate branches. With
       ``s_axi_aclk`` 0.3 ns late, a crossing path repaired to zero hold slack
       fails by 0.25 ns, and the block's timing never shows it.
     - serious
     - The interface allows 0.15 ns between the clock pins, and the constraints
       add it to the setup and hold uncertainty between the clocks in both
       directions.
     - Placement run 2 (AXI crossing paths with the added uncertainty),
       sign-off run 1 (setup and hold of the crossing paths at every corner)
   * - R15
     - The slave passed a read to the core and ``rst_n`` pulsed. The core forgot
       the request and the read never completed. ARREADY, already high, also
       let an address in while the core was in reset.
     - serious
     - The core tells the slave three cycles before its registers clear. The
       slave then drops its ready outputs and answers every outstanding
       request with SLVERR.
     - ``resets``, ``reset_sweep``
   * - R16
     - A writer stall of 45,000 slots with an event held. Slot differences
       wrapped after 32,768 slots, old clusters stayed open and new events
       looked older than old ones.
     - serious
     - The tag counter stops while the oldest held event is 16,384 slots old,
       and events read meanwhile are dropped and counted.
     - ``long_stall``

Review of metal-only ECO 1
--------------------------

ECO 1 adds two read-only bits to ``STATUS``: output high (bit 3, output count
384 or more) and output full (bit 4, count 512). Before the patch was written
the change was read by a reviewer who had only the requirements, the
interface specification and the change. The reviewer worked the count
crossing 384 and 512 in the cycle of a read, a reset of either domain, the
flags with every channel disabled, and the timing of the new paths at slow
and fast. The findings and what covers them:

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 35 20

   * - Id
     - Failing or undecided case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The writer stalled at 383 and a cluster retired in the cycle of a
       ``STATUS`` read. The change did not say which cycle's count the read
       returns, so the bench could not predict bit 3 and a flag one cycle
       late would pass.
     - serious
     - The interface states that bits 1, 3 and 4 come from the output count
       of the same cycle, with the read timing of bit 1.
     - ``registers``: reads at the crossing edge and one edge either side of
       383 to 384, 384 to 383, 511 to 512 and 512 to 511 (24 cases),
       checked against the model
   * - E2
     - A ``STATUS`` read and then an ``OUTPUT_LEVEL`` read are two reads at
       least two cycles apart, so they can disagree by the count's change.
       Within one read only four combinations of bits 1, 3 and 4 can occur.
     - note
     - None. The two registers are separate reads.
     - Every ``STATUS`` read of every run checks that bit 4 implies bit 3,
       that bit 1 excludes bit 3 and that bits 31:5 are 0
   * - E3
     - With a steady backlog and the writer taking one record every few
       cycles, the count moves between 511 and 512 and bit 4 reads 0 in
       single cycles.
     - minor
     - None in the design. Bit 4 is the count of the sampled cycle, and
       firmware that watches back-pressure reads bit 3.
     - ``registers``: the writer ready one cycle in four at 512, with reads
       in each phase
   * - E4
     - "The queue has no room" is inexact: the matching queue can be empty
       while the output count is 512, so idle and output full are both 1
       (``STATUS`` 0x1D).
     - minor
     - The interface names bit 4 output full, the output count at 512, and
       does not tie it to the matching queue.
     - ``registers``: 0x05 at 383, 0x0D at 384 and 0x1D at 512 with every
       channel disabled
   * - E5
     - A read refused at a core reset must return 0. If the flags joined the
       read data after the read register or after the zeroing of a refused
       read, such a read would return 0x18.
     - minor
     - The patch ORs the flags into the read value ahead of the read data
       register, as the patched RTL does.
     - ``registers`` and ``resets``; equivalence of the ECO's netlist with
       the patched RTL's synthesis
   * - E6
     - New gates 150 um or more away from the read registers, with new loads
       on the output count, could cost setup at slow on the read path or on
       the output FIFO's own paths.
     - minor
     - The patch takes each count bit from the copy whose old wire reaches
       the lowest layer, then from the copy nearest the read registers, and
       uses the free spare cells nearest to them.
     - The ECO stage's timing report of the read data registers' D pins at
       slow and fast, and sign-off's slack on the ECO. In sign-off run 13
       the new paths have +1.049 and +2.171 ns of setup at slow, and the
       block's worst setup is unchanged (+0.084 ns)
   * - E7
     - Hold at fast on the new paths into the read data registers.
     - note
     - None unless a report shows a miss.
     - As E6, at the fast corner. In sign-off run 13 the new paths have
       +0.691 and +0.420 ns of hold at fast
   * - E8
     - Metal-only routes cannot add diodes, and must keep off the reserved
       Metal5 tracks and out of the keep-out.
     - note
     - None in the design.
     - The ECO's antenna check, its closing route check and
       ``make eco1-check-layout``
   * - E9
     - If bit 1 reached the read register through a register of its own,
       the flags would need spare flip-flops to keep the same timing.
     - note
     - Bit 1 is read from the output count directly, so the flags need no
       register.
     - ``registers`` (E1's reads at exact edges)
   * - E10
     - One interface document would describe both release 1.3, where bits 3
       and 4 read 0, and ECO 1.
     - minor
     - The interface patch marks the bits as present from release 1.4 on;
       the frozen design's bench is unchanged.
     - The frozen bench on release 1.3 and the patched bench on ECO 1

Review of the 125 MHz grade
---------------------------

The 125 MHz grade is one new layout, release 3.0, checked both as the
120 MHz part and at 125 MHz (see the Specification, section Clocks and port
budgets by grade). Its plan was reviewed as the block's plan was, by reading the
specification and the change, working concrete cases through them and
recomputing the budgets at the new period. G1 to G5 are the findings of that
review, and each has its fix in the plan, the RTL or the flow. The directed
test written for G3 found G6, which the retire order of release 3.0 fixes. A
review of that change, reading only the specification and the change, worked
the cases of G6a to G6d. The first three concern the change itself, and G6d
was there before it. The test written for G6d found G6e.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 35 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - G1
     - The SRAM reads bound the grade. The two-port macro's B_DOUT takes
       6.56 to 6.86 ns at slow, 6.89 to 7.20 ns with the late derate. At
       7.5 ns (133 MHz) the worst entry is 0.27 ns short before any wire,
       and the read would need its SRAM clock about 0.42 ns ahead of its
       capture registers, beside the tree's spread of 0.425 ns against the
       skew limit of 0.6 ns.
     - serious
     - The grade is 125 MHz (8.0 ns), where the worst entry leaves 0.23 ns
       for wire and skew. Should a read fall short on the new layout, an
       SRAM clock may be advanced by 0.1 to 0.2 ns within the skew limit,
       and that SRAM's input paths are then checked again.
     - The path table per macro at 8.0 ns (path table run 1 of the 125 MHz
       grade): every read positive with no SRAM clock advanced, the
       two-port reads +0.354 and +0.394 ns on release 2.0's routed block
   * - G2
     - Late signals into clock gate enables. ``defect_ready`` into the
       enable of clock gate ``_83337_`` had +0.049 ns at 120 MHz and
       −0.152 ns at 125 MHz on release 2.0's routed block, since each gate
       is clocked about 0.45 ns before its registers.
     - serious
     - Enables formed from registers, with ``defect_ready`` selecting load,
       shift or hold at the D inputs, and the clock gates inserted ahead of
       fine synthesis (release 3.0, see the Specification, section Clock
       gating).
     - The clock gate enable and ``defect_ready`` families of the path
       table, and the equivalence proof of the whole block against release
       2.0's RTL (27,423 equivalence cells proved)
   * - G3
     - Retirement to output had no cycle to spare as the plan counted it.
       A register added in the sizer would make the worst case 15 cycles,
       while the bench could still show 14 or less.
     - serious
     - No register is added between the retire port and ``defect_valid``,
       and nothing slows the retire rate.
     - ``make retire-bound`` and ``make retire-bound-test``: worst 13 cycles
       on the RTL, and 14 with a failed eight-cycle check on the copy with
       one more register. The test found that the worst case with a victim
       is 13 cycles, not 14, since the victim is always one of the expiring
       clusters, and it found G6.
   * - G4
     - Sign-off times the block with the chip's wires grounded or absent,
       which is not the worst case for setup. One Metal5 track in three is
       reserved for the chip, and a chip wire on it switching the other way
       doubles its coupling to the block's wire beside it. The chip's
       TopMetal2 may cover up to 70% of the block (TM2.d).
     - serious
     - Chip-context timing at slow with the coupling to the reserved tracks
       counted twice and TopMetal2 at 70% as grounded metal, for both
       grades. Hold stays with the plain sign-off at fast.
     - ``make chip-context``. Open: release 2.0 gives −0.570 ns at
       120 MHz (chip-context run 1), the first 125 MHz build −0.103 ns at
       120 MHz and −0.436 ns at 125 MHz with ``clk`` insertion 2.937 ns and
       skew 0.890 ns (sign-off run 17), and double-width clock trunks made
       it worse (chip-context run 2). The third attempt (chip-context run 3:
       the middle band on the clock root, ``s_axi_aclk`` balanced 0.30 ns
       above ``clk``, the ECO's setup repair in the chip's context) passes
       setup at 120 MHz (+0.192 ns) and leaves −0.141 ns at 125 MHz, skew
       0.650 ns and ``clk`` insertion 2.941 ns. The fourth (chip-context
       run 4: flatter east trees) met every 120 MHz target there. Release
       3.0 (sign-off run 21) meets 120 MHz setup (+0.230 ns) and ``clk``
       insertion (2.675 ns) and misses skew (0.659 ns) and 125 MHz setup
       (−0.081 ns). Release 3.1 (sign-off run 23) meets 120 MHz setup
       (+0.174 ns) and insertion (2.683 ns) and misses skew (0.663 ns) and
       125 MHz setup (−0.159 ns). These stay open, since the chip's wires add 0.33 to
       0.58 ns to the clock arrival, by how much of each clock path runs
       on Metal5
   * - G5
     - There is no bin to sort. A layout that meets 125 MHz at slow, 1.08 V
       and 125 C runs at 125 MHz on every die, and one that does not, such
       as release 2.0, cannot be sorted into a 125 MHz grade either.
     - minor
     - A new layout is built and checked in both configurations. In its
       120 MHz configuration it is release 3.0 of the 120 MHz part, and
       release 2.0 stays buildable from its commit (b5bc389).
     - Release 3.0's two release runs of the sign-off command on one build
       (sign-off run 21: ``SIGNOFF PASS scatter_fusion: 30 passed`` and
       ``SIGNOFF PASS scatter_fusion_125: 30 passed``), and those of
       release 3.1, the same design with SRAM pin diodes (sign-off run 23).
       Neither release is signed off, since both miss G4's context
   * - G6
     - A flush issued in the expiry cycle E expires the open entries numbered
       below the expiring clusters, and these leave ahead of them in entry
       order. With two such entries the last of six clusters expired by age
       leaves in cycle E + 7, and its record reaches ``defect_valid`` 15
       cycles after expiry.
     - serious
     - The retire port takes the lowest-numbered entry expired by age, and
       only when there is none the lowest-numbered entry expired by a flush,
       which a registered flushed bit per entry marks (release 3.0, see the
       Specification, section Changes after RTL freeze). The Interface
       specification's exemption from the latency bound stays as it was.
     - ``make retire-bound-flush``, the directed test's ``+flush_round``
       option: 13 cycles, against 15 before the fix. ``make retire-bound``
       stays at 13 and ``make retire-bound-test`` passes. The locked bench
       passes with either order, so only this test covers it
   * - G6a
     - Retire age 2. In slot 4 channels 0 and 1 open X and Y in entries 0
       and 1, in slot 5 six clusters open entries 2 to 7, and in slot 6 X
       and Y are joined. The six expire by age in cycle E = 82, since the
       scan slot of cycle 81 is 8. A flush in cycle 81 set the flushed bit on
       all eight, since none was expired yet, so they left in entry order in
       cycles 82 to 89 and the record of entry 7 came at E + 15. The six
       counted as flushed and so as exempt from the bound, which hid the miss.
     - serious
     - The age wins. A flush sets the flushed bit only on an entry that is
       valid, not expired and whose age test is false in the flush cycle, and
       an entry that its age expires in that cycle counts as expired by age
       and keeps the bound of 14. The reference model tests the age before
       the flush.
     - ``make retire-bound-flush``, flush in cycle E − 1: 13 cycles. The RTL
       of G6's change gives 15 there and fails
   * - G6b
     - A flush in cycles E + 1 to E + 4, while entries 4 to 7 of the six are
       expired by age and waiting. Were the flushed bit set on them as well,
       X and Y would leave ahead of them again.
     - serious
     - None needed. The flushed bit is set only on entries not yet expired,
       as in G6's change.
     - ``make retire-bound-flush``, flush in cycles E + 1 to E + 4: 13
       cycles each. A copy of the RTL that sets the bit on every valid entry
       gives 15 in E − 1 to E + 4 and fails
   * - G6c
     - Retire age 0, output count at 512, the writer taking one record every
       12 cycles and channel 0 opening a new cluster every slot. Clusters
       expired by age keep retiring ahead of a flushed cluster, which waits
       without limit.
     - minor
     - No bound is promised for flushed clusters. The Interface
       specification, section Output path, states that their wait has no
       limit while the writer takes fewer records than new clusters open, and
       that it ends when the writer catches up, new clusters stop or the entry
       is taken as a victim.
     - Documented, no test
   * - G6d
     - Retire age 0, six channels at peak rate with every event its own
       cluster and the writer ready. Two flushes six cycles apart keep the
       retire port, and so the sizer's calibration reads, busy for 17 cycles
       in a row, three flushes four cycles apart for 19 and six for 23. The
       Interface specification, section Write and read timing, promised a
       calibration access a free cycle within QUEUE_ENTRIES + 8 cycles, 16 in
       this design.
     - minor
     - No fault in the promise as far as these cases go. The busy runs count
       from the first flush, while the wait counts from the command, and the
       slave passes no later write to the register file until the command's
       B handshake, so no flush acts while the access waits. With the writer
       ready the access waits at most QUEUE_ENTRIES + 3 cycles (11), which the
       Interface specification now states with its derivation.
     - ``make cal-wait``: 4,864 commands after 0 to 8 flushes 4, 6 or 8
       cycles apart, at every cycle offset, worst 11 cycles (a write with a
       flush bit). ``make cal-wait-test`` fails a copy whose register file
       goes on performing writes while the access waits (20 cycles)
   * - G6e
     - Found by the test written for G6d. The writer stalls for 112 slots,
       so the output count reaches 512 and every head FIFO fills, and six
       channels go on at peak rate. When the writer takes records again,
       each waiting event retires a victim, so the sizer reads in every
       cycle, and a calibration command performed four cycles after the
       writer resumed waited 85 cycles against the promised 16.
     - minor
     - The Interface specification now states the wait after a writer stall
       separately, with its derivation: at most 85 cycles while six channels
       stay at peak rate, and QUEUE_ENTRIES more (93) for any traffic. No
       RTL change, since giving the access priority would hold a retirement
       and move the bound of 14 cycles, and software writes the calibration
       while no cluster is open.
     - ``make cal-wait``: 6,528 commands after stalls of 112, 90, 88 and 60
       slots, resumed in each slot phase, worst 85 cycles, equal to the
       derived figure in each of the eight phases. The figure of 93 for any
       traffic is derived, not reached in simulation

Review of the output path and AXI reset changes
-----------------------------------------------

Two faults of the RTL were found after layout: a record that waited in the
output FIFO left late while ``defect_ready`` was high (O1), and BVALID and
RVALID stayed high in the first cycle of an AXI reset (O2). Their changes
were read by a reader who got only the specification and the change, worked
cases through them and simulated the output FIFO alone. That reading found
O3 to O6 in the first form of the AXI change, which was then reworked. It
ran 22 random runs of 400,000 cycles on the output FIFO alone (records
through a model of the retire pipeline, seven ``defect_ready`` patterns,
stalls up to an output count of 512, core resets), checking order, loss,
the ideal leave cycle, the output count and every capture and staging load,
with no violation, and a bounded proof of a narrowed copy of the FIFO to 19
cycles from reset without a counterexample, stopped at its time limit.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 35 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Two clusters retired in cycles n and n + 1, ``defect_ready`` low in
       cycle n + 8 alone. The first record was shown from n + 8, the second
       only in n + 13, because it went through the FIFO's write and read.
       Under traffic every later record took that path too, 12 cycles after
       retirement instead of 8, and with QUEUE_ENTRIES 16 clusters took 16
       cycles from expiry against 14.
     - serious
     - A record that finds no unread record in the FIFO joins the staging
       queue directly, behind the records staged and in flight, and the queue
       has four entries. A record is shown 8 cycles after its retirement or
       in the cycle after the record ahead of it is taken.
     - ``make output-wait``: 23,190 records at QUEUE_ENTRIES 8 and 16, none
       late; ``make output-wait-test`` fails the old rule
   * - O2
     - A write and a read answered with BREADY and RREADY low, then an AXI
       reset. BVALID and RVALID stayed high in the cycle that starts at the
       first edge that samples the reset.
     - serious
     - The five ready and valid ports are copies of the slave's registers
       that clear from a port reset chain asserting with the pin.
     - ``make axi-reset``: 60 resets; ``make axi-reset-test`` fails the
       timed clear
   * - O3
     - First form of the O2 change, with the slave's own ready and valid
       registers cleared by the pin. A write held behind a waiting B: BVALID
       fell with the pin, so the held write was passed to the core at the
       first edge of the reset and performed, where the specification says
       it is forgotten.
     - serious
     - The registers keep the timed clear and feed every decision of the
       slave, and only their port copies take the port reset.
     - ``make axi-reset``, whose resets with a write response pending hold a
       second write to ``GAIN_0``; the first form failed it
   * - O4
     - First form of the O2 change. AWREADY and WREADY, cleared by the pin,
       enabled the write address and data registers and the write request,
       so a reset pin falling near an edge could change an address that the
       core samples, the hazard of R12.
     - serious
     - As O3. No signal that the pin clears reaches a register that the core
       samples.
     - Reading of the reworked RTL
   * - O5
     - The text claimed that the ready outputs load only zeros while the two
       reset chains release one cycle apart. They load 1 at the edge at which
       the other registers leave reset.
     - minor
     - Each ready, in the register and in its copy, waits at its input for
       both resets to end, and the specification states it.
     - Reading
   * - O6
     - Scan stitching kept the reset chains' first stages off scan outputs,
       but not the new chain's.
     - minor
     - The port reset's first stage is added to the list.
     - Scan stitching stage report
   * - O7
     - Reworked form of the O2 change. A write held behind a waiting B, and
       BREADY raised in the cycle in which ``s_axi_aresetn`` fell. BVALID
       fell with the pin, so the master saw no B handshake at the first edge
       of the reset, but the slave counted BREADY against its internal valid
       register and passed the held write, which the core performed. Reads
       alike.
     - serious
     - The five port registers take the port reset at their D inputs
       instead of as a clear, so they fall just after the first edge that
       samples the reset, and the slave counts BREADY and RREADY against the
       BVALID and RVALID registers. Its handshakes are the master's, and the
       pin reaches the registers that the core samples only through a port
       register. Two intermediate forms, a register on ``clk`` and a register
       on ``s_axi_aclk`` clearing the ports, were read and dropped, since the
       first moved the ports inside the AXI output budget and the second
       drove them through an untimed clear path. The ports and the timed
       chain still sample the pin through different paths, so a pin falling
       within about the port chain's clear delay of an edge can reach them an
       edge apart. The Interface specification states the outcome.
     - ``make axi-held`` (writes and reads, QUEUE_ENTRIES 8 and 16, pin at
       six points of the cycle before the reset's first edge, BREADY and
       RREADY rising before and after that edge); ``make axi-held-test``
       fails the earlier form

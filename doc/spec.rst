Scatter fusion block: specification
===================================

``scatter_fusion`` is the multi-channel scatter fusion and defect sizing block
of the wafer-inspection defect processor. It takes scatter events from six
collector channels, lines them up in spiral-scan order, groups coincident
events into clusters and turns each finished cluster into one sized defect
record for the defect-map writer. It is one flat level on IHP SG13G2, clocked
at 120 MHz, with nine SRAM macros. From release 3.0 the same layout also
serves a 125 MHz grade (see Clocks and port budgets by grade). What is
seen at the ports and registers is
given in the Interface specification. This document covers the structure,
the budgets and the physical plan.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 12 63

   * - Module
     - Copies
     - Function
   * - ``scatter_fusion``
     - 1
     - Top level. Instantiates the units, ties ``scan_out`` low
   * - ``reset_synchronizer``
     - 2
     - Reset sequencing for the core (five stages) and the AXI slave (two stages), and the
       AXI slave's port reset (two stages, cleared by the pin)
   * - ``slot_timer``
     - 1
     - Phase, slot number and tag counter
   * - ``channel_delay_line``
     - 6
     - Arrival register, 512x64 SRAM delay line, DOUT capture, four-entry head FIFO
   * - ``merge_tree``
     - 1
     - Oldest-head selection into the merge register, scan slot and tag freeze
   * - ``match_queue``
     - 1
     - QUEUE_ENTRIES cluster entries, compare, select and update in one cycle, retire port
   * - ``defect_sizer``
     - 1
     - Gain multiply, sum, segment, calibration read, interpolation and bin
   * - ``output_fifo``
     - 1
     - 512-record FIFO in two 512x32 two-port SRAMs, staging queue with the output register, output count
   * - ``control_registers``
     - 1
     - Core-domain register file, counters, calibration access
   * - ``axi_lite_slave``
     - 1
     - AXI4-Lite handshakes and response registers on ``s_axi_aclk``
   * - ``sram_512x64``, ``sram_256x48``, ``sram_512x32_dual``
     - 6, 1, 2
     - Macro wrappers. They tie BIST inputs off, the bit masks high and
       A_DLY/B_DLY to 1, and hold MEN low while ``scan_en`` is high

Clock gates are inserted by synthesis on register banks with a shared enable,
so the RTL has no clock gate of its own (see Clock gating).

Reset sequencing
----------------

``reset_synchronizer`` is a chain of flip-flops without reset, clocked by its
domain's clock, fed by the reset pin. Its output ``request_n`` is the second
stage and ``reset_n`` the last stage. With ``scan_mode`` high both outputs
follow the pin directly, so the resets are controllable in test.

The core uses five stages. Its ``request_n`` (second stage) forces every SRAM
enable to 0 and tells the AXI slave that the core is going into reset. The
delay-line and FIFO enable registers load 0, and the calibration SRAM's enable
is gated directly. Its ``reset_n`` (fifth stage) drives the asynchronous clear
of every core register except the address and data registers of the
delay-line and FIFO SRAMs, which have no reset. Assertion and release both come from a register, so both are timed
(recovery and removal). The slave sees the core in reset while either output is
low. The AXI slave uses two stages and only ``reset_n`` for every register that
the core samples and for its holding registers.

The AXI protocol wants BVALID and RVALID low throughout a reset, and a chain
that asserts in step with the clock keeps them high in the cycle that starts
at the first edge that samples the reset. So a second chain of two stages, the
port reset, is cleared straight from ``s_axi_aresetn`` and loads 1 at each
edge. Its output falls with the pin and rises at the same edge as the slave's
``reset_n``. The five port registers AWREADY, WREADY, ARREADY, BVALID and
RVALID take it at their D inputs beside their timed clear, so they fall just
after the first edge that samples the reset and change only at clock edges.
Each ready thereby waits for both resets to end, even when the pin rises so
near an edge that the chains release one cycle apart.

BVALID and RVALID have internal valid registers beside them, with the same
input but without the port reset, which keep a response waiting until the
timed clear. The slave takes a response as handshaken only when BREADY or
RREADY meets the port register, so its handshakes are the ones that the master
sees, and a request held behind a response is passed only at a handshake that
the master saw. A response that the port reset hides stays waiting inside, so
the request behind it is not passed and is forgotten at the timed clear. The
registers that the core samples keep the timed clear, and the pin reaches them
only through the port chain and a port register, a clocked stage that has
the rest of the ``s_axi_aclk`` period to settle (R12 of the design review).
The port registers and the timed chain sample the pin through different
paths, so a pin falling within about the port chain's clear delay of an edge
can reach the two an edge apart, and the Interface specification's AXI reset
section states what follows. In scan mode the chains are bypassed and the pin
clears the slave directly.

Clock domain crossing
---------------------

``s_axi_aclk`` is ``clk`` divided by two with aligned rising edges, so the
register interface crosses between the domains without synchronizers, and the
paths are timed by the constraints. The crossing is a four-phase handshake on
levels, which works for any phase of ``s_axi_aclk`` against ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Signal
     - From
     - Meaning
   * - ``write_request``, ``write_address[11:0]``, ``write_data[31:0]``, ``write_strobe[3:0]``
     - slave
     - Raised at the ``s_axi_aclk`` edge at which the slave holds both AW and W,
       lowered at the edge at which it sees ``write_done``
   * - ``write_done``, ``write_error``
     - core
     - Raised at the ``clk`` edge at which the write is performed, lowered at
       the first ``clk`` edge at which ``write_request`` is seen low
   * - ``read_request``, ``read_address[11:0]``
     - slave
     - As for writes, from the AR handshake edge
   * - ``read_done``, ``read_error``, ``read_data[31:0]``
     - core
     - As for writes
   * - ``core_in_reset``
     - core
     - Core reset pending or active

The slave raises a request only while the matching ``done`` is low, and holds
address and data stable while the request is high. The core performs a request
that it sees high with ``done`` low, one per cycle, a write before a read. In
reset, the slave answers each raised request with SLVERR without waiting for
``done``.

Channel delay line
------------------

Each channel has one 512x64 single-port SRAM whose port follows a fixed
schedule within each slot of eight cycles, so it is never asked twice in one
cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Phase
     - Step (registers loaded at the end of the cycle)
   * - 0 to 7
     - An arriving event is held in the arrival register. A second one in the
       slot is dropped.
   * - 7
     - The SRAM input registers load a write of the slot's word (the held
       event, the event arriving in this cycle, or an empty word) at address
       slot[8:0]. The arrival register is emptied.
   * - 0
     - The SRAM samples the write. The input registers load a read at address
       (slot − offset)[8:0], marked valid when the fill counter is at least
       the offset.
   * - 1
     - The SRAM samples the read.
   * - 2
     - DOUT is loaded into the capture register, with no logic in between.
   * - 3
     - A captured word with nonzero width enters the head FIFO with the tag
       counter as its aligned slot, or is dropped when the FIFO is full or the
       tag counter is frozen.

The fill counter counts slot writes since the channel was enabled or reset and
stops at 511. A disabled channel makes no SRAM access, empties its arrival
register and clears its fill counter.

Merge tree
----------

The merge register takes the oldest head event whenever it is empty or the
queue takes its event, ties to the lower channel. Fronts are ordered pairwise
by the signed difference of their tags. Every held tag lies within 16,384
slots of the tag counter because of the tag freeze, so this order equals the
order by (T − tag) mod 65536 that the interface defines, and it needs one
carry chain and no subtraction from the tag counter. All fifteen pairs of
fronts, and the merge register against each front, are compared side by side,
so one comparator stands between the head registers and the merge register,
and the merge event is an AND-OR of one-hot selects.

The same matrix gives the oldest held tag. The scan slot register takes it
when A >= 2, and T − 2 otherwise. A >= 2 is found beside the matrix by testing
whether a held tag equals T or T − 1, so the scan slot needs no subtraction in
series with the matrix. The freeze flag is registered from T minus the oldest
held tag. An event in a DOUT capture register is never older than the read
slot, so it cannot set the scan slot and is left out. In cycle 0 the scan slot
register holds its reset value, which no entry can see because the queue is
empty.

Matching queue
--------------

The matching queue is the block's timing loop: the event in the merge register
is compared with every entry, one entry is selected and updated, and the next
event must see the update. Each test in that loop is one magnitude compare,
because every entry stores what the compare needs at the time it is written:

* the angle window as a circular interval [ref − window, ref + window] mod
  65536 with a wrap flag, tested by two compares side by side (the window is
  below 32768, so this equals the distance test);
* the radius window as a lower bound (19-bit signed) and an upper bound, tested
  by two compares side by side;
* a deadline, latest + retire age mod 65536, so that the age test is the sign
  of merge tag − deadline. The retire age is locked while any entry is open,
  and merge tag − latest stays below 16,384 + 256, so this equals the
  interface's test.

Every compare in the loop is written as a prefix network over the bits, since
the mapped operators came out as chains across them. The amplitude test of a
join compares the event's amplitude with all six amplitudes that the entry
holds, and the event's channel then selects one result, so that no compare
waits for the channel decode and its broadcast to the entries.

Each entry also keeps its reference angle and radius for the retire port, and
its latest slot, which the victim ranking and the expiry compare use outside
the loop. The lowest free entry is registered, with its next value prepared
for both outcomes of the match and chosen by one late multiplexer.

The victim candidates are computed every cycle from the registered entries
(expired first, then the oldest latest slot, then the lower number) with a
full matrix of pairwise comparisons, and registered as one-hot first and
second candidates, together with the one-hot of the entry written in that
cycle. In the next cycle the victim is the first candidate unless it is that
entry. Free entries are ranked too, which changes nothing: a victim is needed
only when no entry is free, and the only entry that can have been free in the
previous cycle is the one written then. The retire port carries both
candidates, the victim and the next expired entry, each selected from the
registered entries. The next expired entry is the lowest-numbered one expired
by age, or with none of those the lowest-numbered one expired by a flush, told
apart by a registered flushed bit per entry. A flush sets that bit only on an
entry that is valid, not expired and not expiring by age in the same cycle, so
the age wins when both expire an entry at one edge. The age test is the one
that already feeds the expired bit, and the retire choice still reads
registers alone. The sizer holds both in cycle n
whenever a retire is possible from the registered state alone (an event waits
and no entry is free, or an entry has expired and the output path has room),
and a register of the victim bit chooses between them in cycle n+1. The match
result thus reaches the victim bit, the sizer's valid bit and the output
count, and no wide multiplexer or clock gate enable. The output count forms
count + 1 and count − 1 from its register, and the retire decision only
selects.

Sizer and output path
---------------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step, for a cluster retired in cycle n
   * - n
     - Both retire candidates and the victim bit are loaded into the sizer's first registers
   * - n+1
     - The victim bit selects the cluster. Six 16 x 16 partial-product arrays, reduced by
       carry-save adders to four rows
   * - n+2
     - Carry-save reduction to two rows and the final 35-bit addition
   * - n+3
     - Leading-one search, segment and the normalized sum x. The calibration
       SRAM samples {recipe, segment} at the end of this cycle, so the macro's
       input latch is the address register
   * - n+4
     - Calibration DOUT is loaded into its capture register at the macro edge
   * - n+5
     - x − offset and the carry-save sum of slope x (x − offset) and 256 x base,
       down to four rows
   * - n+6
     - Last carry-save levels, final addition and the division by 256
   * - n+7
     - Limit to 0 to 65535, bin, record assembly. The record is loaded into the output
       register, or written into the output FIFO
   * - n+8
     - ``defect_valid``

That is eight cycles from the retire port to ``defect_valid``. At most six
clusters expire together, those opened in one slot, and from the first cycle E
in which they are expired they leave one per cycle. A victim retired in cycle
E is chosen from the state of cycle E − 1, in which the six are the oldest
clusters of the queue, so the victim is always one of them. The six therefore
leave in cycles E to E + 5, and the last record reaches ``defect_valid`` 13
cycles after expiry. The bound of 14 holds in that case with one cycle to
spare.

The directed retire-bound test (``make retire-bound``) measures that case at
the ports. Its 26 rounds at retire ages 0 to 3 send an event that finds no
match and no free entry in each of the cycles E − 5 to E, and the worst record
comes 13 cycles after expiry. The locked bench's ``coexpiry`` run also shows
13 (sign-off run 16). In every round each record appears exactly eight cycles
after its retirement. A copy of the RTL with one more sizer register shows 14
cycles, still within the bound, and fails that check, and ``make
retire-bound-test`` passes only when it does.

A flush next to the expiry cycle expires the open entries that have not
expired by age. While expired entries left in entry order, flushed entries
numbered below some of the six left ahead of them, which delayed the last of
the six to cycle E + 7 and its record to 15 cycles after expiry (G6 of the
design review). The same happened when the flush fell in cycle E − 1, at the
edge at which the age expires the six, if the flush marked them as flushed
(G6a). The Interface specification, section Output path, exempts from its
latency bound only the clusters that the flush itself expires. From release
3.0 entries expired by age leave ahead of flushed ones, and an entry that its
age expires in the flush cycle counts as expired by age. ``make
retire-bound-flush`` runs one round for each flush cycle from E − 2 to E + 4.
A flush in E − 2 comes before the age test holds and expires all eight, and
from E − 1 to E + 4 the six show at 8 to 13 cycles after expiry.

The adders of the sizer are written as Kogge-Stone carry networks and the
leading-one search as a log-depth scan. They were written that way while
synthesis mapped plain additions to ripple chains of 4 to 5 ns at the slow
corner. Synthesis now maps every plain addition to a Sklansky prefix adder,
and the written networks stay as they are. A calibration access from the register
file uses the SRAM in a cycle in which no cluster is in cycle n+3. The output FIFO writes on port A of both two-port
SRAMs and reads on port B, with B_DOUT loaded into capture registers at the
macro edge. A staging queue of four entries, the output register and three
prefetch entries, stands ahead of the link. A record that finds no unread
record in the FIFO goes straight into the staging queue, at the place behind
every record already staged or still in the read pipeline, and the places of
reads in flight stay empty until their records return. Only a record that
finds no place there is written into the FIFO. Such a record has four records
ahead of it, which cover the five cycles of its write, read and capture, and
reads are issued ahead while the staging queue and the capture register have
room. So records leave one per cycle while ``defect_ready`` is high, and a
record is shown 8 cycles after its retirement as soon as the records ahead of
it have left.

Clock gating
~~~~~~~~~~~~

Synthesis puts an ``sg13g2_slgcp_1`` clock gate on each bank of registers that
share an enable. A gate is clocked about 0.45 ns before its registers and its
enable needs about 0.2 ns of setup, so a signal that arrives late in the cycle
must not reach an enable. Where a late signal decides whether a register
changes, the RTL forms the register's enable from registers and lets the late
signal select at the D inputs, written as and-or logic. In the output FIFO,
``defect_ready`` chooses load, shift or hold of the staging entries, and the
write and read issue signals, which depend on it, choose whether the
addresses and write data load.

The select is written as and-or logic only where it chooses between stored
values. In a counter, synthesis turns ``count + 1`` selected against
``count`` into an incrementer whose carry input is the select, so the late
signal ripples through every bit. A trial with the register file's defect
counter written that way placed at −3.85 ns, from ``defect_ready`` through a
32-bit carry chain. The defect counter and the output count therefore keep
the enables of release 2.0. Their gate enables met timing on release 2.0's
routed block at 8.0 ns.

Since release 3.0 synthesis inserts the gates right after the coarse pass,
ahead of fine synthesis. The fine pass merges a select written as and-or logic
back into a flip-flop's enable, so gates inserted after it would take the late
select as their enable again. Synthesis of release 2.0's RTL gave 152 gates in
the old order and 160 in the new one. Release 3.0's RTL gives 158 gates and
49,763 cells, against 48,925 cells for release 2.0's RTL in the old order
(path table run 1 of the 125 MHz grade).

SRAM timing budgets
-------------------

At the slow corner the kit's Liberty gives a clock-to-DOUT time of 6.42 to
6.73 ns for the 512x64, 6.56 to 6.86 ns for the two-port 512x32 and 5.26 to
5.43 ns for the 256x48 macro, over its range of clock slew and load. The timer
applies the 5% late derate to the SRAM's delay as to any cell, so 6.86 ns
becomes 7.20 ns. A read path also carries 0.25 ns of setup uncertainty and the
setup of its capture register. For ``sg13g2_sdfrbpq_1`` the slow Liberty gives
0.30 to 0.36 ns of setup at D with data and clock transitions up to 0.1 ns, as
on these paths, and about 0.2 ns only with clock transitions near 0.5 ns. The
table counts 0.32 ns, and gives what is left of the period for wire and clock
skew at the worst and best table entry of each macro.

.. list-table:: Read budget at slow, worst / best table entry (ns)
   :header-rows: 1
   :widths: 22 16 16 16 15 15

   * - Macro
     - Clock to DOUT
     - With derate
     - Left at 8.333
     - Left at 8.0
     - Left at 7.5
   * - 512x64 (delay lines)
     - 6.73 / 6.42
     - 7.07 / 6.74
     - 0.70 / 1.02
     - 0.36 / 0.69
     - −0.14 / 0.19
   * - 512x32 two-port (output FIFO)
     - 6.86 / 6.56
     - 7.20 / 6.89
     - 0.56 / 0.88
     - 0.23 / 0.54
     - −0.27 / 0.04
   * - 256x48 (calibration)
     - 5.43 / 5.26
     - 5.70 / 5.52
     - 2.06 / 2.24
     - 1.73 / 1.91
     - 1.23 / 1.41

Every DOUT bit therefore goes straight into a register placed at the macro
edge. At 8.0 ns (125 MHz) every entry leaves a margin, and the reads close
with the clock tree as it is. At 7.5 ns (133 MHz) the worst two-port entry is
0.27 ns short before any wire or skew, and release 2.0's output FIFO reads
lose another 0.15 ns from the placed block with ideal clocks to the routed
block (table below). Such a read would need its SRAM clock about 0.42 ns
ahead of its capture registers. The skew limit of 0.6 ns leaves 0.175 ns
beside the tree's present spread of 0.425 ns at slow (release 2.0, sign-off
run 16), so the faster grade stops at 125 MHz.

The read paths of release 2.0 were timed at 8.0 ns at slow, once on the
detailed placement of its RTL with ideal clocks and placement estimates, and
once on its routed block with extracted parasitics and the clock tree (path
table run 1 of the 125 MHz grade).

.. list-table:: Worst SRAM read slack at 8.0 ns, release 2.0 (ns)
   :header-rows: 1
   :widths: 40 30 30

   * - Macros
     - Placed, ideal clocks
     - Routed
   * - Delay lines, six 512x64
     - +0.655 to +0.657
     - +0.556 to +0.580
   * - Output FIFO, two 512x32 two-port
     - +0.507, +0.508
     - +0.354, +0.394
   * - Calibration, 256x48
     - +1.876
     - +1.829

No SRAM clock is advanced for the 125 MHz grade, so each SRAM's clock still
arrives within 0.1 ns of its capture registers. The budget of a read path
assumes that the SRAM and its capture register share one clock arrival. An
SRAM clock that came early would lend margin to the read but take the same
margin from the setup of the SRAM's input paths, which already carry the delay
cells of the macro's hold. The SRAM inputs need 0.3 to 1.4 ns of hold at the
slow corner and 0.5 ns at the fast one, which the flow meets with delay cells
in the pin channels. Where several SRAMs share an input net, such as the
channels' write and read enables after synthesis has merged their equal
logic, each SRAM gets a buffer of its own at its pins.

Clocks and port budgets by grade
--------------------------------

One layout is checked in two configurations, the 120 MHz part and the
125 MHz grade, each with its own sign-off configuration and limits. The 125 MHz grade shortens the functional clocks, and
``s_axi_aclk`` stays ``clk`` divided by two. In the functional mode each
interface keeps its share of the 120 MHz part's cycle, so its budget shrinks
with the period. Scan shift runs at 25 MHz with the 120 MHz part's budgets in
both grades. Every minimum input and output delay is 0, and the clock
uncertainties (0.25 ns setup and 0.05 ns hold within a clock, 0.40 ns and
0.20 ns between the clocks) are the same in both grades.

.. list-table:: Clocks and maximum port delays by grade and mode
   :header-rows: 1
   :widths: 31 23 23 23

   * - Item
     - 120 MHz part, ``func``
     - 125 MHz grade, ``func``
     - Both grades, ``shift``
   * - ``clk`` period
     - 8.333 ns (120 MHz)
     - 8.0 ns (125 MHz)
     - 40.0 ns (25 MHz)
   * - ``s_axi_aclk`` period
     - 16.667 ns (60 MHz)
     - 16.0 ns (62.5 MHz)
     - 40.0 ns (25 MHz)
   * - Channel inputs, input
     - 3.75 ns (45%)
     - 3.6 ns (45%)
     - 3.75 ns (9.4%)
   * - Defect link, input and output
     - 3.3 ns (39.6%)
     - 3.168 ns (39.6%)
     - 3.3 ns (8.25%)
   * - AXI4-Lite, input and output
     - 8.3 ns (49.8%)
     - 7.968 ns (49.8%)
     - 8.3 ns (20.75%)
   * - Scan on ``clk``, input and output
     - 2.083 ns (25%)
     - 2.0 ns (25%)
     - 10.0 ns (25%)
   * - Scan on ``s_axi_aclk`` (chain 7), input and output
     - 4.167 ns (25%)
     - 4.0 ns (25%)
     - 10.0 ns (25%)
   * - Reset pins, maximum delay
     - 8.333 ns ``rst_n``, 16.667 ns ``s_axi_aresetn``
     - 8.0 ns ``rst_n``, 16.0 ns ``s_axi_aresetn``
     - 40.0 ns each
   * - Constraints
     - ``flow/sdc/scatter_fusion.sdc``
     - ``flow/sdc/scatter_fusion_125.sdc``
     - ``flow/sdc/scatter_fusion_shift.sdc`` (120 MHz part),
       ``flow/sdc/scatter_fusion_125_shift.sdc`` (125 MHz grade)

Each share is of the period of the interface's clock. The four mode files
only name their grade and mode and source the shared constraints
(``flow/sdc/scatter_fusion_common.tcl``), where one table holds the core
period and the channel, defect link and AXI4-Lite budgets of each grade. The
scan budgets are a quarter of the period of their clock. The sign-off
configurations (``signoff/scatter_fusion.toml`` and
``signoff/scatter_fusion_125.toml``) time the same build against these modes
and their locked limits. Their workload power goals are 41 mW for the 120 MHz
part and 42.7 mW for the 125 MHz grade, 41 mW scaled by frequency.

The flow implements the block at the 125 MHz functional constraints from
synthesis to the ECO, and every timing stage reports both grades
(``reports/<stage>_grades.rpt``). A layout that meets 125 MHz at slow,
1.08 V and 125 C runs at 125 MHz on every die, so the grade is not a bin
sorted from release 2.0. It needs a new layout, release 3.0, whose 120 MHz
sign-off is a new release of the 120 MHz part. Release 3.0 is that layout
(sign-off run 21), and release 3.1 adds antenna diodes at the SRAM pins to it
(sign-off run 23). Release 2.0 (commit b5bc389, sign-off run 16) stays
buildable from its commit.

Size
----

The plan assumed about 31,000 placed cells, a third of them in the matching
queue at about 800 cells an entry. The first synthesis of the full RTL at
QUEUE_ENTRIES 12 gave 44,269 cells (0.686 mm2, ABC buffers left out). Mapped
alone, one queue entry takes about 1,800 cells, because each keeps six
amplitude slots with their compares and takes part in the pairwise victim
ranking, and the sizer's six 16 x 16 multipliers and interpolation take about
13,000 cells. Every value in the accepted range of 8 to 16 entries therefore
lies above the planned size, and QUEUE_ENTRIES is 8, the value nearest to it.
At 8 entries synthesis gives about 37,000 cells and placement about 41,000.
The block's size is corrected to about 47,000 placed cells before the clock
tree (2,446 of them tie cells that split the constant nets), and about 50,000
with the clock tree and hold repair. The routed block of sign-off run 12
(release 1.3) has 54,652 cells, 550 of them spare cells. The queue still holds more than the six clusters that one slot
can open, so the entry count does not limit the event rate (victim retirement
keeps the queue ready).

Physical plan
-------------

The outline is a rectangle 1.5 times wider than tall, sized so that the
synthesized standard cells plus the 1.273 mm2 of macros fill 52% of the core,
the keep-out included. It was fixed at RTL freeze from the freeze netlist
(37,956 cells, 608,953 um2 of standard cells and 1,272,765 um2 of SRAMs), so
the core is (0.609 + 1.273) / 0.52 = 3.619 mm2, which at 1.5:1 is 2,329.44
by 1,553.58 um after snapping to the site and row grid (0.48 by 3.78 um),
inside a die of 2,360.16 by 1,583.82 um (3,738,054 um2). The flow takes these
sizes as settings and reports the utilization that a later netlist would give
them. That is taller than the 1,470 um that the west column of three
SRAM pairs needs (3 x 462.7 + 2 x 20 um plus margins), so the plan's fallback
for a short core is not used. The six delay-line SRAMs stand in a west column of three
face-to-face pairs with 80 um pin channels, the calibration SRAM in the
north-east corner facing south, and the two FIFO SRAMs face to face against
the east edge above the 200 x 200 um keep-out at the south-east corner. The
floorplan and flow sections of the design plan give the grid, layers and pins.

Signal wires use Metal2 to TopMetal1, and clock nets above their leaves use
Metal4 and Metal5 only. TopMetal1 carries the power straps and the block's
supply pins and is the only layer on which signals cross the macro column
upright. Metal4 over the SRAMs, and 1 um beyond their outlines, is blocked for
routing. TopMetal2 is left to the chip.

Every third Metal5 track between two straps is reserved for the chip. A
TopVia1 pad is 0.62 um square, so centred on either free track beside a
reserved track it would lie 0.01 um from the reserved wire. The block's
Metal5 routing tracks therefore lie midway between the two free tracks of
each group, one every 1.26 um, where wires and TopVia1 pads clear both
reserved tracks by 0.22 um.

The SRAMs of the macro column block Metal1 to Metal4, so a clock trunk, which
stays on Metal4 and Metal5, cannot run upright across them. The sinks of
``clk`` beside the column are therefore grouped in bands, one for each space
between two SRAMs, and the rest of the core forms a north and a south band.
Each band has a tree of its own, and a clock gate whose registers lie in two
bands has a copy in each. Feed buffers from the ``clk`` port reach a root
buffer at the column's east edge, at mid-height. The column band at the
root's height hangs on the root, and the others on two spine buffers, one for
the bands south of the root and one for those north of it. The root also
feeds the two east bands. Each gate copy clocks at most sixteen
registers within 300 um (width plus height), and drives each cluster of at
most eight of them through one buffer at its centre (``sg13g2_buf_8`` for
more than four registers, else ``sg13g2_buf_4``) instead of a tree of its own.
The band trees are built of ``sg13g2_buf_8`` alone, from their roots to their
leaf clusters. Within each band the free registers' tree is delayed to the
gated registers' mean arrival, and the bands are then delayed to the latest
band, with buffers measured in rounds on the placement's estimates. A gate's
leaf cluster that still comes more than 0.15 ns before the mean register
arrival gets delay buffers at its buffer's input.

The ``s_axi_aclk`` tree is balanced to ``clk``'s mean plus 0.30 ns on the
placement's estimates, which puts its registers about 0.17 ns above ``clk``'s
mean once routed. Its tree is a short chain at the north edge, so the chip's
wires on the reserved Metal5 tracks barely move it, while they delay ``clk``
by 0.36 to 0.49 ns. At equal means it fell below ``clk``'s spread in the
chip's context. With the offset it stays inside that spread both with and
without the chip's wires, and the crossing between the two clocks is timed
with the offset in place.

The trunk nets, from each clock port to the last buffer level, are routed
before any other net and alone, with the router held to Metal4 and Metal5, so
that each pin is reached by a via stack. A via stack cannot land under a
Metal4 supply strap, so the clock tree stage keeps every clock pin of the
tree's buffers and gates at least 0.6 um from the straps and from the SRAMs'
Metal4 halo, moving a cell along its row where needed. While the route stage
routes the other nets, the trunk wires stand as obstructions and the trunk
nets are left out of routing.

The ECO routes the nets of the cells that it changes without that hold, since
its router stopped (DRT-0053) when held nets were carried from one of its calls
to the next. Its router may then tear up a trunk net near its work and route
it again on any layer. Two stages of their own sessions follow. The trunk
repair stage finds every trunk net with wire off Metal4 and Metal5 beyond pin
access, removes its wires, holds every other net as obstructions, and routes
those trunk nets again on Metal4 and Metal5 alone. The route repair stage then
holds the trunk nets, checks the whole block with the router, and routes the
other nets at its markers again around them.

The ECO repairs setup at the slow corner in the chip's context, as
``make chip-context`` times it: the routed block is extracted twice, with the
chip's TopMetal2 at 70% and without and with a chip wire on every reserved
Metal5 track, and the chip wires' capacitance is counted twice. The routed
block has no fill at that point, so the fill is left out. Hold is repaired
at the fast corner on the plain extraction, and the ECO's later rounds of
setup recovery use the plain extraction too.

The clock trees are built to an insertion delay of at most 2.7 ns and a skew
of at most 0.6 ns at every corner and in both modes. Skew is the spread of
clock arrival over the sinks of both trees together, the register clock pins
and the SRAM clock pins. A clock gate's clock input is a node inside the tree,
not a sink. It is clocked earlier than its own registers by the gate and any
buffers below it, and that early arrival is judged by the timer's clock
gating setup and hold checks. The clock report gives the spread with the gate
inputs included for information.

Spare cells
-----------

The block carries a pool of spare cells, so that a fault found after tape-out
can be mended by a change of metal and vias alone. The pool is placed by the
detailed placement stage, after global placement and repair, as clusters of
cells named ``spare_NNN_CELL``. Their inputs are tied low through tie cells of
their own cluster (``spare_NNN_tieK`` driving net ``spare_NNN_lowK``, at most
eight inputs each, the Liberty fanout limit), their outputs are open, and
every spare cell and tie net is dont_touch, so that no later repair uses or
moves them beyond legalization. They are padded like any other cell and lie
outside the keep-out. The spare flip-flops' clock pins are tied low as well,
because a dont_touch flip-flop on a clock net stops the tree builder, so a
change that uses one also connects its clock. ``get_cells spare_*`` finds the
whole pool.

.. list-table:: Spare cluster kinds
   :header-rows: 1

   * - Kind
     - Cells
     - Where
   * - base
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``
     - on a square grid of 200 um over the standard-cell area, and at the
       same pitch along the middle of each pin channel, each gap between
       back-to-back SRAM pairs and the strip west of the macro column
   * - dense
     - ``sg13g2_inv_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``,
       ``sg13g2_xor2_1``, ``sg13g2_buf_2``, ``sg13g2_dlygate4sd3_1``,
       ``sg13g2_sdfrbpq_1``
     - at the centre of each grid square that holds at least 50 registers of
       the register file, the AXI4-Lite slave, the matching queue, the sizer
       or the output FIFO

A grid point that falls on an SRAM or the keep-out moves to the nearest row
within half a pitch. A cluster with no register within 150 um is left out,
and the stage fails if any register lies more than 150 um in a straight line
from the nearest cluster. On a 200 um grid the farthest point of a square is
141 um from its nearest corner, which leaves room for the points that move
off the SRAMs.

The size follows from what a metal fix needs. A fix after tape-out is
usually a handful to a few tens of gates next to the logic that it changes,
so every register needs the universal gates within reach, and the units that
hold the programmable behaviour and the interfaces need the richer set. The
NAND, NOR and AOI gates of a base cluster build any small function, and with
tied inputs an inverter. A dense cluster adds an inverter, an OAI, a
multiplexer for a new read path or select, an XOR for a compare, a buffer and
a delay cell for a timing repair, and a scan flip-flop for new state. Placed
at that reach, the pool comes to about 1% of the logic cells. It costs
leakage alone, since every input is tied, and a fraction of a percent of the
standard-cell area.

In release 2.0 (sign-off run 15) the pool holds 101 clusters, 77 base and 24
dense, with 399 gates and 125 tie cells, and every register has a cluster
within 143.8 um. In release 1.3 (sign-off run 12) it held 105 clusters with
419 gates (1.06% of the 39,558 logic cells) and 131 tie cells in 6,352 um2,
and the spare cells leaked 0.07 uW at the typical corner. The integration
notes list the clusters with their places.

Changes after RTL freeze
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Release
     - Change
     - Reason
   * - 2.0
     - ``STATUS`` bit 3 (output high, output count 384 or more) and bit 4
       (output full, output count 512)
     - This is the function of metal-only ECO 1 in release 1.4, made there
       from spare cells and reviewed in E1 to E10 of the design review.
       Release 2.0 is a new mask set, so the function moves into the RTL and
       the spare cells return to the pool. Bit 4 is written as a compare of
       the output count with 512, which for a 10-bit count is exactly its
       bit 9, the form that ECO 1 used. An equivalence proof of the register
       file against release 1.4's patched RTL (Yosys ``equiv_induct``)
       passed, and failed as it should on a copy with an equality compare.
   * - 3.0
     - The output FIFO's staging entries, write address and data and read
       address are clocked through gates whose enables come from registers
       (a record staged, captured or arriving, and a non-empty FIFO).
       ``defect_ready`` selects load, shift or hold at the D inputs.
       Synthesis inserts the clock gates after the coarse pass (see Clock
       gating).
     - On release 2.0's routed block timed at 8.0 ns, ``defect_ready`` into
       the enable of clock gate ``_83337_`` (a staging entry bank) had
       −0.152 ns of slack, and the block's 7 failing endpoints were all
       gate enables (path table run 1 of the 125 MHz grade). The same path
       has +0.049 ns at 120 MHz (sign-off run 16). Each gate is clocked about
       0.45 ns before its registers, so a path into its enable has that much
       less time than one into the registers' D inputs, and the enable needs
       0.2 ns of setup. Cycle behaviour is unchanged. A Yosys equivalence proof of the whole block against
       release 2.0's RTL (``make equiv-release``: ``equiv_make`` and
       ``equiv_simple -seq 1`` with registers matched by name) proved all
       27,423 equivalence cells, and the locked bench passes unchanged.
   * - 3.0
     - Retire order. Among the valid expired entries the retire port takes
       the lowest-numbered one expired by age, and only when there is none
       the lowest-numbered one expired by a flush. Each queue entry has a
       flushed bit, set when a flush expires the entry while it is not yet
       expired and its age test is false in the flush cycle, and cleared when
       the entry opens or leaves. An entry that the age and a flush expire at
       the same edge is thus expired by age. The choice reads registers
       alone. Victim choice, matching and expiry are unchanged.
     - A flush issued in the expiry cycle E expired lower-numbered open
       entries, which then left ahead of the clusters expired by age, and
       the last of six reached ``defect_valid`` 15 cycles after expiry
       against the bound of 14 (G6 of the design review). A flush in cycle
       E − 1 did the same when it marked the six as flushed (G6a). The
       directed test's flush rounds, with the flush in each cycle from
       E − 2 to E + 4, now show at most 13 cycles (``make
       retire-bound-flush``), and the rounds without a flush stay at 13.
       The two orders differ only
       after a flush, so the equivalence proof against release 2.0's RTL now
       holds the matching queue's flush input at 0 in both designs and
       proves 27,421 equivalence cells. The register file's flush pulse,
       which only the queue reads, drops out of it. The locked bench passes
       with either order, so the order after a flush is covered by the
       directed test alone.
   * - 3.0
     - Output FIFO staging. A record that finds no unread record in the
       FIFO joins the staging queue directly, at the place behind every
       record staged or in the read pipeline, and the queue has four
       entries instead of three (see Sizer and output path).
     - A record went to the output register only when the FIFO, its read
       pipeline and the first prefetch entry were empty, and otherwise took
       the FIFO's write and read. So after any stall of the writer, however
       short, records kept taking that path, reached ``defect_valid`` 12
       cycles after their retirement instead of 8, and left the link idle for
       up to three cycles while they waited. With QUEUE_ENTRIES 16 clusters
       expiring well after the stall took 16 cycles against the bound of 14.
       ``make output-wait`` covers both cases. The output FIFO is a black
       box in the equivalence proof against release 2.0 from this change
       on.
   * - 3.0
     - AXI port reset. AWREADY, WREADY, ARREADY, BVALID and RVALID are
       registers that take a port reset at their D inputs, from a second
       two-stage chain whose flip-flops are cleared by ``s_axi_aresetn``, and
       BVALID and RVALID have internal valid registers beside them (see Reset
       sequencing). The slave takes BREADY and RREADY only against the port
       registers.
     - The AXI protocol specification (section Reset) wants BVALID and
       RVALID low during reset. With the timed clear they stayed high in the
       ``s_axi_aclk`` cycle that starts at the first edge sampling the reset.
       ``make axi-reset`` covers it. A first form cleared the ports
       asynchronously from the chain and kept the handshakes on the internal
       registers, so a master that raised BREADY in the cycle in which the
       pin fell saw no B handshake at the first edge of the reset, while the
       slave counted one and passed the write held behind it, which the core
       then performed (O7 of the design review). Reads alike. Taking the
       handshake from ports cleared by the pin would have put an
       asynchronous clear into the D input of ``write_request`` and
       ``read_request``, which the core samples (R12). With the port reset
       at D, the ports change only at edges, a held request is passed at the
       edge of the handshake as the locked bench checks, and ``make
       axi-held`` covers the case for writes and reads at QUEUE_ENTRIES 8 and
       16. The equivalence proof holds the port reset inactive in the design
       under test, which merges each valid copy with its register.

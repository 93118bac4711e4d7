Scatter fusion block: interface specification
=============================================

This document gives everything that can be seen at the ports and registers of
``scatter_fusion``. It is written so that a testbench and a reference model can
be built from it alone. Cycle numbers are core (``clk``) cycles. "Cycle n"
is the interval that starts at a rising edge of ``clk``. A signal "presented in
cycle n" is sampled by the block at the edge that ends cycle n, and a register
"loaded at the end of cycle n" shows its new value from cycle n+1.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 14 50

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - Core clock, 120 MHz (8.333 ns)
   * - ``rst_n``
     - in
     - none
     - Core reset, active low, asynchronous at the pin. It passes the core's
       reset synchronizer and has no input delay or hold check, only a bound
       of one ``clk`` period from the pin to the synchronizer.
   * - ``s_axi_aclk``
     - in
     - 
     - AXI4-Lite clock, ``clk`` divided by two, rising edges aligned with ``clk``
   * - ``s_axi_aresetn``
     - in
     - none
     - AXI4-Lite reset, active low, asynchronous at the pin. It passes the
       slave's reset synchronizer and has no input delay or hold check, only a
       bound of one ``s_axi_aclk`` period from the pin to the synchronizer.
   * - ``chC_valid``, ``chC_data[63:0]``
     - in
     - ``clk``
     - Event bus of channel C (C = 0 wide, 1 narrow, 2 to 5 azimuthal 0 to 3), valid only
   * - ``defect_valid``, ``defect_data[63:0]``
     - out
     - ``clk``
     - Defect record link to the defect-map writer
   * - ``defect_ready``
     - in
     - ``clk``
     - Writer can take a record
   * - ``s_axi_*``
     - 
     - ``s_axi_aclk``
     - AXI4-Lite slave, 12-bit address, 32-bit data (AW, W, B, AR and R channels, no PROT)
   * - ``scan_en``
     - in
     - ``clk``
     - Scan shift enable, 0 in functional operation
   * - ``scan_mode``
     - in
     - ``clk``
     - Test mode, 0 in functional operation. At 1 it bypasses the reset synchronizers
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - ``clk``, bit 7 ``s_axi_aclk``
     - Scan chains. ``scan_out`` is 0 in the RTL, the chains are stitched in layout.
       Chains 0 to 6 shift on ``clk`` and chain 7 on ``s_axi_aclk``

Every input and output is timed against the clock named in the table. All
functional behaviour below assumes ``scan_en = 0`` and ``scan_mode = 0``.

Event record
------------

Each channel delivers at most one event per slot of eight cycles on a
valid-only bus. An event is a 64-bit word.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 63:48
     - angle
     - Spindle angle in 1/65536 turn, wraps
   * - 47:30
     - radius
     - Radius, unsigned
   * - 29:14
     - amplitude
     - Peak amplitude, unsigned
   * - 13:0
     - width
     - Pulse width in samples. A word with width 0 is not an event and is ignored without being counted

Defect record
-------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 63:48
     - size
     - Polystyrene-latex equivalent size, from the calibration (see Sizing)
   * - 47:45
     - bin
     - Number of size thresholds that the size reaches (0 to 7)
   * - 44:29
     - angle
     - Reference angle of the cluster (angle of its first event)
   * - 28:11
     - radius
     - Reference radius of the cluster (radius of its first event)
   * - 10:5
     - mask
     - Bit C set when channel C contributed an event
   * - 4
     - victim
     - 1 when the cluster was retired to make room for a new cluster
   * - 3:0
     - 
     - Always 0

Time base
---------

The core counts cycles from the end of its reset (see Resets). Cycle 0 is the
first cycle out of reset. In cycle n the phase is n mod 8 and the slot number
is floor(n / 8) mod 65536. A slot is eight cycles.

The block also keeps a 16-bit tag counter, which is what events and clusters
are stamped with. It is 0 in cycle 0 and increases by one at the end of every
phase-7 cycle, except in a cycle in which it is frozen (see Tag freeze). Without
a freeze, the tag counter equals the slot number.

Channels
--------

Arrival
~~~~~~~

An event presented on an enabled channel in cycle n belongs to the arrival
slot S = slot number of cycle n. A channel accepts one event per arrival slot.
A second event of the same channel in the same arrival slot is dropped and
counted in that channel's drop counter. Events presented on a disabled channel,
or while the core is in reset, are ignored and not counted.

Delay and alignment
~~~~~~~~~~~~~~~~~~~

Each channel delays its events by its offset O (1 to 511 slots). The event of
arrival slot S is read back in slot S + O. It is then stamped with the tag
counter's value in the phase-3 cycle of slot S + O, called its aligned slot,
and enters the channel's head FIFO at the end of that cycle. So, without a tag
freeze, an event of arrival slot S enters the head FIFO at the end of cycle
8(S + O) + 3 with aligned slot S + O, and can reach the merge register at the
end of cycle 8(S + O) + 4 at the earliest.

A read of a slot that was not written since the channel was last enabled (or
since reset) is empty. An event that the channel accepts in or after the cycle
that starts at the edge at which the ``CONTROL`` write enabling it is performed
always comes back while the channel stays enabled. A disabled channel reads
nothing, so events still in its delay line when it is disabled never reach the
queue. An event read back in slot S + O enters the head FIFO only if its
channel is enabled in both the phase-0 and the phase-3 cycle of that slot. A
channel disabled in either cycle loses the event without counting it. Events
already in the head FIFO or in the merge register when their channel is
disabled go on to the queue.

An event is dropped and counted instead of entering the head FIFO when, in its
entry cycle, the head FIFO holds four events and none leaves in that cycle, or
the tag counter is frozen. Each head FIFO keeps its events in order.

Merge
~~~~~

The merge register M holds at most one event with its aligned slot and channel
number. In every cycle in which M is empty, or the queue takes M, the oldest
head event is moved into M at the end of the cycle. Oldest means the largest
(T − tag) mod 65536 where T is the tag counter in that cycle. Ties go to the
lower channel number. Because every head FIFO is filled in slot order, events
reach the queue in nondecreasing aligned slot.

Two channels with events in the same slot therefore present them to the queue
in consecutive cycles, the lower channel first. Six channels at peak rate
present six events in cycles 8T+5 to 8T+10 of each slot T, and the heads are
empty again before the next slot's events arrive.

Matching queue
--------------

The queue holds up to QUEUE_ENTRIES open clusters (the register
``QUEUE_INFO`` reports the number, 8 in this design), numbered from 0. An
entry has a valid bit, an expired bit, a flushed bit, the reference angle and
radius, six 16-bit amplitude slots, a channel mask and the aligned slot of its
latest event. The queue takes M in cycle n whenever M holds an event and
there is room in the output path (see Output path), written ready(n).

Scan slot and expiry
~~~~~~~~~~~~~~~~~~~~

For every cycle let A be the largest (T − tag) mod 65536 over the events held
in the head FIFOs and in M, where T is the tag counter of that cycle (A = 0
when none is held). The scan slot of cycle n is T − max(2, A) computed with T
and A of cycle n − 1, so that it comes from a register. An entry that is valid
and not expired becomes expired at the end of cycle n when (scan slot − latest)
taken as a signed 16-bit number is greater than the retire age. Expiry is sticky, and an expired
entry takes no more events. A flush (register ``COMMAND``) expires every entry
that is valid in the flush cycle. The flushed bit is set only on an entry that
is valid and not expired in the flush cycle and whose age test above is false
in that cycle. An entry whose age test holds in the flush cycle is expired by
age, as it would be without the flush, and an entry expired before the flush
cycle stays expired by age. The flushed bit clears when the entry is retired
or opens a new cluster.

Matching
~~~~~~~~

When the queue takes M in cycle n, the event is compared with every entry that
is valid and not expired in that cycle. It matches an entry when all of these
hold:

* circular angle distance, min((a − r) mod 65536, (r − a) mod 65536), is at
  most the angle window;
* radius distance, abs(radius − reference radius), is at most the radius
  window;
* (aligned slot − latest) mod 65536 is at most the retire age.

The lowest-numbered matching entry takes the event. Its amplitude slot for the
event's channel keeps the larger of the old and new amplitude, the channel's
mask bit is set, and the latest slot becomes the event's aligned slot.

With no match, the event opens the lowest-numbered entry that is not valid.
The new cluster has the event's angle and radius as reference, its amplitude
in its channel's slot and zero in the others, and its channel alone in the
mask.

With no match and no free entry, a victim entry is retired through the retire
port in cycle n and the event opens a new cluster in that entry in the same
cycle. The victim is chosen from the state of cycle n − 1: entries are ranked
expired first, then by the oldest latest slot (largest (T − latest) mod 65536
with T of cycle n − 1), then by the lower number. The victim is the first
ranked entry unless that entry was written with an event at the end of cycle
n − 1, in which case it is the second ranked entry. The record of a victim has
its victim bit set.

Retirement
~~~~~~~~~~

At most one cluster leaves the queue per cycle, through the retire port. In
cycle n, when ready(n) holds and no victim is retired, one entry that is valid
and expired (as of cycle n) is retired. It is the lowest-numbered entry
expired by age, or when no entry is expired by age, the lowest-numbered entry
expired by a flush. A retired entry is free from cycle n + 1. An entry
written with an event in cycle n is not retired in cycle n.

Expiry update in one cycle uses the state before the cycle's event: an entry
that opens a new cluster in cycle n (allocation or victim) is valid and not
expired in cycle n + 1 even if a flush is in cycle n, and an entry that an
event joins in cycle n is expired by the flush in cycle n + 1 if a flush is in
cycle n.

With the writer ready, the scan slot advances by one slot every eight cycles,
and at most six entries share a latest slot and so expire together, first
expired in some cycle E. A victim retired in cycle E is chosen from the state
of cycle E − 1, in which these entries are the oldest in the queue, so the
victim is one of them. They therefore retire in cycles E to E + 5, each within
six cycles of expiring. A flush in cycle E − 1 leaves them expired by age, and
the entries that a flush expires retire after them.

Tag freeze
~~~~~~~~~~

In cycle n the tag counter is frozen when A of cycle n − 1, as defined under
Scan slot and expiry, is 16,384 or more. A frozen tag counter does not advance at the end of a phase-7
cycle, and every event that would enter a head FIFO in a frozen cycle is
dropped and counted. This keeps every slot comparison above within half the
counter's range through a writer stall of any length. After the stall, tags
lag the slot number by the frozen time, which changes nothing that can be
seen.

Sizing
------

Each retired cluster is sized from its six amplitude slots (amp[c], zero for a
channel not in the mask), the gains, the recipe, the calibration memory and
the size thresholds.

1. sum = the sum over c of amp[c] x gain[c], an unsigned 35-bit number.
2. Segment. Let v = sum[34:3]. When v = 0 the segment is 0. Otherwise, with p
   the position of the leading one of v (0 to 31), the segment is 2p plus the
   bit of v just below the leading one (0 when p = 0). The segment is 0 to 63.
3. x, a 16-bit normalized sum. With e the position of the leading one of sum,
   x = sum[e : e − 15] when e is 15 or more, and x = sum[15:0] otherwise.
4. The calibration word at address {recipe[1:0], segment[5:0]} holds offset in
   bits 15:0, slope in bits 31:16 and base in bits 47:32, all unsigned.
5. size = base + floor(slope x (x − offset) / 256), computed signed and then
   limited to 0 to 65535.
6. bin = the number of thresholds k (0 to 6) with size >= threshold[k].

Output path
-----------

A cluster retired in cycle n reaches ``defect_data`` with ``defect_valid`` in
cycle n + 8, or in the cycle after the writer takes the record ahead of it if
that is later. Records leave in the order in which their clusters were
retired, and ``defect_valid`` stays high with ``defect_data`` unchanged until
``defect_ready`` is sampled high. So while ``defect_ready`` is high the
records that waited leave one per cycle, and when the writer stalls, the
record at the head is taken in the first cycle in which ``defect_ready`` is
high again and the next one is shown in the cycle after. This holds however
long the stall was and however many records wait, up to the 512 that the
output count allows. For example, with two clusters retired in cycles n and
n + 1 and ``defect_ready`` low only in cycle n + 8, the first record is shown
from n + 8 and taken in n + 9, and the second is shown in n + 10.

The output count is the number of records retired and not yet taken by the
writer. It rises at the end of a cycle with a retirement and falls at the end
of a cycle with ``defect_valid`` and ``defect_ready`` both high. ready(n), the
queue's room, is true when the count in cycle n is below 512. When the writer
stalls, retirement and then event intake stop, events back up in the head
FIFOs and are dropped and counted once those are full.

Latency bound. A cluster that expires by age reaches ``defect_valid`` at most
14 cycles after the first cycle in which it is expired, and a victim 8 cycles
after the cycle in which it is retired, when ``defect_ready`` is high in every
cycle from the last cycle before the retirement in which ``defect_valid`` was
low. Traffic with the writer always ready meets this from the first cycle in
which the link is idle, since every record then leaves 8 cycles after its
retirement. This holds also when a flush falls in the cycle in
which the age expires the cluster. Clusters expired by a flush retire one per
cycle in entry order once no cluster expired by age is waiting, and no bound is
given for them. While the writer takes fewer records than new clusters open,
clusters expired by age keep retiring ahead of a flushed cluster and its wait
has no limit. The wait ends when the writer catches up, when new clusters stop
opening, or when the entry is taken as a victim.

Registers
---------

The AXI4-Lite port gives 32-bit registers at word addresses. Address bits 1:0
are ignored. Bits not listed read as 0 and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 12 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CONTROL``
     - RW
     - 0
     - [5:0] channel enables
   * - 0x004
     - ``COMMAND``
     - W
     - 
     - [0] flush, [1] calibration write, [2] calibration read. Reads as 0
   * - 0x008
     - ``STATUS``
     - R
     - 
     - [0] queue empty (no valid entry), [1] output empty (output count 0), [2] idle,
       [3] output high (output count 384 or more), [4] output full (output count 512)
   * - 0x010
     - ``RETIRE_AGE``
     - RW, locked
     - 2
     - [7:0] slots
   * - 0x014
     - ``ANGLE_WINDOW``
     - RW, locked
     - 0x40
     - [14:0]
   * - 0x018
     - ``RADIUS_WINDOW``
     - RW, locked
     - 0x40
     - [16:0]
   * - 0x01C
     - ``RECIPE``
     - RW
     - 0
     - [1:0]
   * - 0x020 + 4C
     - ``OFFSET_C`` (C = 0 to 5)
     - RW, locked
     - 1
     - [8:0] slots, 1 to 511
   * - 0x040 + 4C
     - ``GAIN_C`` (C = 0 to 5)
     - RW
     - 1
     - [15:0]
   * - 0x060 + 4K
     - ``THRESHOLD_K`` (K = 0 to 6)
     - RW
     - 0
     - [15:0]
   * - 0x080
     - ``CAL_ADDRESS``
     - RW
     - 0
     - [7:0], advances by one (mod 256) after each calibration access
   * - 0x084
     - ``CAL_WRITE_LOW``
     - RW
     - 0
     - [31:0] bits 31:0 of the word to write
   * - 0x088
     - ``CAL_WRITE_HIGH``
     - RW
     - 0
     - [15:0] bits 47:32 of the word to write
   * - 0x08C
     - ``CAL_READ_LOW``
     - R
     - 0
     - [31:0] bits 31:0 of the last word read
   * - 0x090
     - ``CAL_READ_HIGH``
     - R
     - 0
     - [15:0] bits 47:32 of the last word read
   * - 0x0A0 + 4C
     - ``DROP_COUNT_C``
     - R, write clears
     - 0
     - [15:0] dropped events of channel C, stops at 65535
   * - 0x0C0
     - ``VICTIM_COUNT``
     - R, write clears
     - 0
     - [31:0] victim retirements, wraps
   * - 0x0C4
     - ``DEFECT_COUNT``
     - R, write clears
     - 0
     - [31:0] records taken by the writer, wraps
   * - 0x0C8
     - ``OUTPUT_LEVEL``
     - R
     - 0
     - [9:0] output count
   * - 0x0CC
     - ``QUEUE_INFO``
     - R
     - 
     - [4:0] valid entries, including expired entries not yet retired, [12:8] QUEUE_ENTRIES

``STATUS`` bit 2 (idle) is 1 when every channel is disabled, the head FIFOs
and the merge register are empty and the queue has no valid entry.

``STATUS`` bits 3 (output high) and 4 (output full) are present from release
1.4 (metal-only ECO 1) on and read as 0 in earlier releases. They are taken
from the same output count as bit 1 and with the same timing, so a read
returns all three for the count of the same cycle.

Responses
~~~~~~~~~

A write or read is answered with SLVERR (2) and has no effect in these cases,
and with OKAY (0) otherwise. A refused read returns 0.

* The address is not in the table.
* A write with any ``s_axi_wstrb`` bit low.
* A write to a read-only register (``STATUS``, ``CAL_READ_LOW``, ``CAL_READ_HIGH``,
  ``OUTPUT_LEVEL``, ``QUEUE_INFO``).
* A write to a locked register (``RETIRE_AGE``, ``ANGLE_WINDOW``, ``RADIUS_WINDOW``,
  ``OFFSET_C``) while ``STATUS`` idle is 0 in the cycle that ends at the edge
  at which the write is performed. This keeps open clusters and events in flight from seeing a
  window, age or offset change.
* A write of 0 to ``OFFSET_C``.
* A write to ``COMMAND`` with both calibration bits set.
* A request that the slave has passed to the core, or passes to it, while it
  sees the core in reset (see Core reset). A request passed at the last edge at
  which it sees the reset is the exception and is answered as usual. A request
  that the register file performed just before the reset began is answered with
  SLVERR as well, and its register change is undone by the reset. A
  calibration write that reached the SRAM stays written.

A write of any value to a counter clears it; an event counted in the same
cycle is lost. A counter shows an event at most four cycles after the cycle in
which the event happened.

Write and read timing
~~~~~~~~~~~~~~~~~~~~~

Every AXI4-Lite input is captured, and every output driven, by registers on
``s_axi_aclk``. AW and W may arrive in either order. Let A be the
``s_axi_aclk`` edge at which the later of the AW and W handshakes takes place.
When the register file is free, it performs the write at the ``clk`` edge one
``clk`` period after A, so the new value is first seen in the core cycle that
starts at that edge. A flush therefore expires the entries valid in that cycle.
BVALID follows once the write is done. A read is performed the same way, one
``clk`` period after its AR handshake edge, and returns the register values of
the cycle that ends at the edge at which it is performed.

The register file performs one request per cycle. When a write and a read
reach it in the same cycle, the write is performed first, so a read of the
same register returns the new value. A read whose AR handshake is at an
earlier ``s_axi_aclk`` edge than the write's edge A returns the old value.
The slave takes a new AW, W or AR while an earlier request is still being
answered, and holds it until that request's response has been handshaken. A
write held so is passed on at the edge of the earlier B handshake, and that
edge then takes the place of A above. Reads alike. The slave holds one write
and one read in this way, each behind its own channel's response.

A ``COMMAND`` write with a calibration bit is done only when the memory access
has been made. The calibration memory is shared with the sizer, which reads it
three cycles after each retirement, so the access takes the first cycle, from
the edge at which the register file performs the command, in which the sizer
does not read it. A flush bit in the same write acts at that edge, whatever
the calibration access waits for. The slave passes no later write to the
register file until the command's B handshake, so no other flush acts while
the access waits.

With the writer ready, the access waits at most QUEUE_ENTRIES + 3 cycles (11
cycles here). The sizer is busy only while clusters retire back to back. At
the command at most QUEUE_ENTRIES entries are open, an entry opened from then
on cannot expire by age within 16 cycles, and the channels deliver at most six
events in any eight cycles, so once the entries expired by a flush have left,
the queue is not full and has nothing expired. A command without a flush bit
waits at most 8 cycles when no flush was performed in the QUEUE_ENTRIES + 3
cycles before it. The entries that a flush expires retire one per cycle, the
last at most QUEUE_ENTRIES cycles after the flush cycle, so a command performed
k cycles after a flush waits at most QUEUE_ENTRIES + 4 − k cycles. The slave
passes a write at the earliest at the B handshake of the one before, so k is at
least 4 and this is at most 8 cycles here as well.

After a stall of the writer the wait is longer. While the output count stands
at 512 nothing retires, the queue stops taking events, and up to 25 events
(four in each head FIFO and one in the merge register) wait. Once the writer
takes records again, each waiting event that opens no free entry retires a
victim, so the sizer reads in every cycle until the queue has caught up with
the channels. The takes go on while the events held at the first cycle with
room, plus those pushed into the head FIFOs since, outnumber the cycles that
have passed. Each channel pushes at most one event a slot, and a full head
FIFO takes one only if it has been popped since room returned. With every
event its own cluster and six channels at peak rate this gives at most 85
cycles for a command performed three cycles after room returns, the worst
start. Other traffic ends the takes earlier, and the entries expired by then
add at most QUEUE_ENTRIES cycles, so the access waits at most 93 cycles after
a stall. The retirements that the stall causes all fall in the 93 cycles from
the first cycle with room. A command therefore counts as after a stall when it
is performed up to 96 cycles after the last cycle with the output count at 512,
and from the 97th cycle on the bounds with the writer ready hold again.

A calibration write stores {``CAL_WRITE_HIGH``,
``CAL_WRITE_LOW``} at ``CAL_ADDRESS``. A calibration read loads ``CAL_READ_LOW``
and ``CAL_READ_HIGH``. Both then advance ``CAL_ADDRESS``. The register file
performs no other request until the command is done, 2 cycles after the access
for a write and 4 cycles after it for a read, when the word is in
``CAL_READ_LOW`` and ``CAL_READ_HIGH``. After an access in cycle c it performs
the next request at the earliest at the edge that starts cycle c + 3 after a
write and c + 5 after a read, so a read sent together with the command is
answered after it and sees its result. A cluster in the sizer
while a calibration word that it uses is written may be sized with the old or
the new word, and the same holds for gains, thresholds and the recipe: the
order is free, and software changes them only while no cluster is open.

Resets
------

Each clock domain has its own active-low reset. Both release in step with
their clock, so both clocks must run during a reset. Both also assert in step
with their clock.

Core reset
~~~~~~~~~~

Let F be the first ``clk`` edge at which ``rst_n`` is sampled low. From the
edge F + 1 the core tells the AXI slave to stop taking requests, from the edge
F + 2 every SRAM enable is low, and at the edge F + 4 every core register is
cleared except the address and data registers of the delay-line and FIFO
SRAMs, which have no reset. SRAM
contents are left as they are, so the calibration words survive a core reset.

Let R be the first ``clk`` edge at which ``rst_n`` is sampled high again. The
core leaves reset at the edge R + 4, and cycle 0 of the time base starts
there. An event presented in cycle 0 is accepted.

A core reset alone clears the channels, heads, merge register, queue, sizer,
output FIFO, output register, counters and every register of the register
file to its reset value. ``defect_valid`` is low from the edge F + 4 until the
first record after the reset. The AXI slave sees the core in reset at the
``s_axi_aclk`` edges from the first one later than F + 1 to the last one at or
before R + 4. It keeps AWREADY, WREADY and ARREADY low in the ``s_axi_aclk``
cycles that start at these edges. It answers every request that it has already
passed to the core, or passes at one of these edges other than the last, with
SLVERR (reads return 0). A request passed at the last of these edges reaches
the core after the reset, is performed at the edge R + 5, the end of cycle 0,
and is answered as usual. An AW or W taken before the reset and not yet paired
is kept and completes normally after the reset. The AXI slave is otherwise
unaffected.

The minimum length of a core reset is 4 ``clk`` cycles (``rst_n`` sampled low
at four consecutive edges). That covers two ``s_axi_aclk`` edges, so the slave
always sees the reset, and the SRAM enables are low before the registers
clear.

AXI reset
~~~~~~~~~

Let G be the first ``s_axi_aclk`` edge at which ``s_axi_aresetn`` is sampled
low. AWREADY, WREADY, ARREADY, BVALID and RVALID fall just after G and stay
low until the reset has ended, so they are low in the whole cycle that starts
at G. A handshake at G itself still takes place as usual: a response that
the master takes at G is handshaken, and a write or read held behind it is
passed on at G. BREADY or RREADY high at a later edge of the reset takes
nothing, since the master sees no valid there, and a response that was still
waiting is dropped. At the edge G + 1 the rest of the slave returns to idle
and any request that it held is forgotten. A write that the register file
performed before that edge stays performed, and a calibration command already
passed to the core completes there. A request passed at G goes to the
register file as any other, and its response is dropped at G + 1. The core
keeps running.

The five outputs are registers that sample the reset at each ``s_axi_aclk``
edge. The slave counts its B and R handshakes from the BVALID and RVALID
registers themselves, so it sees the handshakes that the master sees, and the
pin reaches no register that the core samples without a clocked stage between.
After power-up the outputs hold the registers' power-up state until the first
``s_axi_aclk`` edge with the pin low.

The outputs and the rest of the slave sample the pin through paths of their
own. When the pin falls within about a nanosecond of an edge, the outputs may
take it one edge earlier or later than G. If later, they stay high in the
cycle that starts at G, and a handshake that the master makes at G + 1 is
taken, while the request that it passes, or a request taken there, is
forgotten at G + 1 like any other. If earlier, no handshake takes place at G.
A master that shares the reset ignores both.

Let H be the first ``s_axi_aclk`` edge at which ``s_axi_aresetn`` is sampled
high again. The slave leaves reset at the edge H + 1 and raises its ready
outputs at the next edge (unless the core is in reset). When the pin rises so
near an edge that the two paths release a cycle apart, the readies rise one
edge later. A request presented in
the first cycle after the reset is taken at the first edge at which the
matching ready is high.

The minimum length of an AXI reset is 2 ``s_axi_aclk`` cycles.

Clock pins
----------

``s_axi_aclk`` must be ``clk`` divided by two, with its rising edges within
0.15 ns of the matching ``clk`` rising edges at the block's pins, measured at
every corner. The block's timing constraints add that skew to the uncertainty
of every path between the two clocks, in both directions.

Requests that can meet
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two channels with events in one slot
     - Both are aligned to the same slot. The lower channel reaches the queue
       first, the other in the next cycle, and they join or open clusters in
       that order.
   * - Two events of one channel in one arrival slot
     - The first is kept, the second is dropped and counted.
   * - Flush during traffic
     - Entries valid in the flush cycle expire and retire one per cycle in entry
       order after any entry expired by age. An entry whose age expires it in
       the flush cycle counts as expired by age. Events taken after the flush
       cycle open new clusters.
   * - Event in the flush cycle
     - It is matched against the entries as they were. If it joins one, that
       cluster is flushed with it. If it opens a new cluster, that cluster stays
       open.
   * - Victim retirement and expiry in one cycle
     - The victim takes the retire port, and the expired entry leaves in a later
       cycle.
   * - Calibration access while the sizer reads
     - The access waits for a cycle in which the sizer does not read, and its
       response is delayed. Records are not affected.
   * - Write and read of one register together
     - The write is performed first when both reach the register file in the
       same cycle, otherwise in handshake order (see Write and read timing).
   * - Refused write (SLVERR)
     - The register keeps its value and nothing else changes.
   * - Writer stall across expiries
     - Entries expire on time and wait for room. Expired entries take no events,
       and an event joins a cluster only within the retire age of its latest
       slot. The clusters formed therefore depend on the writer's timing only
       through victim choices, and the order of the records can change.

Global route trials for closure
===============================

These trials decided the changes of commit 90ef29c. Each ran from a copy of a
stage database in a scratch folder, so none of them is a full flow run. The
last one ran the stages synth to grt of the working tree at 8 threads, before
the estimates took the technology's cut resistance and TopMetal1 values; the
sign-off run that follows has those too.

TopVia1 beside the reserved tracks
----------------------------------

Metal5 has a pitch of 0.42 um, a width of 0.20 um and a spacing of 0.21 um,
and a TopVia1 pad on Metal5 is 0.62 um square. With every third track reserved,
each free track has a reserved track beside it, and a pad centred on a free
track lies 0.01 um from the reserved wire. Sign-off run 1 had 396 Metal5
spacing markers of this kind.

Trial 1 took TopMetal1 away from the signals. Global route on the clock tree
database of sign-off run 1, with Metal5 as the top layer and the adjustments of
that run (Metal2 0.65, Metal3 0.4, upper layers 0), ended after 50 extra
rounds with::

    Metal2   217789   90140  41.39%   1 / 1 / 106
    Metal3   452418  187697  41.49%   2 / 0 / 469
    Metal4   659996  118074  17.89%   1 / 1 / 64
    Metal5   512827  104287  20.34%   2 / 1 / 223
    Total   1843030  500198  27.14%   6 / 3 / 862

The 862 overflow lie in 803 global cells, most of them over and beside the
macro column, where no vertical layer crosses the SRAMs and clock nets, held
to Metal4 and Metal5, have no room. Signals still need TopMetal1 there.

Trial 2 kept TopMetal1 and changed the Metal5 track plan. Between two straps
each pair of free tracks is replaced by one routing track midway between them,
0.63 um from both reserved tracks, so that a wire or a TopVia1 pad on it
clears both by 0.22 um. The straps repeat every 48 tracks, so the midpoints
form one pattern of 1.26 um across the block (origin 0.21 um); two gaps next to
short straps that the grid adds beside the keep-out fall off the pattern. The
global router read this plan badly twice:

* with one track pattern for each gap it used only the first pattern and found
  15,728 Metal5 resources;
* with one pattern it counted a whole track lost under each reserved-track
  obstruction and found 19,680.

With the reserved-track obstructions taken out while the global router works,
and put back before the database is written, it found 351,057 Metal5 resources
and routed without overflow (trial 5 below). The detailed router keeps clear
of the obstructions, and the routing tracks never meet them.

Parasitics
----------

On the global route database of sign-off run 1, the estimated wire capacitance
of 2,495 sampled signal nets (the platform's per-layer values) was compared
with the same nets' extraction after detailed routing. The totals agree within
7%, but small nets are overestimated (extracted/estimated 0.55 below 5 fF) and
nets above 20 fF underestimated (1.09). The database reads a tenth of the
technology's cut resistance (2 ohm for Via1 to Via4 against the LEF's 20), and
the platform gives TopMetal1 no resistance or capacitance. Sign-off extracts
with the LEF's cut resistance and scales capacitance by 1.12 at slow.

The flow now sets the cut resistance from the technology, derives TopMetal1's
values from the LEF, and scales capacitance by 1.12 at slow and 0.88 at fast,
in the estimates and in its own extraction.

ECO with buffering
------------------

Trials on the routed database of sign-off run 1 (setup -0.695 ns from its
nominal extraction):

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Incremental global route open, full move sequence
     - stops with RSZ-0074, "Failed to build tree from global routes for pin
       'fanout9451/X' and net 'net9379' ... found route to 1 pins, expected 8"
   * - Same, parasitics source set to placement or detailed routing
     - the same RSZ-0074
   * - No incremental global route
     - crash in GlobalRouter::addDirtyNet from a pin swap
   * - Placement estimates, then the extraction read on top
     - EST-0104, inconsistent parasitics state
   * - Fresh global route of the routed database
     - routes nothing (the nets have wires), so every estimate is zero
   * - Incremental route open, repair_design, setup without the rebuffer move
     - repair_design inserts 18 buffers in 24 nets, setup -0.722 to -0.002 ns
       by sizing; legalization and incremental route pass

The rebuffer move builds a net's buffer tree from the stored global routes, and
the guides that the detailed router saved do not always connect every pin.
The ECO stage therefore runs repair_design (which buffers) and setup repair
with unbuffering, sizing, pin swaps, cloning and load splitting.

Trial 5: stages synth to grt
----------------------------

All changes of commit 90ef29c, from a fresh synthesis (37,956 cells):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - gpl
     - 56 s
     - 418 SRAM capture registers placed at their pins
   * - repair
     - 355 s
     -
   * - dpl
     - 105 s
     - setup +0.010 ns (slow, estimates with 1.12); 835,179 um2, 58.3%
   * - cts
     - 425 s
     - 148 gates split into 764 copies; insertion 1.937 ns clk, 1.962 ns
       s_axi_aclk after 12 balance buffers; setup -0.225 ns, hold +0.108 /
       +0.047 ns, 1,235 hold cells
   * - grt
     - 1,025 s
     - overflow 0 (usage 27.3%, Metal5 24.0%, TopMetal1 4.2%); setup -1.210
       ns before repair, -0.661 ns after, -1.162 ns (TNS -34.6 ns) after 527
       antenna diodes and their legalization; hold +0.120 / +0.013 ns

Global route of that database, from the stage's congestion report::

    Metal2      217789   101715   46.70%   0 / 0 / 0
    Metal3      452418   202750   44.81%   0 / 0 / 0
    Metal4      653894   115102   17.60%   0 / 0 / 0
    Metal5      351057    84169   23.98%   0 / 0 / 0
    TopMetal1   197680     8334    4.22%   0 / 0 / 0

Setup at global route is now timed as sign-off times it, and it shows what the
nominal estimates hid. The failing endpoints lie on the matching queue's
compare, select and update loop and on the retire port behind it: the output
FIFO count (its update waits for the retire decision), the sizer's first
register (amplitude and cluster fields taken through the retire multiplexer),
the queue's valid and mask bits, and 264 clock-gate enables of the queue
entries' registers. The worst path, from ``u_merge_tree.merge_event[19]``
through the match and retire decision to ``u_output_fifo.output_count[7]``,
has about 60 cell levels and 8.8 ns of data delay; a gate enable loses a
further 0.4 to 0.5 ns because the gate is clocked that much before its
registers. Repair at global route sized and buffered what it could and
stopped there.

A further trial removed the buffers between each clock gate and its registers
where a gate drives at most eight (3,103 buffers, on the clock tree database of
trial 5), so that each gate would drive its registers directly. Setup from
placement estimates fell from -0.241 to -0.843 ns, since a ``sg13g2_slgcp_1``
driving eight registers is slower than the gate and two levels of
``sg13g2_buf_16``. The library has no stronger scan clock gate, so the
subtrees stay.

What went unchecked
-------------------

The trials did not detail-route. Whether the Metal5 plan removes the TopVia1
markers is first seen in the detailed route of the sign-off run that follows.

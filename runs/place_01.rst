Placement run 1: first full-size netlist
========================================

Source: commit 6bed13c, QUEUE_ENTRIES 8, flow stages synth to dpl at 8 threads.

The first synthesis of the whole RTL at QUEUE_ENTRIES 12 gave 44,269 cells
(0.686 mm2) after the ABC buffers were removed. The matching queue alone mapped
to about 18,000 cells at 12 entries, about 1,800 an entry where the plan
assumed 800, and the sizer to about 12,900. Every setting in the range 8 to 16
therefore lies above 31,000 cells, and 8 is the one nearest to it.
At QUEUE_ENTRIES 8 synthesis gave 37,137 cells (0.584 mm2) and placement
41,280 cells (0.705 mm2). The core came out at 2,315.04 by 1,542.24 um at 52%
utilization, tall enough for the west column of three SRAM pairs.

Placed timing at the slow corner in mode func missed the 5% mark by far::

    max_delay/setup group queue_loop
    u_match_queue.first_written$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.684   11.978   -4.294 (VIOLATED)
    max_delay/setup group clk
    u_merge_tree.merge_event[4]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    7.339   15.311   -7.972 (VIOLATED)
    max_delay/setup group s_axi_aclk
    u_axi_lite_slave.s_axi_bresp[1]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   15.933   23.139   -7.206 (VIOLATED)
    max_delay/setup group sram_read
    u_channel_1.captured_word[0]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.726    7.501    0.225 (MET)

Diagnosis
---------

The merge path runs from the tag counter through a 16-bit subtraction per head
front and a 16-bit compare of two ages before the selection, with about 3 ns
of buf_1 fanout trees on the tag bits and weak drivers on the merge register's
multiplexer. The queue loop has the same pattern: merge tag minus latest slot,
then a compare with the retire age, in series ahead of the match priority.
Each 16-bit carry chain costs about 2 ns at the slow corner. The AXI-domain
path was an artefact of the constraints: with periods of 8.333 and 16.667 ns
the timer found no common period and checked a 1 ps window between a clk edge
at 16.666 ns and an s_axi_aclk edge at 16.667 ns. The SRAM read paths meet
with their DOUT registers at the macro edge.

Fixes taken into the next run
-----------------------------

* s_axi_aclk's period in the constraints is exactly twice clk's.
* The merge tree orders fronts by the signed difference of their tags (one
  carry chain), and the queue stores each entry's deadline and both window
  bounds, so each test is one magnitude compare.
* The sizer's final addition moves from cycle n+3 to n+2, leaving the
  leading-one search and segment before the calibration address.
* Synthesis and repair are looked at for adder structure and buffer sizing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
   * - Synthesized cells (QUEUE_ENTRIES 12 / 8)
     - 44,269 / 37,137
   * - Placed cells
     - 41,280
   * - Utilization after placement
     - 55.4%
   * - WNS, TNS at slow, func
     - -7.97 ns, -10,224 ns
   * - Congestion estimate
     - no overflow

Placement run 2: timing met at the slow corner
==============================================

Source: commit 939acda (RTL of commit 3e59c63), flow stages synth to dpl at 4
threads, mode func.

Run 1 missed by 7.97 ns. Three causes were fixed between the runs, and each was
judged at placement before the next was taken.

* RTL. The merge tree orders head fronts by the signed difference of their
  tags, the queue stores a deadline and both window bounds in every entry, and
  the sizer's final addition moved one stage earlier (commits 3e59c63 and
  the sizer commit before it). Each loop test is now one carry chain.
* Adder structure. Yosys maps carry chains to a Sklansky prefix network. The
  four structures tried, on the same RTL and flow:

  .. list-table::
     :header-rows: 1

     * - Prefix adder
       - Logic area at synthesis (um2)
       - Placed WNS / TNS (ns)
     * - Brent-Kung (default)
       - 672,016
       - -2.213 / -1,810
     * - Han-Carlson
       - 673,655
       - -1.694 / -1,242
     * - Kogge-Stone
       - 689,591
       - not placed (the timer crashed in repair_timing with -max_iterations)
     * - Sklansky
       - 675,367
       - -1.654 / -359

* Buffering. repair_design inserted sg13g2_buf_1 on every fanout split and
  upsized only against the library's 2.5 ns slew limit, which left chains of
  weak buffers of 0.5 to 1 ns each on the tag counter and the queue's write
  enables. With buf_1 and buf_2 barred and a 1.0 ns slew limit in the flow,
  repair_design alone went from -8.03 to -4.15 ns on run 1's placement.
  repair_timing then runs bounded rounds until the worst path is within 1 ns,
  and full effort with 0.1 ns of margin after that.

Result at the slow corner in func::

    setup_wns_slow_ns 0.001
    setup_tns_slow_ns 0.000
    std_cells 44729
    std_cell_area_um2 811269.0
    utilization_pct 57.59

.. list-table::
   :header-rows: 1

   * - Path group
     - Run 1 slack (ns)
     - Run 2 slack (ns)
   * - Queue loop
     - -4.294
     - +0.920
   * - Merge and other clk paths
     - -7.972
     - +0.001
   * - Sizer
     - 
     - +0.328
   * - SRAM read
     - +0.225
     - +0.411
   * - AXI crossing, clk to s_axi_aclk and back
     - -7.206
     - +1.384, +2.667
   * - Input and output ports
     - 
     - +0.170, +3.443

Hold is left for the clock tree stage (before the tree, -0.703 ns at slow and
-0.292 ns at fast with ideal clocks). The clock tree run that followed met hold
at both corners with 1,619 delay cells but lost setup (-0.959 ns) because the
delay cells overfilled the SRAM pin channels and legalization moved cells up
to 1,500 sites. Its insertion delay (2.905 ns at slow) and skew (0.758 ns) miss
their limits, and global route overflowed (33,746), mostly from two tie nets
of about 1,000 and 1,400 pins. Those are the next run's work.

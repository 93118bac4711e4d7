Clock tree and global route run 1
=================================

Source: commit 1a0dad4, stages synth to grt at 4 threads.

The first clock tree (on commit 939acda) met hold with 1,619 delay cells but
lost setup, and its tree missed both limits::

    FAIL insertion_clk_max                           2.905 ns (limit 2.700)
    FAIL skew_both_clocks_registers_and_sram         0.758 ns (limit 0.600)

Global route of that database overflowed by 33,746.

Diagnosis
---------

* The delay cells go on the SRAM address, data and enable inputs, which need
  0.3 to 1.4 ns of hold at the slow corner. They overfilled the 80 um pin
  channels, and legalization moved cells by up to 1,500 sites, some of them
  on the merge and head FIFO paths.
* The late registers were 66 flip-flops of one gated bank of channel 4, spread
  over about 900 by 650 um across the macro column behind one clock gate, so
  the gated tree zig-zagged four levels deep between the pair gaps.
* Synthesis leaves one tie cell of each kind. The two tie nets had about 1,000
  and 1,400 pins and crossed the whole core.
* After those were fixed, the last overflow (861) lay over the west column,
  where only Metal5 and TopMetal1 are free, from cells in the strip west of the
  column and in the pair gaps whose nets ran east over the macros.

Fixes
-----

* Repair splits the tie nets (1,425 tielo and 1,021 tiehi cells, fanout 1).
* Global placement holds the pin channels at 65% and the west strip and pair
  gaps at 30% with partial blockages, removed after placement.
* The clock tree stage copies a clock gate whose registers span more than
  200 um, once per group of nearby registers (111 gates became 395), limits
  gate clustering to 150 um, legalizes the tree first and holds it, and
  repairs setup and hold again after legalization with chains of repair
  buffers removed (one had 17 buffers and 2 ns on a gate enable).
* Skew is held over the registers and SRAM clock pins of both clocks. Gate
  clock inputs, which lead their registers by construction, are reported for
  information.

Results
-------

Clock report on 8_cts.odb::

    PASS insertion_clk_max                           2.262 ns (limit 2.700)
    PASS insertion_s_axi_aclk_max                    2.143 ns (limit 2.700)
    PASS skew_both_clocks_registers_and_sram         0.401 ns (limit 0.600)
    INFO skew_both_clocks_with_gate_inputs           0.920 ns

Global route::

    Total          1763793        510316           28.93%             0 /  0 /  0
    antenna_violating_nets 0
    setup_wns_slow_ns -2.713
    hold_wns_slow_ns -1.088
    hold_wns_fast_ns -1.180

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree on 939acda
     - Clock tree on 1a0dad4
     - Global route on 1a0dad4
   * - Setup WNS / TNS, slow (ns)
     - -0.959 / -34.9
     - -0.198 / -0.667
     - -2.713 / -36.3
   * - Hold WNS slow / fast (ns)
     - +0.033 / +0.038
     - +0.061 / +0.042
     - -1.088 / -1.180
   * - Insertion, clk, slow (ns)
     - 2.905
     - 2.262
     - 
   * - Skew, both clocks, slow / fast (ns)
     - 0.758 / 0.462
     - 0.401 / 0.213
     - 
   * - Delay cells for hold
     - 1,619
     - 1,443
     - 
   * - Overflow
     - 33,746
     - 
     - 0
   * - Cells, utilization
     - 49,340, 61.4%
     - 52,367, 62.4%
     - 52,474, 62.4%

Detailed routing was not started, because timing at global route is far from
met. Two causes are open. Each SRAM clock pin hangs on its capture registers'
leaf net, whose registers sit at the macro's east end about 400 um from the
pin; on the global routes that wire adds about 0.4 ns and a slow slew, which
raises the SRAM input hold requirement to about 1.7 ns (worst u_channel_4
A_ADDR, -1.38 ns). A buffer or leaf of its own at each SRAM clock pin is the
next fix. Small gates drive long routed nets on the setup side (an o21ai_1
driving 0.245 pF costs 2.7 ns), and the global route stage does no repair yet.

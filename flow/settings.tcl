# Block settings for the placement stages

# Outline, fixed at RTL freeze
# The freeze netlist has 608,953 um2 of standard cells and 1,272,765 um2 of SRAMs. At 52% and 1.5:1
# that gives a core of 2,329.44 x 1,553.58 um on the site and row grid (0.48 x 3.78 um). The floorplan
# stage reports the utilization of each new netlist against this outline.
set core_utilization 0.52
set core_aspect 1.5
set core_width 2329.44
set core_height 1553.58
set die_margin_x 15.36
set die_margin_y 15.12

# Macros
set delay_line_master RM_IHPSG13_1P_512x64_c2_bm_bist
set calibration_master RM_IHPSG13_1P_256x48_c2_bm_bist
set fifo_master RM_IHPSG13_2P_512x32_c2_bm_bist
set column_west_offset 50.0
set pair_channel 80.0
set pair_gap 20.0
set fifo_channel 80.0
set fifo_keepout_gap 20.0
set macro_halo 5.0

# Keep-out for the chip's process monitor, south-east corner of the core
set keepout_size 200.0
set keepout_layers {Metal1 Metal2 Metal3}

# Padding on pin-dense cells
set padding_sites 2
set padding_min_signal_pins 5

# Track grid: x pitch 0.48 and y pitch 0.42 on Metal1 to Metal5 match the cell grid
set track_pitch_x 0.48
set track_pitch_y 0.42

# Power grid
# Supply current assumed for the pitches: 30,000 cells at 120 MHz with 6,000 flops and nine SRAMs,
# about 120 mW at 1.2 V (100 mA), half of it in the SRAMs. With the grid fed along every TopMetal1
# strap, the estimated static drop is below 0.1% per rail, far inside the 2% limit.
set rail_width 0.44
set m4_width 1.6
set m4_pitch 60.48
set m4_offset 15.0
set m5_width 1.6
set m5_pitch 40.32
set m5_offset 10.08
set tm1_width 5.0
set tm1_pitch 120.0
set tm1_offset 30.0

# Every third Metal5 track between two straps is reserved for chip nets
set reserved_track_step 3
set reserved_track_layer Metal5

# Routing layers
# Signal wires may use TopMetal1 between its power straps. It is the only layer that crosses the
# macro column upright: with Metal5 as the top layer, global route kept 1,092 overflow around the column.
set min_routing_layer Metal2
set max_routing_layer TopMetal1

# Cells never used by repair
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp \
  sg13g2_fill_* sg13g2_decap_* sg13g2_dlygate4sd*}

# Placement
# At a target density of 0.62 the matching queue was packed while the south of the core stayed nearly
# empty, and the detailed router left 173 Metal2 and Metal3 markers over the queue.
set place_density 0.55
# Share of the sites open to the global placer in each pin channel, and in the strip west of the
# macro column and the gaps between pairs, in percent
set pin_channel_max_density 65.0
set column_margin_max_density 30.0

# Repair
set port_buffer sg13g2_buf_4
# Driver of each SRAM on an input net that several SRAMs share
set sram_input_buffer sg13g2_buf_4
set tie_separation 5.0
# Buffers barred while repair_design buffers high-fanout nets (see repair.tcl)
set repair_design_dont_use {sg13g2_buf_1 sg13g2_buf_2}
# Slew limit for repair only. The Liberty limit of 2.5 ns lets weak gates drive long nets.
set repair_max_transition 1.0
# repair_timing runs with bounded effort while the worst path misses by more than this, in ns
set repair_full_effort_wns 1.0
set repair_bounded_passes 2
set repair_bounded_rounds 3
# Setup margin of the full-effort repair, for the loss between placement and global route
set setup_margin 0.1

# Reports: registers of the matching queue's compare, select and update loop, of the merge tree and of the sizer
set queue_register_pattern {*match_queue*}
set merge_register_pattern {u_merge_tree.*}
set sizer_register_pattern {u_defect_sizer.*}

# Spare cells for metal-only changes
# Base clusters stand on a square grid of spare_pitch um over the standard-cell area, and at the same
# pitch along the middle of each pin channel, each gap between back-to-back pairs and the strip west of
# the macro column. A grid point on a macro or the keep-out moves to the nearest row within half a pitch.
# A dense cluster stands at the centre of each grid square that holds at least spare_dense_registers
# registers of the units most likely to change. A cluster with no register within spare_reach um is left
# out. Every register must have a cluster within spare_reach um in a straight line, and the stage fails
# otherwise. A tie cell drives at most spare_tie_fanout inputs,
# the Liberty fanout limit.
set spare_pitch 200.0
set spare_reach 150.0
set spare_base_cells {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1}
set spare_dense_cells {sg13g2_inv_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_2 \
  sg13g2_dlygate4sd3_1 sg13g2_sdfrbpq_1}
set spare_dense_units {u_control_registers u_axi_lite_slave u_match_queue u_defect_sizer u_output_fifo}
set spare_dense_registers 50
set spare_tie_cell sg13g2_tielo
set spare_tie_fanout 8

# Clock tree
# Liberty's fanout limit of 8 binds clock nets too, so leaf clusters hold at most 8 sinks. The builder
# takes sg13g2_buf_8 for its whole tree, levels, root and leaf clusters alike. Given sg13g2_buf_16 as
# well, it used that at every level, 3,303 buffers of it and 22 mW in release 1.1. The band, spine and
# feed buffers above the builder's trees stay sg13g2_buf_16.
set cts_buffers {sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set cts_tree_buffer sg13g2_buf_8
set cts_sink_buffer sg13g2_buf_8
set cts_cluster_size 8
# A clock gate copy serves up to cts_gate_group_size registers within cts_gate_group_diameter um (width
# plus height), through one buffer for each leaf cluster of at most cts_cluster_size of them. A leaf
# buffer is sg13g2_buf_8 above cts_gate_buffer_split registers and sg13g2_buf_4 up to it.
set cts_gate_group_size 16
set cts_gate_group_diameter 300
set cts_gate_buffer_split 4
# A gate output longer than this (um, width plus height) gets an sg13g2_buf_8 beside the gate.
set cts_gate_drive_reach 60
set cts_cluster_diameter 60
set cts_buffer_distance 200
# Clock gates are clustered like macros; the default diameter spans the whole core.
set cts_macro_cluster_size 4
set cts_macro_cluster_diameter 150
# Levels of the builder's binary trees that are taken out of the east bands' trees (level 0 is the
# buffer at the band root), and the bands concerned.
set clock_flatten_levels {0 1 3}
set clock_flatten_bands {east_north east_south}
# Clock bands beside the macro column: band and spine buffers stand clock_band_offset um east of the
# column, a spine buffer feeds up to clock_spine_group bands, and feed buffers from the clk port to the
# root stand at most clock_feed_distance um apart. Bands are balanced with buffers of about
# clock_band_step ns each.
set clock_band_offset 10.0
set clock_spine_group 3
set clock_feed_distance 400.0
set clock_band_step 0.10
# A gate leaf net whose registers come more than clock_leaf_trim ns before the mean register pin of clk
# gets delay buffers.
set clock_leaf_trim 0.15
# A register that the tree builder left on a trunk net moves to a leaf net whose buffer is this near, in um
set clock_leaf_reach 150.0
set clock_balance_buffer sg13g2_buf_8
# A clock gate whose gating check has less setup slack than clock_gate_late_slack ns after the first
# setup repair gets up to clock_gate_late_buffers delay buffers of about clock_gate_late_step ns each in
# front of its clock input, as long as its registers stay within clock_gate_late_skew ns of the earliest
# register or SRAM clock pin.
set clock_gate_late_slack 0.4
set clock_gate_late_buffers 3
set clock_gate_late_skew 0.38
# Each of these buffers drives one gate's clock input. sg13g2_buf_8 drew 10 uW apiece at the workload,
# 1.98 mW for 196 of them in release 2.0's first build, and sg13g2_buf_1 draws a quarter of that for
# 0.117 ns of delay at the slow corner on average (0.159 ns at most, output slew under 0.11 ns).
set clock_gate_late_buffer sg13g2_buf_1
set clock_gate_late_step 0.12
set clock_min_routing_layer Metal4
set clock_max_routing_layer Metal5
# A tree cell's clock pins are reached from Metal4 by a via stack, so each pin keeps clock_pin_clearance
# um from the Metal4 supply straps and the SRAMs' Metal4 halo. A cell that misses moves by up to
# clock_pin_reach sites along its row, or along the rows up to clock_pin_rows above and below.
set clock_pin_clearance 0.6
set clock_pin_reach 64
set clock_pin_rows 3
# Detailed router iterations for the trunk nets alone, ahead of the other nets. A trunk net's wire off
# Metal4 and Metal5 counts as pin access within trunk_pin_access um of its pins, as the layout check has it.
set trunk_route_end_iteration 10
set trunk_pin_access 1.5
set clock_insertion_limit 2.7
set clock_skew_limit 0.6
set sram_clock_offset_limit 0.1
# Legalization after hold repair may move cells this far (sites, rows) when the pin channels are full
set cts_max_displacement {1500 300}

# Hold repair margin on top of the SDC's 0.05 ns hold uncertainty
set hold_margin 0.05
# Chains of this many rebuffer cells or more are taken out after setup repair
set rebuffer_chain_length 4
set hold_buffer_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}

# Global route
# Capacity held back from the global router on each layer, for the detailed router.
# With 0.5 on Metal3 and 0.15 above, the router took 29 rounds to clear about 1,000 overflow over the
# matching queue, and those rounds sent clock nets on detours of three to four times their length
# (0.9 ns of wire delay, 1.2 ns of hold). With Metal4 and above left whole it took 3 rounds, and no
# clock net has more than 0.09 ns of wire delay.
set grt_adjustment_metal2 0.65
set grt_adjustment_metal3 0.4
set grt_adjustment_upper 0.0
# Setup margin of the repair from global-route parasitics. The estimates carry sign-off's slow-corner
# capacitance; the margin covers detours and coupling that the detailed route adds.
set grt_setup_margin 0.3
# Metal4 blocked this far beyond each SRAM's outline, in um
set macro_metal4_halo 1.0
# Antenna diodes. With a ratio margin of 10 at global route, the detailed route left 19 nets over the
# ratio, so the global-route repair keeps 30 percent below it.
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 30

# Detailed route and filler cells. Decap cells take the wide gaps, since the plain filler cells leave
# Activ at 33% of the die against the kit's minimum of 35%; with decap cells it reaches about 37%.
set filler_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
# Metal fill, per layer: space to drawn metal, space between fill shapes, minimum and maximum width,
# and the largest cell that holds one fill shape, in um. The kit's filler rules are 0.42, 0.42, 1.0 and
# 5.0 on Metal1 to Metal5 and 3.0, 3.0, 5.0 and 10.0 on TopMetal1. The cell size sets the density in
# open areas (5 um in 7 um, about 51%), while slivers between wires are filled up to the rules.
set fill_rules {
  Metal1    {0.45 0.45 1.0 5.0 7.0}
  Metal2    {0.45 0.45 1.0 5.0 7.0}
  Metal3    {0.45 0.45 1.0 5.0 7.0}
  Metal4    {0.45 0.45 1.0 5.0 7.0}
  Metal5    {0.45 0.45 1.0 5.0 7.0}
  TopMetal1 {3.05 3.05 5.0 10.0 15.0}
}
# Fill keeps fill_quiet_distance um from the clock nets and from nets with less than fill_quiet_slack ns
# of setup slack at slow, on their layer and the layers next to it.
set fill_quiet_distance 1.0
set fill_quiet_slack 0.5
# Detailed router iterations. The first call runs to route_end_iteration; runs of this block fell to
# about 500 markers by the ninth iteration and then by about 20 an iteration. Further calls of
# route_more_iterations follow while each removes at least route_min_gain of the markers.
set route_end_iteration 20
set route_more_iterations 8
set route_min_gain 0.1
set route_max_calls 3

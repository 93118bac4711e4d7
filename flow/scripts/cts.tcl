# Clock trees, then setup and hold repair with the trees built
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] repair_procs.tcl]
load_stage $build_dir/7_dpl.odb
read_constraints func
apply_dont_use
apply_padding
set_layer_parasitics
set_wire_rc -clock -layers [list $clock_min_routing_layer $clock_max_routing_layer]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_routing_layer-$clock_max_routing_layer
set block [ord::get_db_block]

# Clock gates
# A gate with a buffer tree below it is clocked that tree's delay before its registers, and its enable
# loses the same time (0.5 ns on the worst gating checks of the first routed block). Each gate therefore
# gets a copy for every group of at most cts_cluster_size registers, placed at the group's centre, so
# that it drives its registers directly. The original keeps the first group.
proc span_groups {sinks} {
  global cts_cluster_size
  set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -real [lmap sink $sinks {lindex $sink 2}]]
  set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
  set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] <= $cts_cluster_size} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [span_groups [lrange $sorted 0 [expr {$half - 1}]]] [span_groups [lrange $sorted $half end]]]
}
proc place_at_centre {inst sinks} {
  set x [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / double([llength $sinks]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set gates {}
foreach inst [$block getInsts] {
  if {[is_clock_gate [[$inst getMaster] getName]]} { lappend gates $inst }
}
set gate_copies 0
set split_gates 0
foreach gate $gates {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} { continue }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  set groups [span_groups $sinks]
  if {[llength $groups] < 2} { continue }
  incr split_gates
  place_at_centre $gate [lindex $groups 0]
  foreach group [lrange $groups 1 end] {
    incr gate_copies
    set copy [odb::dbInst_create $block [$gate getMaster] clock_gate_copy_$gate_copies]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block clock_gate_copy_${gate_copies}_clock]
    [$copy findITerm GCLK] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    place_at_centre $copy $group
  }
}
global_connect
if {[supply_unconnected_count] > 0} { fail "[supply_unconnected_count] supply pins unconnected after the gate copies" }
puts "Clock gates split: $split_gates, copies added: $gate_copies"

# SRAM clock pins
# The tree builder gives macros a tree of their own, which clocks them apart from their capture
# registers. Each SRAM clock pin therefore leaves the tree and joins a leaf net of its capture registers.
set sram_clocks {}
foreach master $sram_masters {
  foreach inst [macro_instances $master] {
    set captures [sram_capture_registers $inst]
    if {[llength $captures] == 0} { fail "no capture registers found for [$inst getName]" }
    foreach iterm [$inst getITerms] {
      if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} { continue }
      lappend sram_clocks [list $iterm $captures]
      $iterm disconnect
    }
  }
}
if {[llength $sram_clocks] != 11} { fail "expected 11 SRAM clock pins, found [llength $sram_clocks]" }

# Trees
# No non-default rule on the trees: with one, repair_timing after the tree can stop with ODB-0445.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size $cts_macro_cluster_size -macro_clustering_max_diameter $cts_macro_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets -apply_ndr none

# Each SRAM clock pin joins the free-running leaf net that clocks most of its capture registers.
foreach entry $sram_clocks {
  lassign $entry iterm captures
  set candidates [dict create]
  foreach register $captures {
    set net [[$register findITerm CLK] getNet]
    if {$net eq "NULL"} { continue }
    dict incr candidates [$net getName]
  }
  set best ""
  set best_loads 0
  set best_captures 0
  dict for {name count} $candidates {
    set net [$block findNet $name]
    set loads [llength [$net getITerms]]
    incr loads -1
    if {$loads >= $cts_cluster_size || ![net_is_ungated $net]} { continue }
    if {$best eq "" || $count > $best_captures || ($count == $best_captures && $loads < $best_loads)} {
      set best $name
      set best_loads $loads
      set best_captures $count
    }
  }
  if {$best eq ""} { fail "no free-running leaf net with room for [iterm_name $iterm]" }
  $iterm connect [$block findNet $best]
  puts "[iterm_name $iterm] joins $best ($best_loads loads, $best_captures capture registers)"
}
estimate_parasitics -placement

# Equal insertion delay
# The crossing between clk and s_axi_aclk relies on both trees having the same insertion delay, so a
# chain of buffers goes in at the root of the faster tree, in rounds that measure the delay of each buffer.
proc clock_mean {port} {
  set arrivals {}
  foreach sink [clock_sinks $port] {
    lappend arrivals [sink_arrival [lindex $sink 0]]
  }
  return [mean $arrivals]
}
proc add_root_buffers {port count first} {
  global block clock_balance_buffer
  for {set index $first} {$index < $first + $count} {incr index} {
    set net [[$block findBTerm $port] getNet]
    lassign [[[lindex [$net getITerms] 0] getInst] getLocation] x y
    insert_buffer -buffer_cell $clock_balance_buffer -net [$net getName] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_balance_${port}_$index -net_name clock_balance_${port}_$index
  }
  foreach net [$block getNets] {
    if {[string match "clock_balance_${port}_*" [$net getName]]} { $net setSigType CLOCK }
  }
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
set means [dict create clk [clock_mean clk] s_axi_aclk [clock_mean s_axi_aclk]]
puts [format "Mean insertion delay before balancing: clk %.3f ns, s_axi_aclk %.3f ns" \
  [dict get $means clk] [dict get $means s_axi_aclk]]
set early [expr {[dict get $means clk] < [dict get $means s_axi_aclk] ? "clk" : "s_axi_aclk"}]
set late [expr {$early eq "clk" ? "s_axi_aclk" : "clk"}]
set late_mean [dict get $means $late]
set early_mean [dict get $means $early]
set balance_buffers 0
set step 0.15
for {set round 0} {$round < 8} {incr round} {
  set difference [expr {$late_mean - $early_mean}]
  if {$difference < 0.5 * $step} { break }
  set count [expr {max(1, int(floor($difference / $step)))}]
  add_root_buffers $early $count $balance_buffers
  incr balance_buffers $count
  set next_mean [clock_mean $early]
  if {$next_mean <= $early_mean} { fail "balance buffers on $early added no delay" }
  set step [expr {($next_mean - $early_mean) / $count}]
  set early_mean $next_mean
}
puts [format "Mean insertion delay after %d balance buffers: %s %.3f ns, %s %.3f ns" \
  $balance_buffers $late $late_mean $early $early_mean]

# Tree cells
# The trees are legalized on their own. Their buffers and gates then stay in place while repair and
# hold cells are legalized, so that cells pushed out of a full pin channel never move a clock buffer.
detailed_placement
set tree_cells [concat [clock_tree_cells clk] [clock_tree_cells s_axi_aclk]]
foreach inst $tree_cells { $inst setPlacementStatus FIRM }
puts "[llength $tree_cells] clock tree cells held in place"
estimate_parasitics -placement

# Constraints again with the trees built, so that port budgets count from them
read_constraints func
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Setup
set wns [sta::worst_slack -max]
for {set round 0} {$round < $repair_bounded_rounds && $wns < -$repair_full_effort_wns} {incr round} {
  puts "Worst slack [format %.3f $wns] ns: bounded setup repair"
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes $repair_bounded_passes -skip_last_gasp
  estimate_parasitics -placement
  set wns [sta::worst_slack -max]
}
if {$wns >= -$repair_full_effort_wns} {
  puts "Worst slack [format %.3f $wns] ns: full setup repair"
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  estimate_parasitics -placement
}

remove_rebuffer_chains

repair_hold

# Placement
# Setup and hold are repaired once more on the legal placement and the few new cells legalized again.
legalize
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_slew_and_load
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
estimate_parasitics -placement
remove_rebuffer_chains
repair_hold
if {[legalize]} { puts "Cells moved far in the second legalization too" }
set hold_masters [dict create]
foreach inst [$block getInsts] {
  if {[string match "hold*" [$inst getName]]} { dict incr hold_masters [[$inst getMaster] getName] }
}
set hold_buffers [tcl::mathop::+ 0 {*}[dict values $hold_masters]]
puts "Hold buffers by cell: $hold_masters"
foreach inst $tree_cells { $inst setPlacementStatus PLACED }
optimize_mirroring
utl::teeStringBegin
set status [catch {check_placement -verbose} message]
set text [utl::teeStringEnd]
if {$status} { fail "check_placement: $message" }
write_stage 8_cts

# Timing at both corners, mode func
estimate_parasitics -placement
define_path_groups
set out [open $report_dir/8_cts_timing.rpt w]
foreach corner {slow fast} {
  puts $out [format "setup_wns_${corner}_ns %.3f" [sta::worst_slack -corner $corner -max]]
  puts $out [format "setup_tns_${corner}_ns %.3f" [sta::total_negative_slack -corner $corner -max]]
  puts $out [format "hold_wns_${corner}_ns %.3f" [sta::worst_slack -corner $corner -min]]
  puts $out [format "hold_tns_${corner}_ns %.3f" [sta::total_negative_slack -corner $corner -min]]
}
puts $out "hold_buffers $hold_buffers"
dict for {master count} $hold_masters { puts $out "hold_cells_$master $count" }
puts $out "balance_buffers $balance_buffers"
close $out
report_checks -corner slow -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/8_cts_paths.rpt
report_checks -corner slow -path_delay max -group_path_count 1 -endpoint_path_count 1 -format end \
  -digits 3 > $report_dir/8_cts_groups.rpt
report_checks -corner fast -path_delay min -group_path_count 3 -format full_clock_expanded \
  -digits 3 > $report_dir/8_cts_hold.rpt
report_stage_area $report_dir/8_cts_area.rpt

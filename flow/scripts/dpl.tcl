# Detailed placement and the placed reports
source [file join [file dirname [info script]] common.tcl]
load_stage $build_dir/6_repair.odb
read_constraints func
apply_dont_use
set padded [apply_padding]
set_layer_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Spare cells
# The pool is placed after repair, so that no repair step before the clock tree sees it, and every cell
# and tie net is dont_touch for the repairs after it. Inputs are tied low through tie cells of their own
# cluster and outputs stay open. The flip-flops' clock pins are tied as well, since a dont_touch
# flip-flop on a clock net stops the tree builder.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set rows {}
foreach row [$block getRows] { lappend rows [$row getBBox] }

# Row under a point, or NULL
proc row_at {x y} {
  foreach box $::rows {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return $box }
  }
  return NULL
}

# Nearest point with a row, searched outwards along x and y in 5 um steps up to reach um
proc free_spot {x y reach} {
  set step [ord::microns_to_dbu 5.0]
  for {set offset 0} {$offset <= [ord::microns_to_dbu $reach]} {incr offset $step} {
    foreach {dx dy} [list 0 $offset 0 -$offset $offset 0 -$offset 0] {
      if {[row_at [expr {$x + $dx}] [expr {$y + $dy}]] ne "NULL"} { return [list [expr {$x + $dx}] [expr {$y + $dy}]] }
    }
  }
  return {}
}

# Base cluster at a free spot near x y, unless another stands within half a pitch
proc add_base_cluster {x y} {
  global clusters pitch spare_pitch
  set spot [free_spot $x $y [expr {$spare_pitch / 2}]]
  if {[llength $spot] == 0} { return }
  lassign $spot sx sy
  foreach cluster $clusters {
    lassign $cluster kind cx cy
    if {hypot($cx - $sx, $cy - $sy) < $pitch / 2} { return }
  }
  lappend clusters [list base $sx $sy]
}

# Cluster points: channels, gaps and the west strip first, then the grid
set pitch [ord::microns_to_dbu $spare_pitch]
set clusters {}
foreach box [concat [pin_channels] [column_margins]] {
  lassign $box x1 y1 x2 y2
  set along_x [expr {$x2 - $x1 >= $y2 - $y1}]
  set length [expr {$along_x ? $x2 - $x1 : $y2 - $y1}]
  set count [expr {max(1, round(double($length) / $pitch))}]
  for {set i 0} {$i < $count} {incr i} {
    set offset [expr {round(($i + 0.5) * $length / $count)}]
    set x [expr {$along_x ? $x1 + $offset : ($x1 + $x2) / 2}]
    set y [expr {$along_x ? ($y1 + $y2) / 2 : $y1 + $offset}]
    add_base_cluster $x $y
  }
}
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} { add_base_cluster $x $y }
}

# Registers, and dense clusters where the likely units hold many
set registers {}
set unit_registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} { continue }
  lassign [$inst getLocation] x y
  lappend registers [list $x $y]
  if {[lindex [split [$inst getName] .] 0] in $spare_dense_units} { lappend unit_registers [list $x $y] }
}
if {[llength $registers] < 1000} { fail "only [llength $registers] registers found" }
set half [expr {$pitch / 2}]
for {set x [$core xMin]} {$x < [$core xMax]} {incr x $pitch} {
  for {set y [$core yMin]} {$y < [$core yMax]} {incr y $pitch} {
    set count 0
    foreach point $unit_registers {
      lassign $point rx ry
      if {$rx >= $x && $rx < $x + $pitch && $ry >= $y && $ry < $y + $pitch} { incr count }
    }
    if {$count < $spare_dense_registers} { continue }
    set spot [free_spot [expr {$x + $half}] [expr {$y + $half}] [expr {$spare_pitch / 2}]]
    if {[llength $spot] > 0} { lappend clusters [list dense {*}$spot] }
  }
}

# Clusters with a register within reach
# The grid also covers the empty south-east of the core and the strips beside the macros. A cluster
# that no register lies within spare_reach of can serve no change, so it is left out.
set reach [ord::microns_to_dbu $spare_reach]
set kept {}
foreach cluster $clusters {
  lassign $cluster kind x y
  foreach point $registers {
    lassign $point rx ry
    if {hypot($rx - $x, $ry - $y) <= $reach} {
      lappend kept $cluster
      break
    }
  }
}
puts "Spare clusters with a register within reach: [llength $kept] of [llength $clusters]"
set clusters $kept

# Cells of each cluster side by side on the row at its point, legalized with every other cell below
set tie_master [[ord::get_db] findMaster $spare_tie_cell]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_cells {}
set spare_nets {}
set index 0
foreach cluster $clusters {
  lassign $cluster kind x y
  set name [format "spare_%03d" $index]
  incr index
  set masters [lmap cell [expr {$kind eq "base" ? $spare_base_cells : $spare_dense_cells}] {[ord::get_db] findMaster $cell}]
  set width 0
  foreach master $masters { incr width [expr {[$master getWidth] + 2 * $padding_sites * $site_width}] }
  set row [row_at $x $y]
  set left [expr {max([$row xMin], min($x - $width / 2, [$row xMax] - $width))}]
  set left [expr {[$row xMin] + (($left - [$row xMin]) / $site_width) * $site_width}]
  set inputs {}
  foreach master $masters {
    set cell_name ${name}_[string map {sg13g2_ ""} [$master getName]]
    set inst [odb::dbInst_create $block $master $cell_name]
    $inst setLocation $left [$row yMin]
    $inst setPlacementStatus PLACED
    set spare_intended($cell_name) [list $left [$row yMin]]
    lappend spare_cells $inst
    incr left [expr {[$master getWidth] + 2 * $padding_sites * $site_width}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} { lappend inputs $iterm }
    }
  }
  for {set tie 0} {$tie * $spare_tie_fanout < [llength $inputs]} {incr tie} {
    set tie_inst [odb::dbInst_create $block $tie_master ${name}_tie$tie]
    $tie_inst setLocation $left [$row yMin]
    $tie_inst setPlacementStatus PLACED
    set spare_intended(${name}_tie$tie) [list $left [$row yMin]]
    lappend spare_cells $tie_inst
    incr left [$tie_master getWidth]
    set net [odb::dbNet_create $block ${name}_low$tie]
    lappend spare_nets $net
    [$tie_inst findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$tie * $spare_tie_fanout}] [expr {($tie + 1) * $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
  }
}
global_connect
if {[supply_unconnected_count] > 0} { fail "[supply_unconnected_count] supply pins unconnected after the spare cells" }
foreach inst $spare_cells { $inst setDoNotTouch 1 }
foreach net $spare_nets { $net setDoNotTouch 1 }

# Reach of the pool from every register
set reach_max 0.0
foreach point $registers {
  lassign $point rx ry
  set nearest ""
  foreach cluster $clusters {
    lassign $cluster kind x y
    set distance [expr {hypot($rx - $x, $ry - $y) / double($dbu)}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  set reach_max [expr {max($reach_max, $nearest)}]
}
puts [format "Spare clusters %d, cells %d, largest distance from a register %.1f um" \
  [llength $clusters] [llength $spare_cells] $reach_max]
if {$reach_max > $spare_reach} { fail [format "a register lies %.1f um from the nearest spare cluster, over %.1f" $reach_max $spare_reach] }

detailed_placement
optimize_mirroring

# Legalization costs the setup repair up to half a nanosecond, so the worst paths are sized once more in place.
estimate_parasitics -placement
if {[sta::worst_slack -max] < 0.0} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence "sizeup,swap"
  detailed_placement
}
utl::teeStringBegin
set status [catch {check_placement -verbose} message]
set text [utl::teeStringEnd]
if {$status} { fail "check_placement: $message" }
# Spare pool after legalization, cluster by cluster
set out [open $report_dir/7_dpl_spares.rpt w]
set types [dict create]
foreach inst $spare_cells { dict incr types [[$inst getMaster] getName] }
set spare_move_max 0.0
foreach inst $spare_cells {
  lassign $spare_intended([$inst getName]) x y
  lassign [$inst getLocation] px py
  set spare_move_max [expr {max($spare_move_max, (abs($px - $x) + abs($py - $y)) / double($dbu))}]
}
set gates [llength [lsearch -all -inline -not -glob [lmap inst $spare_cells {$inst getName}] *_tie*]]
puts $out "spare_clusters [llength $clusters]"
puts $out "spare_clusters_base [llength [lsearch -all -index 0 $clusters base]]"
puts $out "spare_clusters_dense [llength [lsearch -all -index 0 $clusters dense]]"
puts $out "spare_gates $gates"
puts $out "spare_tie_cells [expr {[llength $spare_cells] - $gates}]"
puts $out [format "spare_legalization_move_max_um %.1f" $spare_move_max]
dict for {master count} $types { puts $out "spare_type $master $count" }
puts $out [format "spare_register_reach_max_um %.1f" $reach_max]
set index 0
foreach cluster $clusters {
  lassign $cluster kind x y
  set name [format "spare_%03d" $index]
  incr index
  set members [lsearch -all -inline -glob [lmap inst $spare_cells {$inst getName}] ${name}_*]
  set xs [lmap member $members {lindex [[$block findInst $member] getLocation] 0}]
  set ys [lmap member $members {lindex [[$block findInst $member] getLocation] 1}]
  set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs] * $dbu)}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys] * $dbu)}]
  puts $out [format "spare_cluster %s %s %.1f %.1f %d" $name $kind $cx $cy [llength $members]]
}
close $out

write_stage 7_dpl

# Timing at the slow corner, mode func
estimate_parasitics -placement
define_path_groups

set out [open $report_dir/7_dpl_timing.rpt w]
puts $out [format "setup_wns_slow_ns %.3f" [sta::worst_slack -corner slow -max]]
puts $out [format "setup_tns_slow_ns %.3f" [sta::total_negative_slack -corner slow -max]]
puts $out [format "hold_wns_slow_ns %.3f" [sta::worst_slack -corner slow -min]]
puts $out [format "hold_wns_fast_ns %.3f" [sta::worst_slack -corner fast -min]]
close $out
report_checks -corner slow -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/7_dpl_paths.rpt
report_checks -corner slow -path_delay max -group_path_count 1 -endpoint_path_count 1 -format end \
  -digits 3 > $report_dir/7_dpl_groups.rpt
report_checks -corner fast -path_delay min -group_path_count 3 -digits 3 > $report_dir/7_dpl_hold.rpt
report_grades 7_dpl

# Area, cells and padding
report_stage_area $report_dir/7_dpl_area.rpt
report_design_area

# Congestion estimate from a global route that is not kept
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15
lift_reserved_tracks
global_route -allow_congestion -congestion_report_file $report_dir/7_dpl_congestion.rpt -verbose

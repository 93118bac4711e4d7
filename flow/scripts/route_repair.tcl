# Whole-block check of the routes after the trunk repair, with the nets at its markers routed again
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] trunk_procs.tcl]
load_stage $build_dir/12_trunk_repair.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_routing_layer-$clock_max_routing_layer
set block [ord::get_db_block]

# Trunk nets held
# They are held before the router's first call of the session, as in the route stage. Held after a
# call, the router stopped with DRT-0053 in a later one (a trial on sign-off run 5's routes).
set trunks [trunk_nets]
set held [hold_nets $trunks]

# Markers of the whole block
proc check_block {report name} {
  file delete -force $report
  drt::check_drc -output_file $report -marker_name $name
  if {![file exists $report]} { fail "the whole-block check wrote no report" }
  set drc [open $report]
  set text [read $drc]
  close $drc
  return [list [regexp -all -line {^\s*violation type:} $text] $text]
}
lassign [check_block $report_dir/13_route_repair_check.rpt route_repair_check] markers_before text
puts "Whole-block check with the trunk nets held: $markers_before markers"

# Nets at the markers routed again around the held trunk nets
set rerouted {}
set drc_count 0
if {$markers_before > 0} {
  set marker_nets [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] { dict set marker_nets $name 1 }
  set reserved_boxes [lift_reserved_tracks]
  global_route -start_incremental
  foreach name [dict keys $marker_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {"\\" ""} $name]] }
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} { continue }
    odb::dbWire_destroy [$net getWire]
    lappend rerouted [$net getName]
  }
  puts "Nets routed again: [llength $rerouted] $rerouted"
  global_route -end_incremental
  restore_reserved_tracks $reserved_boxes
  set report $report_dir/13_route_repair_drc.rpt
  file delete -force $report
  utl::teeStringBegin
  detailed_route -output_drc $report -droute_end_iter $route_more_iterations -verbose 1
  set route_text [utl::teeStringEnd]
  set logged [regexp -all -inline {Number of violations = (\d+)} $route_text]
  if {[llength $logged] == 0} { fail "no violation count in the router's output" }
  set drc_count [lindex $logged end]
  if {[file exists $report]} {
    set drc [open $report]
    set drc_count [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
  } elseif {$drc_count != 0} {
    fail "the router counted $drc_count violations but wrote no report"
  }
}
release_nets

set trunk_misses [trunk_layer_misses $trunks $trunk_pin_access]
check_antennas -report_file $report_dir/13_route_repair_antennas.rpt
set antenna_nets [ant::antenna_violation_count]
if {[supply_unconnected_count] > 0} { fail "[supply_unconnected_count] supply pins unconnected" }
write_stage 13_route_repair

# Timing from a fresh extraction at each corner
set ::clock_tree_built 1
read_constraints func
set_layer_parasitics
write_corner_spefs $build_dir/13_route_repair
read_corner_spefs $build_dir/13_route_repair
define_path_groups
set out [open $report_dir/13_route_repair.rpt w]
puts $out "trunk_nets_held $held"
puts $out "check_markers $markers_before"
puts $out "nets_rerouted [llength $rerouted]"
puts $out "drc_violations $drc_count"
puts $out "antenna_violating_nets $antenna_nets"
puts $out "trunk_nets_off_clock_layers $trunk_misses"
foreach corner {slow fast} {
  puts $out [format "setup_wns_${corner}_ns %.3f" [sta::worst_slack -corner $corner -max]]
  puts $out [format "setup_tns_${corner}_ns %.3f" [sta::total_negative_slack -corner $corner -max]]
  puts $out [format "hold_wns_${corner}_ns %.3f" [sta::worst_slack -corner $corner -min]]
  puts $out [format "hold_tns_${corner}_ns %.3f" [sta::total_negative_slack -corner $corner -min]]
}
close $out
report_checks -corner slow -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/13_route_repair_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 3 -format full_clock_expanded \
  -digits 3 > $report_dir/13_route_repair_hold.rpt
if {$drc_count > 0} { puts "FLOW-WARNING: $drc_count routing violations, see $report_dir/13_route_repair_drc.rpt" }

# Both grades
report_grades 13_route_repair

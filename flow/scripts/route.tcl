# Detailed route of the nets other than the clock trunks
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] trunk_procs.tcl]
load_stage $build_dir/10_trunks.odb
set ::clock_tree_built 1
read_constraints func
set_layer_parasitics
apply_padding
set block [ord::get_db_block]

# Trunk nets held
# The trunk stage routed the clock trunk nets. Each is held as special wires, which the router keeps as
# they are, while the other nets are routed; a trunk net that the trunk stage left unrouted is routed
# with them.
set trunks [trunk_nets]
set trunks_held [hold_nets $trunks]
puts "Trunk nets: [llength $trunks], held: $trunks_held"

# Routing
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_routing_layer-$clock_max_routing_layer
# Violations after routing, from the router's report, or from its last iteration's count when it wrote none
proc route_and_count {report end_iteration} {
  file delete -force $report
  utl::teeStringBegin
  detailed_route -output_drc $report -droute_end_iter $end_iteration -save_guide_updates -verbose 1
  set text [utl::teeStringEnd]
  set logged [regexp -all -inline {Number of violations = (\d+)} $text]
  if {[llength $logged] == 0} { fail "no violation count in the router's output" }
  set last [lindex $logged end]
  if {![file exists $report]} {
    if {$last != 0} { fail "the router counted $last violations but wrote no report" }
    return 0
  }
  set count 0
  set drc [open $report]
  foreach line [split [read $drc] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr count }
  }
  close $drc
  return $count
}
# The router runs on while its markers fall. Each further call starts from the routes it has and
# stops after route_more_iterations; the stage stops calling it once a call removes less than
# route_min_gain of the markers, and the markers left are read from its report.
set drc_count [route_and_count $report_dir/10_route_drc.rpt $route_end_iteration]
set route_calls 1
while {$drc_count > 0 && $route_calls < $route_max_calls} {
  incr route_calls
  puts "Detailed route call $route_calls from $drc_count markers"
  set previous $drc_count
  set drc_count [route_and_count $report_dir/10_route_drc.rpt $route_more_iterations]
  if {$drc_count > (1.0 - $route_min_gain) * $previous} { break }
}
release_nets
set trunk_misses [trunk_layer_misses $trunks $trunk_pin_access]
check_antennas -report_file $report_dir/10_route_antennas.rpt
set antenna_nets [ant::antenna_violation_count]
# Antennas that the router leaves are repaired with diodes in the ECO stage.
if {[supply_unconnected_count] > 0} { fail "[supply_unconnected_count] supply pins unconnected after routing" }
write_stage 10_route

# Timing from extracted parasitics at each corner, as sign-off scales them
write_corner_spefs $build_dir/10_route
read_corner_spefs $build_dir/10_route
define_path_groups
set out [open $report_dir/10_route.rpt w]
puts $out "drc_violations $drc_count"
puts $out "antenna_violating_nets $antenna_nets"
puts $out "route_calls $route_calls"
puts $out "trunk_nets [llength $trunks]"
puts $out "trunk_nets_held $trunks_held"
puts $out "trunk_nets_off_clock_layers $trunk_misses"
foreach corner {slow fast} {
  puts $out [format "setup_wns_${corner}_ns %.3f" [sta::worst_slack -corner $corner -max]]
  puts $out [format "setup_tns_${corner}_ns %.3f" [sta::total_negative_slack -corner $corner -max]]
  puts $out [format "hold_wns_${corner}_ns %.3f" [sta::worst_slack -corner $corner -min]]
  puts $out [format "hold_tns_${corner}_ns %.3f" [sta::total_negative_slack -corner $corner -min]]
}
close $out
report_checks -corner slow -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/10_route_paths.rpt
report_checks -corner slow -path_delay max -group_path_count 1 -endpoint_path_count 1 -format end \
  -digits 3 > $report_dir/10_route_groups.rpt
report_checks -corner fast -path_delay min -group_path_count 3 -format full_clock_expanded \
  -digits 3 > $report_dir/10_route_hold.rpt
report_stage_area $report_dir/10_route_area.rpt
if {$drc_count > 0} { puts "FLOW-WARNING: $drc_count routing violations, see $report_dir/10_route_drc.rpt" }
if {$antenna_nets > 0} { puts "FLOW-WARNING: $antenna_nets nets break the antenna rules, see $report_dir/10_route_antennas.rpt" }

# Both grades
report_grades 10_route

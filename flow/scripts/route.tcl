# Filler cells and detailed route
source [file join [file dirname [info script]] common.tcl]
load_stage $build_dir/9_grt.odb
set ::clock_tree_built 1
read_constraints func
set_layer_parasitics

# Filler cells
# Placed ahead of the router, fillers route clean on this kit; decap cells are never used.
filler_placement $filler_cells
global_connect
if {[supply_unconnected_count] > 0} { fail "[supply_unconnected_count] supply pins unconnected after fill" }
utl::teeStringBegin
set status [catch {check_placement -verbose} message]
set text [utl::teeStringEnd]
if {$status} { fail "check_placement: $message" }

# Routing
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_routing_layer-$clock_max_routing_layer
detailed_route -output_drc $report_dir/10_route_drc.rpt -verbose 1
if {![file exists $report_dir/10_route_drc.rpt]} { fail "the router wrote no violation report" }
set drc_count 0
set drc [open $report_dir/10_route_drc.rpt]
foreach line [split [read $drc] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} { incr drc_count }
}
close $drc
check_antennas -report_file $report_dir/10_route_antennas.rpt
set antenna_nets [ant::antenna_violation_count]
write_stage 10_route

# Timing from extracted parasitics at both corners
# One extraction serves both corners, so the fast corner's hold reads slightly pessimistic.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/10_route.spef
foreach corner {slow fast} { read_spef -corner $corner $build_dir/10_route.spef }
define_path_groups
set out [open $report_dir/10_route.rpt w]
puts $out "drc_violations $drc_count"
puts $out "antenna_violating_nets $antenna_nets"
foreach corner {slow fast} {
  puts $out [format "setup_wns_${corner}_ns %.3f" [sta::worst_slack -corner $corner -max]]
  puts $out [format "setup_tns_${corner}_ns %.3f" [sta::total_negative_slack -corner $corner -max]]
  puts $out [format "hold_wns_${corner}_ns %.3f" [sta::worst_slack -corner $corner -min]]
}
close $out
report_stage_area $report_dir/10_route_area.rpt
if {$drc_count > 0} { puts "FLOW-WARNING: $drc_count routing violations, see $report_dir/10_route_drc.rpt" }

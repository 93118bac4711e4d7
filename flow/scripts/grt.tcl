# Global route with the clock trunks on Metal4 and Metal5
source [file join [file dirname [info script]] common.tcl]
load_stage $build_dir/8_cts.odb
set ::clock_tree_built 1
read_constraints func
apply_dont_use
# Antenna repair legalizes its diodes, so the padding is set again for it.
apply_padding
set_layer_parasitics
set_wire_rc -clock -layers [list $clock_min_routing_layer $clock_max_routing_layer]

# The router applies the clock range to nets from the root to the last buffer level; leaf nets take the signal range.
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_routing_layer-$clock_max_routing_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15

utl::teeStringBegin
global_route -allow_congestion -congestion_report_file $report_dir/9_grt_congestion.rpt -verbose
set text [utl::teeStringEnd]
set overflow ""
set usage ""
foreach line [split $text "\n"] {
  if {[regexp {^Total\s+\d+\s+\d+\s+([0-9.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> usage_pct total]} {
    set usage $usage_pct
    set overflow $total
  }
}
if {$overflow eq ""} { fail "no congestion table in the global route output" }
regexp {Total wirelength: (\d+) um} $text -> wirelength

# Antennas
# Jumpers and diodes go in only on a route without overflow; repair_antennas legalizes and routes again.
set antenna_nets not_run
set diodes 0
if {$overflow == 0} {
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  check_antennas -report_file $report_dir/9_grt_antennas.rpt
  set antenna_nets [ant::antenna_violation_count]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $antenna_diode} { incr diodes }
  }
}

# Timing from the global routes at both corners
estimate_parasitics -global_routing
define_path_groups
set out [open $report_dir/9_grt.rpt w]
puts $out "routing_usage_pct $usage"
puts $out "overflow $overflow"
puts $out "wirelength_um $wirelength"
puts $out "antenna_diodes $diodes"
puts $out "antenna_violating_nets $antenna_nets"
foreach corner {slow fast} {
  puts $out [format "setup_wns_${corner}_ns %.3f" [sta::worst_slack -corner $corner -max]]
  puts $out [format "setup_tns_${corner}_ns %.3f" [sta::total_negative_slack -corner $corner -max]]
  puts $out [format "hold_wns_${corner}_ns %.3f" [sta::worst_slack -corner $corner -min]]
}
close $out
report_checks -corner slow -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/9_grt_paths.rpt
report_checks -corner slow -path_delay max -group_path_count 1 -endpoint_path_count 1 -format end \
  -digits 3 > $report_dir/9_grt_groups.rpt

report_stage_area $report_dir/9_grt_area.rpt
if {$overflow > 0} { fail "global route left $overflow overflow, see $report_dir/9_grt_congestion.rpt" }
if {$antenna_nets > 0} { fail "$antenna_nets nets break the antenna rules after repair, see $report_dir/9_grt_antennas.rpt" }
write_stage 9_grt

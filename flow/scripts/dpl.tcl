# Detailed placement and the placed reports
source [file join [file dirname [info script]] common.tcl]
load_stage $build_dir/6_repair.odb
read_constraints func
apply_dont_use
set padded [apply_padding]
set_layer_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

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

# Area, cells and padding
report_stage_area $report_dir/7_dpl_area.rpt
report_design_area

# Congestion estimate from a global route that is not kept
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15
lift_reserved_tracks
global_route -allow_congestion -congestion_report_file $report_dir/7_dpl_congestion.rpt -verbose

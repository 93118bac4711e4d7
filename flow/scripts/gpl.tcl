# Global placement
source [file join [file dirname [info script]] common.tcl]
load_stage $build_dir/4_pdn.odb
check_macros
read_constraints func
check_unconstrained $report_dir/5_gpl_unconstrained.rpt
if {[supply_unconnected_count] > 0} { fail "[supply_unconnected_count] supply pins unconnected" }
apply_dont_use
apply_padding
set_layer_parasitics

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15

# Timing-driven placement stays off: with scan flops on IHP it breaks the run.
global_placement -density $place_density -routability_driven

# Scan chains are stitched by location here once that step exists; SF_SCAN_STITCH_TCL names its script.
if {[info exists ::env(SF_SCAN_STITCH_TCL)] && $::env(SF_SCAN_STITCH_TCL) ne ""} {
  source $::env(SF_SCAN_STITCH_TCL)
}

estimate_parasitics -placement
set out [open $report_dir/5_gpl.rpt w]
puts $out [format "wns_slow_func_ns %.3f" [sta::worst_slack -max]]
puts $out [format "tns_slow_func_ns %.3f" [sta::total_negative_slack -max]]
close $out
report_worst_slack -max
report_tns

write_stage 5_gpl

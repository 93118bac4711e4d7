# Electrical and setup repair at the slow and fast corners
source [file join [file dirname [info script]] common.tcl]
load_stage $build_dir/5_gpl.odb
read_constraints func
apply_dont_use
apply_padding
set_layer_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

report_worst_slack -max -digits 3
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
report_worst_slack -max -digits 3

# Setup only here; hold is repaired after the clock tree. The effort is bounded, because paths that miss
# by whole periods need RTL changes and an unbounded repair runs for hours on them.
repair_timing -setup -setup_margin 0.0 -repair_tns 0 -max_passes 2 -max_iterations $repair_max_iterations -skip_last_gasp
estimate_parasitics -placement
report_worst_slack -max -digits 3

report_stage_area $report_dir/6_repair_area.rpt
write_stage 6_repair

# Whole-block check of a routed database by the detailed router, in a session of its own
# With SF_CHECK_HOLD set to 1 the clock trunk nets are held first, as the route, trunk repair and route
# repair stages hold them, so that the two checks of one database can be compared. The flow's closing
# check holds nothing and fails on any marker; with SF_CHECK_RECORD set to 1 the markers are only counted.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] trunk_procs.tcl]
set stage [expr {[info exists ::env(SF_CHECK_STAGE)] ? $::env(SF_CHECK_STAGE) : "13_route_fix"}]
set hold [expr {[info exists ::env(SF_CHECK_HOLD)] && $::env(SF_CHECK_HOLD)}]
set report_name [expr {[info exists ::env(SF_CHECK_REPORT)] ? $::env(SF_CHECK_REPORT) : "14_route_check"}]
load_stage $build_dir/$stage.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_routing_layer-$clock_max_routing_layer

set held 0
if {$hold} { set held [hold_nets [trunk_nets]] }

set marker_report $report_dir/${report_name}_markers.rpt
file delete -force $marker_report
drt::check_drc -output_file $marker_report -marker_name $report_name
if {![file exists $marker_report]} { fail "the router's check wrote no report" }
set drc [open $marker_report]
set text [read $drc]
close $drc
set markers [regexp -all -line {^\s*violation type:} $text]
set nets [dict create]
foreach {match name} [regexp -all -inline {net:(\S+)} $text] { dict set nets $name 1 }

set out [open $report_dir/$report_name.rpt w]
puts $out "database $stage"
puts $out "trunk_nets_held $held"
puts $out "markers $markers"
puts $out "marker_nets [lsort [dict keys $nets]]"
close $out
puts "Whole-block check of $stage with $held trunk nets held: $markers markers"
set record [expr {[info exists ::env(SF_CHECK_RECORD)] && $::env(SF_CHECK_RECORD)}]
if {!$record && $markers > 0} { fail "$markers markers in the routed block, see $marker_report" }

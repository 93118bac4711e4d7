# Global route with the clock trunks on Metal4 and Metal5, repair from the global routes, antenna repair
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] repair_procs.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
load_stage $build_dir/8_cts.odb
set ::clock_tree_built 1
read_constraints func
apply_dont_use
# Repair and antenna diodes legalize their cells, so the padding is set again.
apply_padding
set_layer_parasitics
set_wire_rc -clock -layers [list $clock_min_routing_layer $clock_max_routing_layer]
set block [ord::get_db_block]

# Metal4 over the SRAMs
# The SRAMs leave gaps between their Metal4 obstructions. The global router gives the macros no Metal4
# capacity, but the detailed router stepped into the gaps near the macro edges and shorted about 130
# wires to the SRAMs' VDD! and VSS! pins there. Metal4 over each SRAM is blocked for both routers.
# The block reaches macro_metal4_halo beyond the macro, since the routed block still had 62 Metal4
# markers where wires and via pads stopped at the edge, against supply pins that run up to it.
set halo [ord::microns_to_dbu $macro_metal4_halo]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal4] \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# The router applies the clock range to nets from the root to the last buffer level; leaf nets take the signal range.
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_routing_layer-$clock_max_routing_layer
set_global_routing_layer_adjustment Metal2 $grt_adjustment_metal2
set_global_routing_layer_adjustment Metal3 $grt_adjustment_metal3
set_global_routing_layer_adjustment Metal4-$max_routing_layer $grt_adjustment_upper

# Congestion table of the last global route in the captured text: usage in percent and total overflow
proc congestion_totals {text} {
  set result {}
  foreach line [split $text "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+([0-9.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> usage overflow]} {
      set result [list $usage $overflow]
    }
  }
  return $result
}

set reserved_boxes [lift_reserved_tracks]
utl::teeStringBegin
global_route -allow_congestion -congestion_report_file $report_dir/9_grt_congestion.rpt -verbose
set text [utl::teeStringEnd]
set totals [congestion_totals $text]
if {$totals eq ""} { fail "no congestion table in the global route output" }
lassign $totals first_usage first_overflow
if {![regexp {Total wirelength: (\d+) um} $text -> wirelength]} { fail "no wire length in the global route output" }
if {$first_overflow > 0} { fail "global route left $first_overflow overflow, see $report_dir/9_grt_congestion.rpt" }

# Tree cells stay where the tree stage put them while repair cells are legalized. Cells added by the
# script in changes are routed with them.
set tree_cells [concat [clock_tree_cells clk] [clock_tree_cells s_axi_aclk]]
proc legalize_incremental {{changes {}}} {
  global tree_cells
  foreach inst $tree_cells { $inst setPlacementStatus FIRM }
  global_route -start_incremental
  if {$changes ne ""} { uplevel #0 $changes }
  set moved_far [legalize]
  utl::teeStringBegin
  global_route -end_incremental -congestion_report_file $::report_dir/9_grt_congestion_incremental.rpt
  set text [utl::teeStringEnd]
  foreach inst $tree_cells { $inst setPlacementStatus PLACED }
  set totals [congestion_totals $text]
  if {$totals ne "" && [lindex $totals 1] > 0} { fail "incremental global route left [lindex $totals 1] overflow" }
  return $moved_far
}

# Slew and capacitance from the global routes
set ::parasitics_source -global_routing
update_parasitics
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_slew_and_load
legalize_incremental
update_parasitics

# Setup
set wns [sta::worst_slack -max]
for {set round 0} {$round < $repair_bounded_rounds && $wns < -$repair_full_effort_wns} {incr round} {
  puts "Worst slack [format %.3f $wns] ns: bounded setup repair"
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes $repair_bounded_passes -skip_last_gasp
  update_parasitics
  set wns [sta::worst_slack -max]
}
if {$wns >= -$repair_full_effort_wns} {
  puts "Worst slack [format %.3f $wns] ns: full setup repair"
  repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100
  update_parasitics
}
remove_rebuffer_chains

# Hold at both corners, then the new cells legalized and routed
repair_hold
if {[legalize_incremental]} { puts "Cells moved far in legalization after hold repair" }
update_parasitics
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# SRAM pin diodes
# They go in after the last repair that can split a net, so that each stays on its pin's net.
set macro_diodes {}
if {[legalize_incremental {set macro_diodes [place_macro_diodes macro_diode]}]} {
  puts "Cells moved far in legalization after the SRAM pin diodes"
}
puts "SRAM pin diodes placed: [llength $macro_diodes]"

# Antennas
# Diodes only, on a route without overflow; repair_antennas legalizes them with the padding and routes
# again. Jumpers are left out, as they add layer changes that the detailed router then has to fit.
repair_antennas $antenna_diode -diode_only -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
# repair_antennas left a diode inside a register's padding at a ratio margin of 30, so the cells are
# legalized once more with the padding.
if {[legalize_incremental]} { puts "Cells moved far in legalization after antenna repair" }
check_antennas -report_file $report_dir/9_grt_antennas.rpt
set antenna_nets [ant::antenna_violation_count]
set diodes 0
set repair_cells 0
set hold_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq $antenna_diode} { incr diodes }
  if {[string match "hold*" $name]} { incr hold_cells }
}

# Timing from the global routes at both corners
update_parasitics
define_path_groups
set out [open $report_dir/9_grt.rpt w]
puts $out "routing_usage_pct $first_usage"
puts $out "overflow $first_overflow"
puts $out "wirelength_um $wirelength"
puts $out "antenna_diodes $diodes"
puts $out "antenna_violating_nets $antenna_nets"
puts $out "macro_diodes_placed [llength $macro_diodes]"
set macro_pins_unprotected [write_macro_diode_summary $out]
puts $out "hold_cells $hold_cells"
foreach corner {slow fast} {
  puts $out [format "setup_wns_${corner}_ns %.3f" [sta::worst_slack -corner $corner -max]]
  puts $out [format "setup_tns_${corner}_ns %.3f" [sta::total_negative_slack -corner $corner -max]]
  puts $out [format "hold_wns_${corner}_ns %.3f" [sta::worst_slack -corner $corner -min]]
  puts $out [format "hold_tns_${corner}_ns %.3f" [sta::total_negative_slack -corner $corner -min]]
}
# Clock arrival at register and SRAM clock pins from the global routes, latest corner, for information
foreach port {clk s_axi_aclk} {
  set arrivals {}
  foreach sink [clock_sinks $port] {
    lassign $sink iterm kind
    if {$kind eq "gate" || ($kind eq "register" && [[$iterm getMTerm] getName] ne "CLK")} { continue }
    lappend arrivals [sink_arrival $iterm]
  }
  set arrivals [lsort -real $arrivals]
  puts $out [format "clock_${port}_insertion_min_ns %.3f" [lindex $arrivals 0]]
  puts $out [format "clock_${port}_insertion_mean_ns %.3f" [mean $arrivals]]
  puts $out [format "clock_${port}_insertion_max_ns %.3f" [lindex $arrivals end]]
}
close $out
report_checks -corner slow -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/9_grt_paths.rpt
report_checks -corner slow -path_delay max -group_path_count 1 -endpoint_path_count 1 -format end \
  -digits 3 > $report_dir/9_grt_groups.rpt
report_checks -corner fast -path_delay min -group_path_count 3 -format full_clock_expanded \
  -digits 3 > $report_dir/9_grt_hold.rpt
report_stage_area $report_dir/9_grt_area.rpt
utl::teeStringBegin
set status [catch {check_placement -verbose} message]
set text [utl::teeStringEnd]
if {$status} { fail "check_placement: $message" }
if {$antenna_nets > 0} { fail "$antenna_nets nets break the antenna rules after repair, see $report_dir/9_grt_antennas.rpt" }
# The ECO gives such pins a diode again, so they are only reported here.
if {$macro_pins_unprotected > 0} {
  puts "FLOW-WARNING: $macro_pins_unprotected SRAM pins have no diode within $macro_diode_reach um, see $report_dir/9_grt.rpt"
}
restore_reserved_tracks $reserved_boxes
write_stage 9_grt

# Both grades
report_grades 9_grt

# Worst setup paths by family at the slow corner, for one database and one grade, written as a
# reStructuredText table. A placed database is timed with placement wire estimates and ideal clocks,
# a routed one with the SPEF given in SF_TABLE_SPEF and propagated clocks. The functional mode is timed
# as sign-off times it, with scan_en and scan_mode held at 0.
source [file join [file dirname [info script]] common.tcl]

set odb $::env(SF_TABLE_ODB)
set grade $::env(SF_TABLE_GRADE)
set table $::env(SF_TABLE_REPORT)
array set grade_sdc {120 scatter_fusion.sdc 125 scatter_fusion_125.sdc}
if {![info exists grade_sdc($grade)]} { fail "unknown grade $grade" }
set ::env(SF_SDC_FUNC) $flow_dir/sdc/$grade_sdc($grade)
set spef [expr {[info exists ::env(SF_TABLE_SPEF)] ? $::env(SF_TABLE_SPEF) : ""}]

# One corner, as sign-off times it
define_corners slow
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
  read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
read_db $odb
set ::SIGNOFF_MODE 1
if {$spef ne ""} {
  if {![file exists $spef]} { fail "no parasitics $spef" }
  set ::clock_tree_built 1
  read_spef $spef
  read_constraints func
  set parasitics "extracted ($spef), propagated clocks"
} else {
  read_constraints func
  set_layer_parasitics slow
  estimate_parasitics -placement
  set parasitics "placement estimates, ideal clocks"
}

# Families
proc registers {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} { fail "no cells match $pattern" }
  return $cells
}
set gates [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates] == 0} { fail "no clock gates" }
set gate_pins [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]

set families {}
foreach master $sram_masters {
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macro_instances $master]] {
    set name [$inst getName]
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    lappend families "SRAM read $name" [list -through $outputs]
  }
}
lappend families "queue compare, select and update" [list -to [registers u_match_queue.*]]
lappend families "retire decision into sizer and FIFO" \
  [list -from [registers u_match_queue.*] -to [concat [registers u_defect_sizer.*] [registers u_output_fifo.*]]]
lappend families "clock gate enables" [list -to $gate_pins]
lappend families "defect_ready fanout" [list -from [get_ports defect_ready]]
lappend families "sizer" [list -to [registers u_defect_sizer.*]]
lappend families "output FIFO" [list -to [registers u_output_fifo.*]]
lappend families "merge tree" [list -to [registers u_merge_tree.*]]
lappend families "channel inputs" [list -from [get_ports {ch*_valid ch*_data[*]}]]
lappend families "defect link outputs" [list -to [get_ports {defect_valid defect_data[*]}]]
lappend families "control registers" [list -to [registers u_control_registers.*]]
lappend families "AXI4-Lite slave" [list -to [registers u_axi_lite_slave.*]]
lappend families "AXI4-Lite outputs" [list -to [get_ports {s_axi_*ready s_axi_*valid s_axi_*resp* s_axi_rdata*}]]
lappend families "whole block" {}

# Worst slack and failing endpoints of each family
set rows {}
foreach {name selector} $families {
  set paths [find_timing_paths -path_delay max -corner slow {*}$selector -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  set endpoints [dict create]
  foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $endpoints $pin] || $slack < [dict get $endpoints $pin]} { dict set endpoints $pin $slack }
  }
  set worst ""
  set failing 0
  dict for {pin slack} $endpoints {
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0.0} { incr failing }
  }
  if {$worst eq ""} { fail "family $name has no timed path" }
  set first [lindex $paths 0]
  set start [get_full_name [get_property $first startpoint]]
  set end [get_full_name [get_property $first endpoint]]
  lappend rows [list $name [dict size $endpoints] $failing [format "%+.3f" $worst] "$start to $end"]
  puts [format "%-40s %6d endpoints %6d failing worst %+.3f" $name [dict size $endpoints] $failing $worst]
}

# Table
set out [open $table w]
puts $out ".. Written by flow/scripts/path_table.tcl (make path-table); do not edit."
puts $out ""
puts $out "Database [file tail $odb], grade $grade MHz, slow corner, mode func, $parasitics."
puts $out ""
puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out ""
puts $out "   * - Family"
puts $out "     - Endpoints"
puts $out "     - Failing"
puts $out "     - Worst slack (ns)"
puts $out "     - Worst path"
foreach row $rows {
  lassign $row name count failing worst path
  puts $out "   * - $name"
  puts $out "     - $count"
  puts $out "     - $failing"
  puts $out "     - $worst"
  puts $out "     - ``$path``"
}
close $out
file delete [file rootname $table].paths
foreach row $rows {
  lassign $row name count failing worst path
  report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    {*}[dict get $families $name] >> [file rootname $table].paths
}

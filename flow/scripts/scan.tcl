# Scan flip-flop replacement, before the power grid
source [file join [file dirname [info script]] common.tcl]
load_stage $build_dir/2_floorplan.odb

# scan_replace crashes on IHP once the power grid exists, so it runs here.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# Every sequential cell must be a scan flop now
set plain {}
set scan_count 0
foreach register [all_registers -cells] {
  set inst [sta::sta_to_db_inst $register]
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} { continue }
  if {[string match "sg13g2_sdf*" $name]} {
    incr scan_count
  } elseif {![string match "sg13g2_slgcp*" $name]} {
    lappend plain "[$inst getName] ($name)"
  }
}
set out [open $report_dir/3_scan.rpt w]
puts $out "scan_flops $scan_count"
puts $out "non_scan_sequential [llength $plain]"
foreach item [lrange $plain 0 49] { puts $out "  $item" }
close $out
if {[llength $plain] > 0} { fail "[llength $plain] sequential cells are not scan flops, see $report_dir/3_scan.rpt" }
if {$scan_count == 0} { fail "no scan flops after scan_replace" }

write_stage 3_scan

# Synthesized netlist into a database, ABC buffers removed
source [file join [file dirname [info script]] common.tcl]

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_libraries
read_verilog $build_dir/1_synth.v
link_design scatter_fusion

# ABC leaves about one buffer for every five cells; repair rebuffers what needs it.
set before [llength [[ord::get_db_block] getInsts]]
remove_buffers
set after [llength [[ord::get_db_block] getInsts]]
puts "Removed [expr {$before - $after}] synthesis buffers"

lassign [report_stage_area $report_dir/1_synth_area.rpt] std_count std_area macro_count macro_area
set out [open $report_dir/1_synth_area.rpt a]
puts $out "abc_buffers_removed [expr {$before - $after}]"
close $out
if {$macro_count != 9} { fail "expected 9 SRAM macros, found $macro_count" }

set clock_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} { continue }
  incr clock_gates
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL" || [$net getName] ne "scan_en"} { fail "clock gate [$inst getName] SCE is not on scan_en" }
}
set out [open $report_dir/1_synth_area.rpt a]
puts $out "clock_gates $clock_gates"
close $out

write_stage 1_synth

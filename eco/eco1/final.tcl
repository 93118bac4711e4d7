# Final database, DEF and netlist of ECO 1, from its route after the closing check
source [file join $::env(SF_ROOT) flow scripts common.tcl]
load_stage $build_dir/eco1_route.odb
if {[supply_unconnected_count] > 0} { fail "[supply_unconnected_count] supply pins unconnected" }
write_db $build_dir/final.odb
write_def $build_dir/final.def
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match "sg13g2_fill_*" [$master getName]]} { lappend fillers [$master getName] }
  }
}
write_verilog -remove_cells $fillers $build_dir/final.v

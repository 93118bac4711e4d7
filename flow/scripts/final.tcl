# Final database, DEF and netlist of the routed and filled block
source [file join [file dirname [info script]] common.tcl]
load_stage $build_dir/15_fill.odb
if {[supply_unconnected_count] > 0} { fail "[supply_unconnected_count] supply pins unconnected" }
set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced > 0} { fail "$unplaced instances unplaced" }
write_db $build_dir/final.odb
write_def $build_dir/final.def
# The netlist leaves out fillers, which have no logic.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match "sg13g2_fill_*" [$master getName]]} { lappend fillers [$master getName] }
  }
}
write_verilog -remove_cells $fillers $build_dir/final.v

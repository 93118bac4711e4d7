# Hand-off views of the routed block at one corner (SF_VIEW_CORNER): Liberty timing model and SPEF.
# Each corner runs in a session of its own, since with several corners loaded the fast view takes the
# slow corner's clock-to-output delays. The LEF abstract, netlist and SDC come with the slow corner.
# The model is written from the SDC without set_driving_cell, which would count the clock port's driver
# into every arc.
source [file join [file dirname [info script]] common.tcl]
set corner $::env(SF_VIEW_CORNER)
array set liberty_suffix {
  slow {stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![info exists liberty_suffix($corner)]} { fail "unknown corner $corner" }
lassign $liberty_suffix($corner) cell_suffix sram_suffix
define_corners $corner
read_liberty -corner $corner $platform_dir/lib/sg13g2_$cell_suffix.lib
foreach master $sram_masters {
  read_liberty -corner $corner $sram_dir/lib/${master}_$sram_suffix.lib
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_constraints func
set view_dir $build_dir/views
file mkdir $view_dir
if {$corner eq "slow"} {
  write_sdc -no_timestamp $view_dir/scatter_fusion.sdc
  write_abstract_lef -bloat_occupied_layers $view_dir/scatter_fusion.lef
  file copy -force $build_dir/final.v $view_dir/scatter_fusion.v
}

# Parasitics of the routed block
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $view_dir/scatter_fusion_$corner.spef
read_spef $view_dir/scatter_fusion_$corner.spef

# Timing model with ideal drivers and no load at the ports
set_drive 0 [all_inputs]
set_load 0 [all_outputs]
write_timing_model -library_name scatter_fusion_$corner -cell_name scatter_fusion $view_dir/scatter_fusion_$corner.lib


# Hand-off views of the routed block at one corner (SF_VIEW_CORNER) and mode (SF_VIEW_MODE, func by default)
# Every session writes the Liberty model of its corner and mode. The slow functional session also writes the
# SPEF of all three corners, the LEF abstract and both netlists, and each slow session the SDC of its mode.
# One corner a session, since with several corners loaded the fast view takes the slow clock-to-output delays.
source [file join [file dirname [info script]] common.tcl]
set corner $::env(SF_VIEW_CORNER)
set mode [expr {[info exists ::env(SF_VIEW_MODE)] ? $::env(SF_VIEW_MODE) : "func"}]
# The 125 MHz grade's sessions (SF_VIEW_GRADE 125) write only its SDC at the slow corner. Its Liberty
# views are the 120 MHz part's, since the arcs of the timing model do not depend on the clock period.
set grade [expr {[info exists ::env(SF_VIEW_GRADE)] ? $::env(SF_VIEW_GRADE) : "120"}]
array set liberty_suffix {
  slow {stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
array set grade_suffix {120 "" 125 _125}
if {![info exists liberty_suffix($corner)]} { fail "unknown corner $corner" }
if {$mode ni {func shift}} { fail "unknown mode $mode" }
if {![info exists grade_suffix($grade)]} { fail "unknown grade $grade" }
if {$grade ne "120" && $corner ne "slow"} { fail "the $grade MHz grade's views are written at the slow corner only" }
set sdc_name scatter_fusion$grade_suffix($grade)
set sdc_file [file join [file dirname $::env(SF_SDC_FUNC)] [expr {$mode eq "func" ? "$sdc_name.sdc" : "${sdc_name}_shift.sdc"}]]
set main_session [expr {$corner eq "slow" && $mode eq "func" && $grade eq "120"}]
# The chip delivers s_axi_aclk within this skew of clk at the block's pins, as the block's SDC allows.
set clock_pin_skew 0.15

lassign $liberty_suffix($corner) cell_suffix sram_suffix
define_corners $corner
read_liberty -corner $corner $platform_dir/lib/sg13g2_$cell_suffix.lib
foreach master $sram_masters {
  read_liberty -corner $corner $sram_dir/lib/${master}_$sram_suffix.lib
}
read_db $build_dir/final.odb
set view_dir $build_dir/views
file mkdir $view_dir

# Netlists without fillers, plain and with supply pins
if {$main_session} {
  set fillers {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match "sg13g2_fill_*" [$master getName]]} { lappend fillers [$master getName] }
    }
  }
  write_verilog -remove_cells $fillers $view_dir/scatter_fusion.v
  write_verilog -include_pwr_gnd -remove_cells $fillers $view_dir/scatter_fusion_pwr.v
}

# LEF abstract
# Every layer that the block uses is obstructed whole; abstract_lef.py then cuts out the keep-out on
# Metal1 to Metal3 and the reserved Metal5 tracks, keeping any shape of the block that lies there.
if {$main_session} {
  write_abstract_lef -bloat_occupied_layers $view_dir/scatter_fusion_whole.lef
  if {[catch {exec openroad -no_init -threads 1 -exit -python $flow_dir/scripts/abstract_lef.py \
                $build_dir/final.odb $view_dir/scatter_fusion_whole.lef $view_dir/scatter_fusion.lef 2>@1} message]} {
    fail "abstract_lef.py failed: $message"
  }
  puts $message
  file delete $view_dir/scatter_fusion_whole.lef
}

# Parasitics of the routed block, nominal extraction with each corner's capacitance scale
if {$main_session} {
  write_corner_spefs $view_dir/scatter_fusion
}
set spef $view_dir/scatter_fusion_$corner.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $build_dir/final.odb]} {
  fail "$spef is missing or older than final.odb; the slow functional session writes it"
}
read_spef $spef

# Constraints of the mode as sign-off reads them, with the tree built and the mode's case analysis
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
utl::teeStringBegin
set status [catch {read_sdc $sdc_file} message]
set text [utl::teeStringEnd]
if {$status} { fail "SDC $sdc_file failed: $message" }
if {[regexp -all -line {^\[?(WARNING|Warning)} $text] > 0} { fail "SDC $sdc_file gave warnings in mode $mode" }

# SDC of the mode with port delays as numbers
# write_sdc keeps each -reference_pin, a register inside the block. Its clock arrival at the slow corner is
# added to input delays and taken from output delays, the late arrival for -max and the early one for -min,
# as the timer takes them.
if {$corner eq "slow"} {
  set written $view_dir/${sdc_name}_${mode}_pins.sdc
  write_sdc -no_timestamp -digits 4 $written
  set in [open $written]
  set lines [split [read $in] "\n"]
  close $in
  set out [open $view_dir/${sdc_name}_$mode.sdc w]
  puts $out "# scatter_fusion, $grade MHz grade, mode $mode, from the routed block at the slow corner"
  puts $out "# Port delays count from the clock edge at the block's clock pin. Each is the block's budget plus the"
  puts $out "# clock's arrival at a port register of average latency at the slow corner, as sign-off times it."
  puts $out "# The clocks arrive earlier at the typical and fast corners, so the numbers hold at the slow corner only."
  puts $out "# The chip delivers s_axi_aclk within $clock_pin_skew ns of clk at the block's pins. The uncertainty"
  puts $out "# between the two clocks below holds that skew on top of each clock's own uncertainty."
  set resolved 0
  foreach line $lines {
    if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line \
           -> command direction value head pin tail]} {
      set side [expr {[string match "*-max*" $head] ? "max" : "min"}]
      set arrival [get_property [get_pins $pin] arrival_${side}_rise]
      if {$arrival eq ""} { fail "no clock arrival at reference pin $pin" }
      set value [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
      set line [format "%s %.4f %s %s" $command $value $head $tail]
      incr resolved
    }
    puts $out $line
  }
  close $out
  file delete $written
  puts "SDC $mode: $resolved port delays resolved against the slow corner's clock arrival"
  set out [open $view_dir/${sdc_name}_$mode.sdc]
  set left [regexp -all {reference_pin|get_pins|\msource\M} [read $out]]
  close $out
  if {$left > 0} { fail "${sdc_name}_$mode.sdc still names $left pins or sourced files" }
}
if {$grade ne "120"} { exit 0 }

# Timing model with ideal drivers and no load at the ports
# write_timing_model sets aside port delays, loads and derates, but not driving cells, and it would count
# the clock port's driver into every arc, so the SDC's driving cells are cleared. A load or driver changed
# after the parasitics are read is timed only once they are read again.
foreach port [all_inputs] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
}
set_load 0 [all_outputs]
read_spef $spef
set library [expr {$mode eq "func" ? "scatter_fusion_$corner" : "scatter_fusion_${mode}_$corner"}]
write_timing_model -library_name $library -cell_name scatter_fusion $view_dir/$library.lib

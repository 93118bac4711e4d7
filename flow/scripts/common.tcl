# Shared set-up for the placement stages
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/settings.tcl

set build_dir $::env(SF_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters [list $delay_line_master $calibration_master $fifo_master]
set_thread_count $::env(SF_THREADS)

# Capacitance of each corner against the kit's nominal extraction, as sign-off times it
set corner_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
# Resistance of one cut in ohms, as the technology LEF states it. The database reads a tenth of it for
# the lower vias, so extraction and wire estimates set it explicitly, as sign-off's extraction does.
set cut_resistance {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

proc fail {message} {
  puts "FLOW-ERROR: $message"
  exit 1
}

# Liberty at the slow and fast corners
proc read_libraries {} {
  global platform_dir sram_dir sram_masters
  define_corners slow fast
  read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach master $sram_masters {
    read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
  }
}

proc load_stage {odb} {
  read_libraries
  read_db $odb
}

# Any warning while the SDC is read (a pattern that matches nothing among them) stops the stage.
# The flow leaves SIGNOFF_MODE unset, so the SDC keeps scan_en and scan_mode free
# and shift paths are repaired with the functional ones.
proc read_constraints {mode} {
  utl::teeStringBegin
  set status [catch {read_sdc $::env(SF_SDC_FUNC)} message]
  set text [utl::teeStringEnd]
  if {$status} {
    fail "SDC $::env(SF_SDC_FUNC) failed: $message"
  }
  set warnings [regexp -all -line {^\[?(WARNING|Warning)} $text]
  if {$warnings > 0} {
    fail "SDC $::env(SF_SDC_FUNC) gave $warnings warnings in mode $mode"
  }
}

# Functional timing of both grades at the end of a stage, for its report. The stages work to the
# 125 MHz grade's constraints. The 120 MHz part's are read last, so nothing may be timed after this.
proc report_grades {stage} {
  global report_dir flow_dir
  set flow_sdc $::env(SF_SDC_FUNC)
  set out [open $report_dir/${stage}_grades.rpt w]
  foreach {grade sdc} {125 scatter_fusion_125.sdc 120 scatter_fusion.sdc} {
    set ::env(SF_SDC_FUNC) $flow_dir/sdc/$sdc
    read_constraints func
    foreach corner {slow fast} {
      puts $out [format "grade %s corner %s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f" $grade $corner \
        [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
        [sta::worst_slack -corner $corner -min]]
    }
  }
  close $out
  set ::env(SF_SDC_FUNC) $flow_sdc
  puts [read [set in [open $report_dir/${stage}_grades.rpt]]][close $in]
}

# A data pin held by a tie cell has no path to time (the first stage of a reset synchronizer).
proc tied_pin {path} {
  if {![regexp {^(.*)/([^/]+)$} $path -> inst_name pin_name]} { return 0 }
  set inst [[ord::get_db_block] findInst [string map {"\\" ""} $inst_name]]
  if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst $inst_name] }
  if {$inst eq "NULL"} { return 0 }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return 0 }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# check_setup lists the first stage of a reset synchronizer although a set_max_delay from the reset port times it.
proc bounded_pin {path} {
  set pin [get_pins -quiet $path]
  if {[llength $pin] != 1} { return 0 }
  set slack [get_property $pin slack_max]
  return [expr {$slack ne "" && abs($slack) < 1e6}]
}

# Scan data and enable pins are tied off until the chains are stitched, so they and tied pins may be unconstrained.
proc check_unconstrained {report} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set text [utl::teeStringEnd]
  set failures {}
  set scan_pins 0
  set tied_pins 0
  set bounded_pins 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There are *" $line]} { continue }
    if {[regexp {/(SCD|SCE)$} $line]} {
      incr scan_pins
    } elseif {[tied_pin $line]} {
      incr tied_pins
    } elseif {[bounded_pin $line]} {
      incr bounded_pins
    } else {
      lappend failures $line
    }
  }
  set out [open $report w]
  puts $out "unconstrained_scan_pins $scan_pins"
  puts $out "unconstrained_tied_pins $tied_pins"
  puts $out "max_delay_bounded_pins $bounded_pins"
  puts $out "other_findings [llength $failures]"
  foreach line $failures { puts $out "  $line" }
  close $out
  if {[llength $failures] > 0} {
    fail "check_setup found [llength $failures] unconstrained or unclocked items, see $report"
  }
}

# Wire estimates from the platform's per-layer values, with each corner's capacitance scaled as in
# write_corner_spefs, so that placement and global-route repair see the slow corner as sign-off does.
proc set_layer_parasitics {{corners {slow fast}}} {
  global platform_dir corner_capacitance_scale cut_resistance
  set rc [open $platform_dir/setRC.tcl]
  set lines [split [read $rc] "\n"]
  close $rc
  set count 0
  foreach corner $corners {
    set scale [dict get $corner_capacitance_scale $corner]
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} { continue }
      if {[regexp {^(.*-capacitance\s+)(\S+)(.*)$} $line -> head value tail]} {
        set line "$head[expr {$value * $scale}]$tail"
      }
      eval "$line -corner $corner"
      incr count
    }
    # The platform gives TopMetal1 no values and its vias a tenth of the technology's cut resistance.
    # TopMetal1 is taken from the technology, and the vias from cut_resistance as extracted.
    set tech [ord::get_db_tech]
    set top [$tech findLayer TopMetal1]
    set width [ord::dbu_to_microns [$top getWidth]]
    set resistance [expr {[$top getResistance] / $width / 1000.0}]
    set capacitance [expr {$scale * ([$top getCapacitance] * $width + 2 * [$top getEdgeCapacitance])}]
    set_layer_rc -corner $corner -layer TopMetal1 -resistance $resistance -capacitance $capacitance
    dict for {cut ohms} $cut_resistance {
      set_layer_rc -corner $corner -via $cut -resistance [expr {$ohms / 1000.0}]
    }
  }
  if {$count == 0} { fail "no wire parasitics in $platform_dir/setRC.tcl" }
}

proc padded_masters {} {
  global padding_min_signal_pins
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} { continue }
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signal_pins }
      }
      if {$signal_pins >= $padding_min_signal_pins} { lappend names [$master getName] }
    }
  }
  return [lsort $names]
}

# Padding is held by the placer, not the database, so every stage that legalizes sets it again.
proc apply_padding {} {
  global padding_sites
  set masters [padded_masters]
  if {[llength $masters] == 0} { fail "no master with enough signal pins for padding" }
  set_placement_padding -masters $masters -left $padding_sites -right $padding_sites
  return $masters
}

proc apply_dont_use {} {
  global dont_use_cells
  set_dont_use $dont_use_cells
}

proc macro_instances {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return $found
}

# Pin channels: the space between an MX macro and the R0 macro above it, whose pin edges face each other
proc pin_channels {} {
  global pair_channel
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set limit [ord::microns_to_dbu [expr {2 * $pair_channel}]]
  set channels {}
  foreach lower $macros {
    if {[$lower getOrient] ne "MX"} { continue }
    set lower_box [$lower getBBox]
    foreach upper $macros {
      if {[$upper getOrient] ne "R0"} { continue }
      set upper_box [$upper getBBox]
      set gap [expr {[$upper_box yMin] - [$lower_box yMax]}]
      set x1 [expr {max([$lower_box xMin], [$upper_box xMin])}]
      set x2 [expr {min([$lower_box xMax], [$upper_box xMax])}]
      if {$gap <= 0 || $gap > $limit || $x2 <= $x1} { continue }
      lappend channels [list $x1 [$lower_box yMax] $x2 [$upper_box yMin]]
    }
  }
  return $channels
}

# Column margins: the strip between the macro column and the core's west edge, and the gaps between
# pairs that stand back to back (R0 below, MX above)
proc column_margins {} {
  global pair_gap column_west_offset
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set margins {}
  set column {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] - [$core xMin] <= [ord::microns_to_dbu [expr {$column_west_offset + 1.0}]]} { lappend column $inst }
  }
  if {[llength $column] == 0} { return {} }
  set x2 [tcl::mathfunc::min {*}[lmap inst $column {[$inst getBBox] xMin}]]
  set y1 [tcl::mathfunc::min {*}[lmap inst $column {[$inst getBBox] yMin}]]
  set y2 [tcl::mathfunc::max {*}[lmap inst $column {[$inst getBBox] yMax}]]
  lappend margins [list [$core xMin] $y1 $x2 $y2]
  set limit [ord::microns_to_dbu [expr {$pair_gap + 1.0}]]
  foreach lower $column {
    if {[$lower getOrient] ne "R0"} { continue }
    foreach upper $column {
      if {[$upper getOrient] ne "MX"} { continue }
      set gap [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]
      if {$gap <= 0 || $gap > $limit} { continue }
      lappend margins [list [[$lower getBBox] xMin] [[$lower getBBox] yMax] [[$lower getBBox] xMax] [[$upper getBBox] yMin]]
    }
  }
  return $margins
}

proc supply_unconnected_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr count }
    }
  }
  return $count
}

# Cells added by repair, the clock tree or fill join the supply nets by the rules
# that the power grid stage stored in the database.
proc write_stage {name} {
  global build_dir
  global_connect
  write_db $build_dir/$name.odb
}

proc report_stage_area {report} {
  set block [ord::get_db_block]
  set std_area 0.0
  set macro_area 0.0
  set std_count 0
  set macro_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macro_count
    } elseif {![string match "sg13g2_fill*" [$master getName]] && ![string match "sg13g2_decap*" [$master getName]]} {
      set std_area [expr {$std_area + $area}]
      incr std_count
    }
  }
  set out [open $report w]
  puts $out [format "std_cells %d" $std_count]
  puts $out [format "std_cell_area_um2 %.1f" $std_area]
  puts $out [format "macros %d" $macro_count]
  puts $out [format "macro_area_um2 %.1f" $macro_area]
  set core [$block getCoreArea]
  if {[$core dx] > 0} {
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    puts $out [format "core_area_um2 %.1f" $core_area]
    puts $out [format "utilization_pct %.2f" [expr {100.0 * ($std_area + $macro_area) / $core_area}]]
  }
  close $out
  return [list $std_count $std_area $macro_count $macro_area]
}

# Every macro on the manufacturing grid, inside the core, clear of the keep-out and of the other macros
proc check_macros {} {
  global keepout_size
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set size [ord::microns_to_dbu $keepout_size]
  set kx1 [expr {[$core xMax] - $size}]
  set ky2 [expr {[$core yMin] + $size}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set errors {}
  foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {![$inst isPlaced]} { lappend errors "[$inst getName] not placed" }
    if {$x % $grid != 0 || $y % $grid != 0} { lappend errors "[$inst getName] off the manufacturing grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "[$inst getName] outside the core"
    }
    if {[$box xMax] > $kx1 && [$box yMin] < $ky2} { lappend errors "[$inst getName] overlaps the keep-out" }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] [$inst getName]] < 0} { continue }
      set obox [$other getBBox]
      if {[$box xMax] > [$obox xMin] && [$box xMin] < [$obox xMax] && [$box yMax] > [$obox yMin] && [$box yMin] < [$obox yMax]} {
        lappend errors "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  if {[llength $errors] > 0} { fail "illegal macros: [join $errors {; }]" }
  return [llength $macros]
}

# Path groups for the reports: ports, the clock crossing, SRAM reads, the queue loop, merge and sizer
proc define_path_groups {} {
  global sram_masters queue_register_pattern merge_register_pattern sizer_register_pattern
  set sram_outputs {}
  foreach master $sram_masters {
    foreach inst [macro_instances $master] {
      foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        lappend sram_outputs $pin
      }
    }
  }
  group_path -name input_ports -from [all_inputs]
  group_path -name output_ports -to [all_outputs]
  group_path -name crossing_to_axi -from [get_clocks clk] -to [get_clocks s_axi_aclk]
  group_path -name crossing_to_core -from [get_clocks s_axi_aclk] -to [get_clocks clk]
  group_path -name sram_read -through $sram_outputs
  foreach {name pattern} [list queue_loop $queue_register_pattern merge $merge_register_pattern \
                            sizer $sizer_register_pattern] {
    set registers [get_cells -quiet $pattern]
    if {[llength $registers] == 0} { fail "no cells match $pattern for path group $name" }
    if {$name eq "queue_loop"} {
      group_path -name $name -from $registers -to $registers
    } else {
      group_path -name $name -to $registers
    }
  }
}

# Extracted parasitics at each corner
# The kit's extraction rules are nominal. The slow corner takes 12% more capacitance and the fast
# corner 12% less, written as the SPEF's capacitance unit, so that the flow times the routed block
# with the same parasitics as sign-off. Writes PREFIX_slow.spef, PREFIX_typ.spef and PREFIX_fast.spef.

proc write_corner_spefs {prefix} {
  global platform_dir corner_capacitance_scale cut_resistance
  dict for {cut ohms} $cut_resistance { [[ord::get_db_tech] findLayer $cut] setResistance $ohms }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef ${prefix}_typ.spef
  dict for {corner scale} $corner_capacitance_scale {
    if {$corner eq "typ"} { continue }
    set in [open ${prefix}_typ.spef]
    set out [open ${prefix}_$corner.spef w]
    set found 0
    while {[gets $in line] >= 0} {
      if {[string match "*C_UNIT 1 PF*" $line]} {
        puts $out "*C_UNIT $scale PF"
        set found 1
        break
      }
      puts $out $line
    }
    if {!$found} { fail "no capacitance unit line in ${prefix}_typ.spef" }
    fcopy $in $out
    close $in
    close $out
  }
}

# Routed parasitics of the slow and fast corners, as written by write_corner_spefs
proc read_corner_spefs {prefix} {
  foreach corner {slow fast} { read_spef -corner $corner ${prefix}_$corner.spef }
}

# Reserved Metal5 tracks and the global router
# The global router counts a whole routing track as lost under each reserved-track obstruction. With
# one Metal5 routing track for every three track pitches it then found almost no Metal5 capacity,
# although no routing track meets a reservation. The obstructions are taken out while the global router
# works and put back before the database is written, so that the detailed router keeps clear of them.
proc lift_reserved_tracks {} {
  global reserved_track_layer
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set boxes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $reserved_track_layer} { continue }
    if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} { continue }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
  if {[llength $boxes] == 0} { fail "no reserved $reserved_track_layer tracks found" }
  return $boxes
}

proc restore_reserved_tracks {boxes} {
  global reserved_track_layer
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $reserved_track_layer]
  foreach box $boxes { odb::dbObstruction_create $block $layer {*}$box }
}

# Timing of the filled block with its fill counted as metal. Sign-off's extraction reads only net
# wires, so the fill is not in its parasitics. Phase extract (SF_FILL_PHASE) copies every fill shape of
# the final database into a supply wire of VSS, in memory only, and writes SPEF at each corner, so the
# extractor sees the fill as grounded metal. Grounded fill gives each net more capacitance than the
# floating fill on the wafer, which makes the setup figures pessimistic. Phase sta times one corner and
# mode (SF_FILL_CORNER, SF_FILL_MODE) with those parasitics and fails on a negative slack.
source [file join [file dirname [info script]] common.tcl]

set phase $::env(SF_FILL_PHASE)
set odb $::env(SF_FILL_ODB)
set prefix $::env(SF_FILL_PREFIX)
if {![file exists $odb]} { fail "no database $odb" }

if {$phase eq "extract"} {
  read_db $odb
  set block [ord::get_db_block]
  set vss [$block findNet VSS]
  if {$vss eq "NULL"} { fail "no VSS net" }
  set swire [odb::dbSWire_create $vss ROUTED]
  set count 0
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    odb::dbSBox_create $swire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
    incr count
  }
  if {$count == 0} { fail "the database $odb holds no fill" }
  puts "Fill shapes counted as VSS metal: $count"
  file mkdir [file dirname $prefix]
  write_corner_spefs $prefix
  exit 0
}

if {$phase ne "sta"} { fail "unknown phase $phase" }
set corner $::env(SF_FILL_CORNER)
set mode $::env(SF_FILL_MODE)
set report $::env(SF_FILL_REPORT)
array set liberty_suffix {
  slow {stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![info exists liberty_suffix($corner)]} { fail "unknown corner $corner" }
lassign $liberty_suffix($corner) cell_suffix sram_suffix
set spef ${prefix}_$corner.spef
if {![file exists $spef]} { fail "no parasitics $spef" }

# One corner per session
define_corners $corner
read_liberty -corner $corner $platform_dir/lib/sg13g2_$cell_suffix.lib
foreach master $sram_masters {
  read_liberty -corner $corner $sram_dir/lib/${master}_$sram_suffix.lib
}
read_db $odb
# As sign-off times the block: scan_en and scan_mode held by mode, and the parasitics read ahead of the
# constraints, so that each port budget counts from a register's extracted clock arrival. With the
# constraints read first, the budgets counted from unextracted arrivals, and the worst input path read
# 0.1 ns better than sign-off's.
set ::SIGNOFF_MODE 1
set ::clock_tree_built 1
read_spef $spef
read_constraints $mode

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set out [open $report w]
puts $out "corner $corner"
puts $out "mode $mode"
puts $out "parasitics $spef"
puts $out [format "setup_worst_slack %.4f" $setup]
puts $out [format "hold_worst_slack %.4f" $hold]
close $out
report_checks -path_delay max -sort_by_slack -group_path_count 3 -format full_clock_expanded -digits 4 > ${report}.setup_path
report_checks -path_delay min -sort_by_slack -group_path_count 3 -format full_clock_expanded -digits 4 > ${report}.hold_path
puts [format "Fill as metal, %s %s: setup %.4f ns, hold %.4f ns" $corner $mode $setup $hold]
if {$setup < 0 || $hold < 0} { fail "negative slack with the fill counted as metal at $corner in mode $mode" }

# 125 MHz grade, scan shift mode: the same 25 MHz shift clock and budgets as the 120 MHz part
set sdc_grade 125
set sdc_mode shift
source [file join [file dirname [info script]] scatter_fusion_common.tcl]

# 120 MHz part, scan shift mode: both clock pins carry the 25 MHz shift clock
set sdc_grade 120
set sdc_mode shift
source [file join [file dirname [info script]] scatter_fusion_common.tcl]

# Parasitics of a routed database (SF_EXTRACT_ODB) at each corner, extracted as sign-off extracts the
# block, into SF_EXTRACT_PREFIX_slow.spef, _typ.spef and _fast.spef. The extractor reads net wires only,
# so the fill shapes of the final database are left out, as in sign-off's extraction.
source [file join [file dirname [info script]] common.tcl]

set odb $::env(SF_EXTRACT_ODB)
set prefix $::env(SF_EXTRACT_PREFIX)
if {![file exists $odb]} { fail "no database $odb" }
read_db $odb
file mkdir [file dirname $prefix]
write_corner_spefs $prefix

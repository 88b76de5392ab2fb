# one mode's constraints as the routed layout reads them with its tree built, written out
# by the timer so that the hand-off SDC sources no helper
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set name [[ord::get_db_block] getName]
set mode $::env(HANDOFF_MODE)
read_spef $::env(HANDOFF_SPEF)

unset -nocomplain ::env(SDC_SCAN_FREE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set sdc $::env(HANDOFF_OUT)/${name}_$mode.sdc
write_sdc $sdc
if {![file exists $sdc] || [file size $sdc] == 0} {
  error "$sdc was not written"
}

# one corner's parasitics and timing view, in a session that loads that corner alone: with
# several corners loaded, the fast view took the slow clock-to-output
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set name [[ord::get_db_block] getName]
set out $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)

extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $out/${name}_$corner.spef
read_spef $out/${name}_$corner.spef

# functional constraints without their input drivers, which the timing model would count
# into every arc; the level above brings its own drivers
unset -nocomplain ::env(SDC_SCAN_FREE)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set kept $::env(HANDOFF_WORK)/${name}_$corner.no_drivers.sdc
set input [open $::env(HANDOFF_SDC)]
set output [open $kept w]
foreach line [split [read $input] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $output $line
  }
}
close $input
close $output
read_sdc $kept
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib
foreach file [list ${name}_$corner.spef ${name}_$corner.lib] {
  if {![file exists $out/$file] || [file size $out/$file] == 0} {
    error "$out/$file was not written"
  }
}

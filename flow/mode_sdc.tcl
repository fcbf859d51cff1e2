# Constraints of one level and mode as sign-off reads them, written out on
# the final database so that they stand without /opt/signoff/sdc.tcl: port
# budgets become delays against a reference pin, case analysis and drivers
# stay as in the committed SDC.
# Environment: SGM_LIBS, SGM_ODB, SGM_SPEF, SGM_SDC, SGM_MODE, SGM_SDC_OUT
set session mode_sdc
source flow/session_inputs.tcl
foreach name {SGM_MODE SGM_SDC_OUT} {
  setting $name
}
read_libraries
read_db [input SGM_ODB]
set spef [input SGM_SPEF]
set sdc [input SGM_SDC]

# Mode variables as sign-off sets them, with the wires read ahead of the
# SDC for the mean clock arrival
set ::SIGNOFF_MODE $::env(SGM_MODE)
set ::SIGNOFF_CORNER slow
set ::SIGNOFF_ROLE slow
set ::clock_tree_built 1
read_spef $spef
read_sdc $sdc

write_sdc -no_timestamp $::env(SGM_SDC_OUT)
puts "mode_sdc: $::env(SGM_MODE) constraints of [[ord::get_db_block] getName] written to $::env(SGM_SDC_OUT)"

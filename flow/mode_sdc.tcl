# Constraints of one level and mode as sign-off reads them, written out on
# the final database so that they stand without /opt/signoff/sdc.tcl: port
# budgets become delays against a reference pin, case analysis and drivers
# stay as in the committed SDC.
# Environment: SGM_LIBS, SGM_ODB, SGM_SPEF, SGM_SDC, SGM_MODE, SGM_SDC_OUT
proc fail {message} {
  puts "mode_sdc: $message"
  exit 1
}

proc input {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  set path [string trim $::env($name)]
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$name: $path is missing or empty"
  }
  return $path
}

foreach name {SGM_LIBS SGM_MODE SGM_SDC_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach lib $::env(SGM_LIBS) {
  if {![file isfile $lib]} {
    fail "Liberty file $lib is missing"
  }
  read_liberty $lib
}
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

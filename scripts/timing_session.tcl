# Timing session of a level: both corners, the database and its constraints,
# placement parasitics with the platform's wire figures
define_corners slow fast
foreach lib $::env(SGM_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(SGM_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(SGM_ODB)
if {[info exists ::env(SGM_MODE)]} {
  set ::SIGNOFF_MODE $::env(SGM_MODE)
}
if {[info exists ::env(SGM_TREE)] && $::env(SGM_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SGM_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

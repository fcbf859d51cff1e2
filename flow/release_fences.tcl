# Fence groups dropped after global placement, regions kept
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    puts "release_fences: [$region getName], [llength [$group getInsts]] cells"
    odb::dbGroup_destroy $group
  }
}

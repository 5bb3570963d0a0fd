# Release the placement guides

# Free the lanes once global placement has set them to their sides, so that
# repair and clock buffers can stand beside the cells they serve
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  utl::info FLW 951 "released guide [$region getName]"
  odb::dbRegion_destroy $region
}

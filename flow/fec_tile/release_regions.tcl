# The regions steer global placement alone. Legalization of the buffers that repair and the clock tree add
# would otherwise keep them out of every band, so the regions are released before resizing, and the bands
# hold because no later step places globally. Each band's box stays on the block as a property, for the
# congestion report at global route.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  odb::dbStringProperty_create $block "band [$region getName]" "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# The detailed placer keeps every cell outside a group out of its region, and the resizer's and the clock
# tree's buffers join no group. The regions therefore guide global placement alone and are removed after it.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

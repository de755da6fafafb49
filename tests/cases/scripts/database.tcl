set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_def [file join [file dirname [info script]] tile.def]
write_db $::env(OUT)/tile.odb

# the same tile with its placement regions released and no band boxes kept
set block [ord::get_db_block]
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
write_db $::env(OUT)/no_bands.odb

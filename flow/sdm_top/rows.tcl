# sdm_top rows and halos

# Every macro and tile keeps a 10 um halo free of cells: rows are cut around
# it, and the halo is recorded on the instance for the floorplan check.
set halo 10.0
set block [ord::get_db_block]
set halo_dbu [expr {round($halo * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  }
}
cut_rows -halo_width_x $halo -halo_width_y $halo

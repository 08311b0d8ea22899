# The sensor's halo has served to cut the rows. pdngen would also keep its straps 1 um beyond the
# halo, which strands the rows left beside the arrays, so the halo is taken off before the grid.
set halo [[[ord::get_db_block] findInst u_sensor] getHalo]
if {$halo ne "NULL"} {
  odb::dbBox_destroy $halo
}

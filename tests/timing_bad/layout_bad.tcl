set out_dir $::env(BAD_DIR)
file mkdir $out_dir

# LANE
# Every cell is swapped to its SLVT twin, which has the same footprint, and SLVT buffers are added
# until the cells take ten points more of the core than before.
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $::env(LAYOUT_LANE_DB)
set block [[$lane_db getChip] getBlock]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(L|R)$} $name _ASAP7_75t_SL twin]} {
    set master [$lane_db findMaster $twin]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}

set core [$block getCoreArea]
set buffer_master [$lane_db findMaster BUFx2_ASAP7_75t_SL]
set buffer_area [expr {double([$buffer_master getWidth]) * [$buffer_master getHeight]}]
set extra [expr {int(ceil(0.10 * [$core dx] * [$core dy] / $buffer_area))}]
for {set index 0} {$index < $extra} {incr index} {
  odb::dbInst_create $block $buffer_master bad_area_$index
}
odb::write_db $lane_db $out_dir/trn_lane.odb

# TOP
# u_lane_4 moves 4 um to the right, which widens the channel between lanes 3 and 4.
set top_db [odb::dbDatabase_create]
odb::read_db $top_db $::env(LAYOUT_TOP_DB)
set block [[$top_db getChip] getBlock]
set lane [$block findInst u_lane_4]
set status [$lane getPlacementStatus]
$lane setPlacementStatus PLACED
lassign [$lane getLocation] x y
$lane setLocation [expr {$x + 4 * [$block getDbUnitsPerMicron]}] $y
$lane setPlacementStatus $status
odb::write_db $top_db $out_dir/trn_top.odb

# SPARSE LANE
# Buffers are taken out of the lane until its cells fill five points less of the core.
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $::env(LAYOUT_LANE_DB)
set block [[$lane_db getChip] getBlock]
set core [$block getCoreArea]
set removed 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }
  odb::dbInst_destroy $inst
  set removed [expr {$removed + double([$master getWidth]) * [$master getHeight]}]
  if {$removed > 0.05 * [$core dx] * [$core dy]} {
    break
  }
}
odb::write_db $lane_db $out_dir/trn_lane_sparse.odb

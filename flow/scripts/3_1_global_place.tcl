# Global placement

source [file join [file dirname [info script]] open.tcl]
open_stage
set block [ord::get_db_block]
set aon_x1 [[odb::dbIntProperty_find $block aon_x1] getValue]
set core [$block getCoreArea]

# Dissolve the domain groups
# The placer diverges (GPL-0305) on the narrow always-on column, and keeps
# members of a group out of the top-level placement even when the group is
# detached from its region, so the groups are rebuilt after placement.
set dissolved {}
foreach group [$block getGroups] {
  lappend dissolved [$group getName]
}
set dissolved [lmap name $dissolved {detach_group $name}]

# Keep switched cells out of the always-on column
# A hard blockage over the column and the gap holds the placer's spread west
# of the boundary. The always-on cells are moved into the column afterwards.
set gap [expr {round($aon_gap * [$block getDbUnitsPerMicron])}]
set column [odb::dbBlockage_create $block [expr {$aon_x1 - $gap}] [$core yMin] [$core xMax] [$core yMax]]

# Place
# Density leaves room for the repair buffers and the clock tree.
global_placement -density 0.65 -pad_left 1 -pad_right 1
odb::dbBlockage_destroy $column

# Rebuild the groups
foreach item $dissolved {
  restore_group $item
}

# Move each cell to its own side of the domain boundary
# Legalization then has only short moves left: always-on cells go into the
# east column at their placed height, switched cells out of it.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  if {[instance_domain $inst] eq "PD_AON"} {
    set limit [expr {[$core xMax] - $width}]
    set new_x [expr {min(max($x, $aon_x1), $limit)}]
  } else {
    set new_x [expr {min($x, $aon_x1 - $gap - $width)}]
  }
  if {$new_x != $x} {
    $inst setLocation $new_x $y
    incr moved
  }
}
puts "flow: $moved cells moved to their domain's side"

# Check the stage
check_macros
# The grid is made in the grid stage and checked there; this stage adds no
# grid shape, so only the supply nets of its cells are checked here (a grid
# check takes about two minutes a stage). Placed cells meet the grid in the
# checks of detailed placement, the tree repair, the routed ECO and the final
# stage.
check_supplies
check_constraints
report_placement_timing 3_1_global_place
close_stage

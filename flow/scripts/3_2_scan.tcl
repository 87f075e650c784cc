# Scan chains by location

source [file join [file dirname [info script]] open.tcl]
source $script_dir/scan.tcl
open_stage

# Restitch each chain in placement order
stitch_chains place
connect_supplies

# Check the stage
check_macros
# The grid is made in the grid stage and checked there; this stage adds no
# grid shape, so only the supply nets of its cells are checked here (a grid
# check takes about two minutes a stage). Placed cells meet the grid in the
# checks of detailed placement, the tree repair, the routed ECO and the final
# stage.
check_supplies
check_constraints
close_stage

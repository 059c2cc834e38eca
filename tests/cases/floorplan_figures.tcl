# Writes a copy of the placed top with u_bank1 moved 5 um east, which widens
# the channel from u_bank0 to 17 um.
read_db build/vma/3_4_placed.odb
set block [ord::get_db_block]
set bank [$block findInst u_bank1]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x + 5 * [$block getDbUnitsPerMicron]}] $y
set out build/checks/cases/floorplan_figures.odb
if {[info exists ::env(CASE_OUT)]} { set out $::env(CASE_OUT) }
file mkdir [file dirname $out]
write_db $out

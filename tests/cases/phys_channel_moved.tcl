# Bad top placement: u_quad3 moved 12 um east, u_quad2 turned to R0

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# widen the channel between u_quad2 and u_quad3
set inst [$block findInst u_quad3]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 12 * $dbu}] $y
$inst setPlacementStatus FIRM

# unmirror u_quad2 in place
set inst [$block findInst u_quad2]
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation $x $y
$inst setPlacementStatus FIRM

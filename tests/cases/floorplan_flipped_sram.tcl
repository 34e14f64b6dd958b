# Bad floorplan: lower state SRAM unflipped, a timestamp pin on the east edge

set block [ord::get_db_block]

# turn the lower state SRAM to R0, so its pins face the die edge
set lowest ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
    if {$lowest eq "" || [[$inst getBBox] yMin] < [[$lowest getBBox] yMin]} { set lowest $inst }
}
lassign [$lowest getLocation] x y
$lowest setPlacementStatus PLACED
$lowest setOrient R0
$lowest setLocation $x $y
$lowest setPlacementStatus FIRM

# move ts_valid onto the east edge
set die [$block getDieArea]
foreach bpin [[$block findBTerm ts_valid] getBPins] {
    foreach box [$bpin getBoxes] {
        set width [$box getDX]
        set height [$box getDY]
    }
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create [$block findBTerm ts_valid]]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $height}] 100000 [$die xMax] [expr {100000 + $width}]
$bpin setPlacementStatus PLACED

# Bad top outline: the die drawn as its bounding box, without the notch

set block [ord::get_db_block]
if {[$block getName] eq "dpe_top"} {
    set die [$block getDieArea]
    $block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}

# Routed database with one cell moved by a site

read_db $::env(CASE_DB)
set block [ord::get_db_block]

# move the first logic cell by name
set names {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock] || [$inst isFixed]} continue
    lappend names [$inst getName]
}
set inst [$block findInst [lindex [lsort $names] 0]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + $site_width}] $y
puts "eco case: moved [$inst getName] ([[$inst getMaster] getName]) from $x $y by $site_width"

write_db $::env(CASE_OUT)

# Constraint, macro and supply checks on a placed partition

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_QUAD)/settings.tcl

set passed 0
set failed 0
proc verdict {name ok {detail ""}} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name"
    } else {
        incr failed
        puts "FAIL $name $detail"
    }
}

read_views
read_db $::env(STAGE_DIR)/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Count queries that find nothing while the SDC is read
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::checked_QUERY {*}$args]
        if {![llength $found] && [lsearch -exact $args -quiet] < 0} { lappend ::unmatched "QUERY $args" }
        return $found
    }]
}
read_sdc $::env(SDC_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename ::checked_$query $query
}
set mode [file rootname [file tail $::env(SDC_FILE)]]
verdict "every constraint of $mode matches an object" [expr {![llength $unmatched]}] [join $unmatched "; "]

# Every endpoint constrained, every input delayed, no loop
set_wire_values
estimate_parasitics -placement
verdict "no unconstrained endpoint or undelayed port in $mode" \
    [check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -multiple_clock -generated_clocks]

# Stop here when only the constraints of another mode are checked
if {[info exists ::env(CHECK_SDC_ONLY)]} {
    puts "ci_checks: $passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

# Macros fixed, on the grid, inside the core and apart
set core [$block getCoreArea]
set grid [expr {int(round(0.005 * $dbu))}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    lassign [$inst getLocation] x y
    set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set symmetry_ok 1
    set orient [$inst getOrient]
    set master [$inst getMaster]
    if {$orient in {MX R180} && ![$master getSymmetryX]} { set symmetry_ok 0 }
    if {$orient in {MY R180} && ![$master getSymmetryY]} { set symmetry_ok 0 }
    verdict "macro $name is fixed, on the grid, inside the core, in a legal orientation" \
        [expr {$fixed && $on_grid && $inside && $symmetry_ok}] \
        "status [$inst getPlacementStatus] at $x $y orientation $orient"
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set obox [$other getBBox]
        set apart [expr {[$box xMax] <= [$obox xMin] || [$obox xMax] <= [$box xMin] || [$box yMax] <= [$obox yMin] || [$obox yMax] <= [$box yMin]}]
        verdict "macros $name and [$other getName] do not overlap" $apart
    }
}

# Every supply pin on its net
set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict "every supply pin is on VDD or VSS" [expr {![llength $open_pins]}] [lrange $open_pins 0 9]

# Each supply net has pins and a grid in one piece
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set pins [expr {$net ne "NULL" ? [llength [$net getBTerms]] : 0}]
    verdict "$net_name has block pins" [expr {$pins > 0}]
    verdict "$net_name grid is connected" [expr {![catch {check_power_grid -net $net_name -floorplanning}]}]
}

# Each SRAM joined to both nets by vias from its Metal4 pins
foreach inst $macros {
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
        set joins 0
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} continue
                set via [$wire getTechVia]
                if {$via eq "NULL"} { set via [$wire getBlockVia] }
                if {[[$via getBottomLayer] getName] ne "Metal4"} continue
                if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
                    incr joins
                }
            }
        }
        verdict "macro [$inst getName] reaches $net_name" [expr {$joins > 0}] "no Metal4 via inside it"
    }
}

puts "ci_checks: $passed passed, $failed failed"
if {$failed} { exit 1 }

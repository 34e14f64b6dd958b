# Picture of the ECO's top with the edited nets marked

source $::env(FLOW_COMMON)/platform.tcl
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist}

# Read the views and the layout
read_lefs
read_lef $::env(QUAD_LEF)
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Collect the nets and cells that the edit list names
set nets {}
set insts {}
set handle [open $::env(ECO_EDITS)]
foreach line [split [read $handle] \n] {
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    lassign $words kind first second
    if {$kind eq "connect"} {
        lappend nets $second
        lappend insts [string range $first 0 [expr {[string last / $first] - 1}]]
    } elseif {$kind eq "tie"} {
        set tie [$block findInst $second]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} { lappend nets [[$iterm getNet] getName] }
        }
        lappend insts [string range $first 0 [expr {[string last / $first] - 1}]] $second
    }
}
close $handle
set nets [lsort -unique $nets]
set insts [lsort -unique $insts]

# Mark them over the cells, without the supply wiring and the other wires
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
foreach name $nets { select -type Net -name $name -highlight 0 }
foreach name $insts { select -type Inst -name $name -highlight 1 }
puts "marked nets [join $nets {, }] and cells [join $insts {, }]"
save_image -area [ord::get_die_area] -width 1400 $::env(IMAGE)
puts "wrote $::env(IMAGE)"

# Zoom on the marked cells, with 60 um round them
set xs {}
set ys {}
foreach name $insts {
    lassign [[$block findInst $name] getLocation] x y
    lappend xs [expr {$x / double($dbu)}]
    lappend ys [expr {$y / double($dbu)}]
}
set area [list [expr {[tcl::mathfunc::min {*}$xs] - 60}] [expr {[tcl::mathfunc::min {*}$ys] - 60}] \
    [expr {[tcl::mathfunc::max {*}$xs] + 60}] [expr {[tcl::mathfunc::max {*}$ys] + 60}]]
save_image -area $area -width 900 $::env(IMAGE_ZOOM)
puts "wrote $::env(IMAGE_ZOOM) over $area"
exit

# Metal-only ECO on a level's routed final database

set stage $::env(ECO_STAGE)
set start_db $::env(ECO_START)
set base_listing $::env(ECO_BASE)
set edit_file $::env(ECO_EDITS)
set report_handle [open [stage_report $stage.rpt] w]

proc record {line} {
    puts $::report_handle $line
    flush $::report_handle
    puts "metal eco: $line"
}

# Record the run
record "start $start_db"
record "base listing $base_listing"
record "edits $edit_file"
record "threads [ord::thread_count]"
record "layout tool [ord::openroad_version]"
record "listing generator [exec python3 --version] flow/common/base_layers.py"

# Read the start
read_views
read_db $start_db
read_constraints 1
set_wire_values
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Compare the start with its listing
set start_def $::env(STAGE_DIR)/start.def
write_def $start_def
if {[catch {exec python3 $::env(FLOW_COMMON)/base_layers.py $start_def --expect $base_listing} result]} {
    foreach line [split $result \n] { record $line }
    error "metal eco: the start does not match $base_listing, so nothing is edited"
}
record [lindex [split $result \n] end]

# Time the start as the ECO will be timed
# The extraction takes the level's final name, so that the flat checks read
# this folder as they read the level's own. Each corner reads it scaled as
# the sign-off scales it.
set spef $::env(STAGE_DIR)/$::env(ECO_SPEF_NAME).spef
proc time_corners {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    exec python3 $::env(FLOW_COMMON)/spef_corners.py $spef --prefix [file rootname $spef]
    foreach corner {slow fast} { read_spef -corner $corner [file rootname $spef]_$corner.spef }
    set setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    set hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    return "worst setup slack (slow) $setup ns, worst hold slack (fast) $hold ns"
}
record "start: [time_corners $spef]"
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > [stage_report $stage.start_setup.rpt]
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > [stage_report $stage.start_hold.rpt]

# Find a pin named INSTANCE/PIN
proc find_pin {spec where} {
    set split [string last / $spec]
    set inst [$::block findInst [string range $spec 0 [expr {$split - 1}]]]
    if {$split < 1 || $inst eq "NULL"} { error "$where: no instance for $spec" }
    set iterm [$inst findITerm [string range $spec [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} { error "$where: [$inst getName] has no pin [string range $spec [expr {$split + 1}] end]" }
    if {[$iterm getSigType] in {POWER GROUND}} { error "$where: $spec is a supply pin" }
    return $iterm
}

# Find the output of a tie cell
proc tie_output {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getIoType] ne "OUTPUT"} { return "" }
        lappend outputs $iterm
    }
    return [expr {[llength $outputs] == 1 ? [lindex $outputs 0] : ""}]
}

proc net_drivers {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] in {OUTPUT INOUT}} { lappend drivers $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} { lappend drivers $bterm }
    }
    return $drivers
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq "INPUT"} { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
    }
    return $loads
}

# Read and check every edit before the first is made
# A line is "net NAME" (a new net), "connect INSTANCE/PIN NET" (an input,
# or an output that drives no load, onto a net) or "tie INSTANCE/PIN TIE" (a
# pin that a tie drives onto the output of another tie cell).
set edits {}
set new_nets {}
set edited_pins {}
set net_pins {}
set handle [open $edit_file]
set number 0
foreach line [split [read $handle] \n] {
    incr number
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {![llength $words]} continue
    set where "$edit_file:$number"
    lassign $words kind first second
    if {![dict exists {net 2 connect 3 tie 3} $kind] || [llength $words] != [dict get {net 2 connect 3 tie 3} $kind]} {
        error "$where: unread edit: [string trim $line]"
    }
    if {$kind eq "net"} {
        if {[$block findNet $first] ne "NULL" || $first in $new_nets} { error "$where: net $first exists already" }
        lappend new_nets $first
        lappend edits [list $number net $first]
        continue
    }
    set iterm [find_pin $first $where]
    if {$first in $edited_pins} { error "$where: $first is edited twice" }
    lappend edited_pins $first
    set old [$iterm getNet]
    if {$kind eq "connect"} {
        if {[$block findNet $second] eq "NULL" && $second ni $new_nets} { error "$where: no net $second" }
        if {$second ni $new_nets && ![dict exists $net_pins $second]} {
            set net [$block findNet $second]
            dict set net_pins $second [concat [$net getITerms] [$net getBTerms]]
        }
        if {[$iterm getIoType] eq "OUTPUT" && $old ne "NULL" && [net_loads $old] > 0} {
            error "$where: $first drives [$old getName] already"
        }
        if {[$iterm getIoType] ni {INPUT OUTPUT}} { error "$where: $first is neither input nor output" }
        lappend edits [list $number connect $first $second]
        continue
    }
    set tie [$block findInst $second]
    if {$tie eq "NULL" || [tie_output $tie] eq ""} { error "$where: $second is no tie cell" }
    if {[$iterm getIoType] ne "INPUT" || $old eq "NULL"} { error "$where: $first is no connected input" }
    set driver [lindex [net_drivers $old] 0]
    if {[llength [net_drivers $old]] != 1 || [catch {$driver getInst} driver_inst] || [tie_output $driver_inst] eq ""} {
        error "$where: $first is not driven by a tie cell, so tie cannot move it"
    }
    lappend edits [list $number tie $first $second]
}
close $handle
if {![llength $edits]} { error "metal eco: $edit_file holds no edit" }
record "[llength $edits] edits read from $edit_file"

# Prepare the incremental route
set_routing_layers -signal $min_route_layer-$max_route_layer -clock Metal2-$max_route_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Lift dont_touch from a cell or net while it is edited
# The spare cells and the revision ties are kept with dont_touch through the
# flow's repairs, which also bars their pins from being moved here. It is put
# back once the edits are made.
set held {}
proc lift {object} {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::held [list [expr {[string match *dbNet $object] ? "net" : "inst"}] [$object getName]]
    }
}

proc wire_length {net} {
    set wire [$net getWire]
    return [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $::dbu}]
}

# Make the edits, taking each pin off the net it was on
set length_before {}
set touched {}
set changes {}
foreach edit $edits {
    lassign $edit number kind first second
    if {$kind eq "net"} {
        odb::dbNet_create $block $first
        continue
    }
    set iterm [find_pin $first "$edit_file:$number"]
    lift [$iterm getInst]
    lift [$iterm getNet]
    if {$kind eq "connect"} {
        set net [$block findNet $second]
    } else {
        set output [tie_output [$block findInst $second]]
        lift [$output getInst]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "${second}_[[$output getMTerm] getName]"]
            $output connect $net
            lappend touched [$net getName]
        }
    }
    lift $net
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "open" : [$old getName]}]
    foreach item [list $net $old] {
        if {$item ne "NULL" && [$item getName] ni $new_nets && ![dict exists $length_before [$item getName]]} {
            dict set length_before [$item getName] [wire_length $item]
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend touched $old_name
    }
    $iterm connect $net
    lappend touched [$net getName]
    lappend changes [list $number $kind $first $old_name [$net getName]]
}
set touched [lsort -unique [concat $touched $new_nets]]

# Check the touched nets
# A net left with its driver alone is kept, as every unwired tie and spare
# output has such a net in the release, and a net left with no pin is
# removed.
set removed {}
set unloaded {}
set rerouted {}
foreach name $touched {
    set net [$block findNet $name]
    set drivers [net_drivers $net]
    if {[net_loads $net] == 0 && $name in $new_nets} { error "metal eco: new net $name gets no load" }
    if {[net_loads $net] == 0 && [llength $drivers] == 1} {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend unloaded $name
        continue
    }
    if {[net_loads $net] == 0} {
        if {[llength [$net getITerms]] || [llength [$net getBTerms]]} { error "metal eco: net $name is left without driver or load" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        odb::dbNet_destroy $net
        lappend removed $name
        continue
    }
    if {[llength $drivers] != 1} { error "metal eco: net $name has [llength $drivers] drivers after the edits" }
    lappend rerouted $name
}
foreach {kind name} [concat {*}$held] {
    set object [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
    if {$object ne "NULL"} { $object setDoNotTouch 1 }
}

# Report each edited pin's distance to its net
# The distance is to the nearest pin that the net had before the ECO, or on
# a new net to the nearest other pin.
proc term_place {term} {
    if {[catch {$term getAvgXY} place]} {
        set box [$term getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [lrange $place 1 2]
}
record "edits made:"
record [format "  %-5s %-8s %-40s %-32s %-32s %10s %10s" line edit pin "from net" "to net" "nearest" "driver"]
foreach change $changes {
    lassign $change number kind pin old_name new_name
    set iterm [find_pin $pin "$edit_file:$number"]
    lassign [term_place $iterm] x y
    set net [$block findNet $new_name]
    set nearest ""
    set others [concat [$net getITerms] [$net getBTerms]]
    if {[dict exists $net_pins $new_name]} { set others [dict get $net_pins $new_name] }
    foreach term $others {
        if {$term eq $iterm} continue
        lassign [term_place $term] other_x other_y
        set distance [expr {double(abs($x - $other_x) + abs($y - $other_y)) / $dbu}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    set driver_term [lindex [net_drivers $net] 0]
    lassign [term_place $driver_term] driver_x driver_y
    set driver [format "%8.1f um" [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]]
    if {$driver_term eq $iterm} { set driver "  (driver)" }
    record [format "  %-5s %-8s %-40s %-32s %-32s %8.1f um %s" $number $kind $pin $old_name $new_name $nearest $driver]
}
if {[llength $unloaded]} { record "nets left with their driver alone: [join $unloaded {, }]" }
if {[llength $removed]} { record "nets left with no pin and removed: [join $removed {, }]" }

# Destroy the touched nets' wires and route them again
foreach name $rerouted {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set drc_report [stage_report $stage.drc.rpt]
set route_command [list detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
    -output_drc $drc_report -verbose 1]
utl::teeStringBegin
set failed [catch $route_command message]
set route_log [utl::teeStringEnd]

# Route again with the nets of pins that the router found no access to
# The router can stop on pins of nets that were not touched (DRT-1231);
# their wires are destroyed as well and the route is run once more.
if {$failed && $message eq "DRT-1231"} {
    set blocked {}
    foreach line [split $route_log \n] {
        if {![string match *DRT-1231* $line]} continue
        foreach word [regexp -all -inline {[^\s,;:'\"()]+} $line] {
            set split [string last / $word]
            if {$split < 1} continue
            set inst [$block findInst [string range $word 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm [string range $word [expr {$split + 1}] end]]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend blocked [[$iterm getNet] getName] }
        }
    }
    set blocked [lsort -unique $blocked]
    if {![llength $blocked]} { error "metal eco: the router stopped with DRT-1231 on no pin that this stage can name" }
    record "router stopped with DRT-1231, routed again with the wires of [join $blocked {, }] destroyed"
    global_route -start_incremental
    foreach name $blocked {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    set failed [catch $route_command message]
    set rerouted [lsort -unique [concat $rerouted $blocked]]
}
if {$failed} { error "metal eco: detailed route stopped with $message" }
check_antennas -report_file [stage_report $stage.antenna.rpt]

# Count what the router left
set violations 0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    foreach line [split [read $handle] \n] {
        if {[string match {*violation type*} $line]} { incr violations }
    }
    close $handle
}
record "router violations $violations"
record "nets routed again: [llength $rerouted]"
record [format "  %-48s %8s %13s %13s" net pins before after]
foreach name $rerouted {
    set net [$block findNet $name]
    set before [expr {[dict exists $length_before $name] ? [format "%10.1f um" [dict get $length_before $name]] : "new"}]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    record [format "  %-48s %8d %13s %10.1f um" $name $pins $before [wire_length $net]]
}

# Extract and time both corners
record "after the ECO: [time_corners $spef]"
set pins [get_pins -quiet $edited_pins]
report_checks -path_delay max -corner slow -through $pins -group_path_count 10 -fields {slew cap fanout} -digits 3 \
    > [stage_report $stage.edits_setup.rpt]
report_checks -path_delay min -corner fast -through $pins -group_path_count 10 -digits 3 > [stage_report $stage.edits_hold.rpt]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > [stage_report $stage.setup.rpt]
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > [stage_report $stage.hold.rpt]

# Write the database and check its cells
save_stage $stage
if {[catch {exec python3 $::env(FLOW_COMMON)/base_layers.py $::env(STAGE_DIR)/$stage.def --expect $base_listing} result]} {
    foreach line [split $result \n] { record $line }
    error "metal eco: the edited layout differs from $base_listing in its base layers"
}
record [lindex [split $result \n] end]

# List the nets whose wires changed
set result [exec python3 $::env(FLOW_COMMON)/changed_nets.py $start_def $::env(STAGE_DIR)/$stage.def --touched {*}$touched]
foreach line [split $result \n] { record $line }
write_def $::env(STAGE_DIR)/final.def
write_db $::env(STAGE_DIR)/final.odb
write_verilog $::env(STAGE_DIR)/final.v
close $report_handle

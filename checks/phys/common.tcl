# Shared procedures of the physical checks

set failures 0
set results {}

# Print one judged item and keep it for the record
proc verdict {name ok detail} {
    global failures results
    set word [expr {$ok ? "PASS" : "FAIL"}]
    if {!$ok} { incr failures }
    puts "$word $name: $detail"
    lappend results "$word $name: $detail"
}

# Print a figure that is reported but not judged
proc figure {name value} {
    global results
    puts "FIGURE $name $value"
    lappend results "FIGURE $name $value"
}

proc note {text} {
    global results
    puts "NOTE $text"
    lappend results "NOTE $text"
}

# Write the record and end the session with the verdict as exit code
proc finish {} {
    global failures results
    if {[info exists ::env(PHYS_RECORD)]} {
        set out [open $::env(PHYS_RECORD) w]
        puts $out [join $results \n]
        close $out
    }
    puts "-- session done, $failures item(s) failed"
    exit [expr {$failures ? 1 : 0}]
}

# Apply a bad-input edit from tests/cases, when one is given
proc apply_edit {stage} {
    if {![info exists ::env(PHYS_EDIT)] || $::env(PHYS_EDIT) eq ""} return
    set ::edit_stage $stage
    puts "applying $::env(PHYS_EDIT) at $stage"
    source $::env(PHYS_EDIT)
}

proc um {value} { expr {$value / double([[ord::get_db_block] getDefUnits])} }

proc require_file {path what} {
    if {![file readable $path]} {
        verdict $what 0 "cannot run, $path is missing"
        finish
    }
}

proc stamp {path} {
    clock format [file mtime $path] -format {%Y-%m-%d %H:%M} -gmt 1
}

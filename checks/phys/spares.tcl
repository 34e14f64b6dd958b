# Spare cells of one level

source [file dirname [info script]]/common.tcl

set level $::env(PHYS_LEVEL)
set stage $::env(PHYS_STAGE)
set database $::env(PHYS_DB)
set scan_enable scan_en
set spare_clusters_expected [dict get {dpe_quad 26 dpe_top 39} $level]

require_file $database "spares $level $stage"
puts "-- reading $database ([stamp $database])"
read_db $database
apply_edit $stage
if {[[ord::get_db_block] getName] ne $level} {
    verdict "spares $level $stage" 0 "cannot run, $database holds [[ord::get_db_block] getName]"
    finish
}

source $::env(FLOW_COMMON)/check_spares.tcl

# Judge the reach only on a layout built on the real partition views
# A top placed on the provisional partition abstract, as in CI, has another
# placement, so its reach is noted there and judged by make signoff.
set provisional [expr {[info exists ::env(PHYS_PROVISIONAL)] && $::env(PHYS_PROVISIONAL)}]
dict for {root entry} $spare_far {
    lassign $entry far count worst
    set detail [format "%d of %d beyond, farthest %.0f um" $far $count $worst]
    if {$provisional} {
        note "reach not judged on a top placed on the provisional partition abstract: $root, $detail"
    } else {
        verdict "two spare flops within $spare_reach um of every register on $root" [expr {$far == 0}] $detail
    }
}
dict for {master count} $spare_totals { figure spare_${master} $count }
figure spare_cells $spare_count
finish

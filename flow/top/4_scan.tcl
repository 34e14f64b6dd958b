# Stage 4: scan flops

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_TOP)/settings.tcl
load_stage 3_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable] getNet]

# Swap each plain flop for its scan twin
# The scan twin has two more pins, which odb cannot swap in place, so each
# flop is made anew under its own name with the same connections.
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_cells $plain]} continue
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_cells $plain]] $name]
    foreach {pin net} $pins { [$scan findITerm $pin] connect $net }
    [$scan findITerm SCE] connect $enable_net
    incr swapped
}
puts "scan: $swapped flops swapped"

global_connect
save_stage 4_scan

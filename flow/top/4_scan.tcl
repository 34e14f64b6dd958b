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

# Wire the test enable of each inferred clock gate to scan_en
# Synthesis ties it low. Opened in shift, every gate passes each shift clock,
# so a chain through flops behind different gates shifts as one.
set opened 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    set test_pin [$inst findITerm SCE]
    set test_net [$test_pin getNet]
    if {$test_net ne "NULL"} {
        set tied 0
        foreach iterm [$test_net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
        }
        if {!$tied} continue
        $test_pin disconnect
    }
    $test_pin connect $enable_net
    incr opened
}
puts "scan: $opened clock gates opened by $scan_enable"

global_connect
save_stage 4_scan

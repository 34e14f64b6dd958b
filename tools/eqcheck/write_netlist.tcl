# Netlist of a stage for the equivalence check

source $::env(FLOW_COMMON)/platform.tcl
read_lefs
if {[info exists ::env(EQ_BLOCK_LEFS)]} {
    foreach lef $::env(EQ_BLOCK_LEFS) { read_lef $lef }
}
read_db $::env(EQ_STAGE_DB)
set block [ord::get_db_block]

# Hand a partition's chain inputs back to the scan_in port
# The top stitches its own flops in front of this partition, which the RTL
# does not. With scan_en held low those flops keep their functional logic,
# and only the partition's pins would differ.
if {[info exists ::env(EQ_CHAIN_ENTRY)] && $::env(EQ_CHAIN_ENTRY) ne ""} {
    set inst [$block findInst $::env(EQ_CHAIN_ENTRY)]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match "$::env(EQ_SCAN_IN)\\\[*" $pin]} continue
        set port_net [[$block findBTerm $pin] getNet]
        $iterm disconnect
        $iterm connect $port_net
    }
}

# Remove the scan outputs, as the reference does
foreach bterm [$block getBTerms] {
    if {![string match "$::env(EQ_SCAN_OUT)\\\[*" [$bterm getName]]} continue
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
}

write_verilog $::env(EQ_NETLIST)

# Netlist of a stage for the equivalence check

source $::env(FLOW_COMMON)/platform.tcl
read_lefs
read_db $::env(EQ_STAGE_DB)

# Take the scan outputs off the copy
# The reference drives scan_out with constants, so the check compares the
# chains nowhere and both sides lose these ports.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {![string match "$::env(EQ_SCAN_OUT)\\\[*" [$bterm getName]]} continue
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
}

write_verilog $::env(EQ_NETLIST)

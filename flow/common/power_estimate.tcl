# Power estimate of a placed stage

source $::env(FLOW_COMMON)/platform.tcl
source $::env(POWER_SETTINGS)

# Read the typical corner, as the sign-off's power check does
read_lefs
foreach lef $::env(POWER_EXTRA_LEFS) { read_lef $lef }
foreach lib [corner_libs typ_1p20V_25C typ_1p20V_25C] { read_liberty $lib }
foreach lib $::env(POWER_EXTRA_LIBS) { read_liberty $lib }
read_def $::env(POWER_DEF)

# Time the built tree with wires estimated from placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_values
estimate_parasitics -placement

# Apply the workload's activity of this netlist
# The file gives each pin's transitions per second and duty, from a
# simulation of the stage's own netlist.
set_cmd_units -time ns -capacitance pF -resistance kOhm
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# Report the totals and each instance
report_power
set table [open $::env(POWER_OUT)/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
}
close $table
write_verilog $::env(POWER_OUT)/netlist.v
puts "power estimate: $::env(POWER_OUT)/instances.tsv"

# Synthesis of dpe_quad

set top $::env(DESIGN_TOP)
set_thread_count $::env(THREADS)

# Read libraries, slow corner, SRAMs last
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
foreach lib $::env(SRAM_SLOW_LIBS) { read_liberty $lib }
read_lef -tech $::env(TECH_LEF)

# Bar the platform's cells and every scan flop
# Scan flops come in after the floorplan, so synthesis must not use their
# scan mux as a data mux.
set_dont_use $::env(DONT_USE_CELLS)

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep the revision field's gates apart, with the ports of the text
# No constant may pass into them, so that each revision tie keeps its own gate
# pin for a later metal change.
if {[lsearch -glob $::env(RTL_FILES) */dpe_revision.sv] >= 0} {
    set_keep_hierarchy -ports dpe_revision
}

# Read the design and its constraints
read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top
# Tell the constraints that synthesis reads them
set ::SYNTHESIS_RUN 1
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# Keep the instantiated clock cells
set clock_cells [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_slgcp_* || ref_name =~ sg13g2_mux2_2"]
if {[llength $clock_cells]} { set_dont_touch $clock_cells }

# Keep both ties of each revision bit, the unwired one too
set revision_ties [get_cells -hierarchical -quiet *rev_bit_*]
if {[llength $revision_ties]} { set_dont_touch $revision_ties }

# Gate the clocks of registers that share an enable
# The gate's test enable is tied low here; the scan stage wires it to scan_en.
if {$::env(CLOCK_GATE_CELL) ne ""} {
    set_clock_gating -cells $::env(CLOCK_GATE_CELL) -min_bits $::env(CLOCK_GATE_MIN_BITS)
}

# Map
synthesize -effort high
report_results
report_cell_usage
report_checks -path_count 5 -digits 3
# Name the cells of kept modules after their instance
write_netlist -flat -paths $::env(SYNTH_NETLIST)

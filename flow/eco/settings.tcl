# ECO settings of the routed top

# Placement of new cells
# The placer spreads them to this density among the held cells, and the
# legalizer then moves a cell at most this far (um) to a free site.
set eco_place_density 0.6
set eco_displacement {150 40}

# Clock of new registers
set clock_leaf_fanout 8
set clock_leaf_reach 60.0

# Lockup latches where chains leave u_quad3
set lockup_quad u_quad3
set lockup_clock_cell u_clkrst.u_mux_core.u_cell
set lockup_clock_pin X
set lockup_chains {0 1}

# Repair
set eco_setup_margin 0.0
set eco_hold_margin 0.05
set eco_shift_hold_margin 0.05

# u_gate_core2 passes every edge: its enable pin is tied high
/u_clkrst\.u_gate_core2\.u_cell /s/\.GATE\([^)]*\)/.GATE(1'b1)/

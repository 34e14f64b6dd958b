# u_gate_ro passes every edge: its enable pin is tied high
/u_clkrst\.u_gate_ro\.u_cell /s/\.GATE\([^)]*\)/.GATE(1'b1)/

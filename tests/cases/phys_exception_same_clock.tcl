# Bad crossing bound: the FIFO words of the partition bounded from clk_core, their own reader's clock

if {$::level eq "dpe_quad" && $::mode eq "func"} {
    set_max_delay 8.5106 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins -hierarchical u_hazard.time_s1*/D]
}

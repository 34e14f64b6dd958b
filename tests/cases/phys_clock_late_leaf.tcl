# Bad clock tree: one clk_core leaf buffer of u_quad3 with a delay of 1 ns

# find a leaf buffer that clocks u_quad3's flops
set leaf ""
foreach pin [all_registers -clock clk_core -clock_pins] {
    if {![string match u_quad3/* [get_full_name $pin]]} continue
    if {[string match RM_* [get_property [$pin instance] ref_name]]} continue
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] { set leaf [$driver instance] }
    if {$leaf ne ""} break
}
set name [get_full_name $leaf]
puts "slowing clock buffer $name"
set_assigned_delay -cell -from [get_pins $name/A] -to [get_pins $name/X] 1.0

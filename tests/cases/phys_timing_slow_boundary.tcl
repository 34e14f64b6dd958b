# Bad parasitics: the first cell inside u_quad1 on its worst input path reads 10 ns

set inputs [get_pins u_quad1/* -filter "direction == input"]
set path [lindex [find_timing_paths -through $inputs -path_delay max -group_path_count 1 -sort_by_slack] 0]

# take the first arc of a cell within the partition
set previous ""
foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {$previous ne "" && [string match u_quad1/* $name]
        && [$previous instance] eq [$pin instance]} {
        puts "slowing [get_full_name $previous] to $name"
        set_assigned_delay -cell -max -from $previous -to $pin 10.0
        break
    }
    set previous $pin
}

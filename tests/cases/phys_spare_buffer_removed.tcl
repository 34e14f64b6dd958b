# Bad spares: the buffer of one partition cluster removed, as a buffer removal without dont_touch would

set victim [[ord::get_db_block] findInst u_spare03.u_buf]
if {$victim eq "NULL"} { set victim [[ord::get_db_block] findInst u_spare00.u_buf] }
puts "removing spare buffer [$victim getName]"
$victim setDoNotTouch 0
odb::dbInst_destroy $victim

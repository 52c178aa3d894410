# Deliberate test bug: the interrupt register is cleared through its clear pin again

# Take the final database
set database build/arlon_cov/route/final.odb
read_db $database
set block [ord::get_db_block]

# Find the interrupt register and a register that the fabric reset clears
set register [$block findInst {irq$_SDFF_PN0_}]
if {$register eq "NULL"} {
    puts "fault: the interrupt register is not in the database"
    exit 1
}
set cleared [$block findInst {u_regfile.irq_status\[0\]$_DFF_PN0_}]
if {$cleared eq "NULL"} {
    puts "fault: no register cleared by the fabric reset was found"
    exit 1
}
set reset_net [[$cleared findITerm RESET_B] getNet]

# Move the interrupt register's clear pin from its tie onto the synchronized fabric reset
set clear [$register findITerm RESET_B]
$clear disconnect
$clear connect $reset_net
puts "fault: irq register clear pin moved to net [$reset_net getName]"
write_db $database

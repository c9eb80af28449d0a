read_db $::env(CLOCK_DB)

# The first flop on a cfg_clk net loses its clock, so the check must count one flop short.
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [[$iterm getNet] getName]
    if {![string match *cfg_clk* $net]} continue
    puts "BAD [$iterm getName] disconnected from $net"
    $iterm disconnect
    write_db $::env(BAD_DB)
    exit 0
}
puts "no flop on a cfg_clk net in $::env(CLOCK_DB)"
exit 1

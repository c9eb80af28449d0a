read_db $::env(CLOCK_DB)

# One memory clock pin is taken off the tree, so the check must count 59.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL"} continue
    puts "BAD [$iterm getName] disconnected from [[$iterm getNet] getName]"
    $iterm disconnect
    break
}
write_db $::env(BAD_DB)

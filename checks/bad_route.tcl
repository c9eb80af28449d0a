read_db $::env(GATE_DB)
set block [ord::get_db_block]

# MACRO
# A macro is unfixed and put on the next one of its kind, so the gate must count two misses.
set first ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {$first eq ""} {
        set first $inst
    } elseif {[$inst getMaster] eq [$first getMaster]} {
        $first setPlacementStatus PLACED
        $first setLocation {*}[$inst getLocation]
        puts "BAD [$first getName] unfixed and moved onto [$inst getName]"
        break
    }
}

# SUPPLY
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm VDD]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    $iterm disconnect
    puts "BAD [$inst getName] off VDD"
    break
}

# WIRE
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    odb::dbWire_destroy [$net getWire]
    puts "BAD [$net getName] without its wire"
    break
}
write_db $::env(BAD_DB)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }

# SCAN TWINS
# Each flop becomes the scan flop of its drive and threshold, with SE on scan_en. Until the chains
# are stitched by location, SI reads the flop's own QN, a load like that of a neighbour's input.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} { error "$master has no scan twin" }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    if {[dict get $nets QN] eq "NULL"} { error "$name drives nothing" }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
}

# No flop without a scan input may remain.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [$inst findITerm SE] eq "NULL" && ![string match ICG* [$master getName]]} {
        error "[$inst getName] ([$master getName]) has no scan twin"
    }
}
puts "SCAN $swapped flops swapped"

# TEST ENABLE OF INFERRED CLOCK GATES
# Synthesis ties SE low on the gates it infers. In shift every gate must pass the clock, so SE
# moves to scan_en, and a tie cell left without a load is removed.
set moved 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set se [$inst findITerm SE]
    set net [$se getNet]
    if {$net eq $scan_enable} continue
    if {$net ne "NULL"} {
        $se disconnect
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} { lappend ties [$driver getInst] }
        }
        if {[llength [$net getITerms]] <= 1} { odb::dbNet_destroy $net }
    }
    $se connect $scan_enable
    incr moved
}
foreach tie [lsort -unique $ties] {
    set out [lindex [lmap term [$tie getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
    if {[$out getNet] eq "NULL"} { odb::dbInst_destroy $tie }
}
puts "SCAN $moved inferred clock gates take SE from scan_en"

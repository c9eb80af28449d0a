source [file dirname [info script]]/setup.tcl
read_db $::env(FLOW_OUT)/place.odb
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die_width [expr {[[$block getDieArea] xMax] / $unit}]

# CLOCK OF EVERY SCAN FLOP
# A flop's clock is the port reached back from its CLK pin through clock gates and buffers.
proc clock_port {net} {
    global port_of
    set start $net
    set seen {}
    while {$net ne "NULL"} {
        if {[info exists port_of($net)]} { set port [set port_of($net)]; break }
        lappend seen $net
        set bterms [$net getBTerms]
        if {[llength $bterms]} { set port [[lindex $bterms 0] getName]; break }
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            foreach input {CLK A} {
                set term [$inst findITerm $input]
                if {$term ne "NULL"} { set next [$term getNet]; break }
            }
        }
        set net $next
    }
    if {![info exists port]} { error "no clock port behind net [$start getName]" }
    foreach visited $seen { set port_of($visited) $port }
    return $port
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni {clk cfg_clk}} { error "[$inst getName] is clocked from $port" }
    dict lappend flops $port $inst
}

# SYNCHRONISERS
# The first stage of a synchroniser is always followed by its own second stage, so no chain ends
# on it and its output reaches no other flop of the chain.
set second_stage {}
set flop_names {}
foreach inst [concat {*}[dict values $flops]] { dict set flop_names [$inst getName] $inst }
dict for {name inst} $flop_names {
    if {![regexp {^(.*)\.stage1((?:\\?\[\d+\\?\])?\$.*)$} $name -> prefix tail]} continue
    if {![dict exists $flop_names $prefix.stage2$tail]} { error "synchroniser stage $name has no second stage" }
    dict set second_stage $inst [dict get $flop_names $prefix.stage2$tail]
}
set partners [dict values $second_stage]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]
}

# Units of a chain are single flops, or a synchroniser's two stages in shift order.
proc units {insts} {
    set found {}
    foreach inst $insts {
        if {$inst in $::partners} continue
        set members [list $inst]
        if {[dict exists $::second_stage $inst]} { lappend members [dict get $::second_stage $inst] }
        lappend found [list {*}[centre $inst] $members]
    }
    return $found
}

# SHIFT ORDER
# A chain climbs the west half of its slice from its scan_in pin on the south edge and comes
# back down the east half to its scan_out pin, snaking across bands of four rows.
proc order {units} {
    set band 1.08
    set units [lsort -real -index 0 $units]
    set half [expr {[llength $units] / 2}]
    set shift {}
    foreach part [list [lrange $units 0 $half-1] [lrange $units $half end]] direction {up down} {
        set banded {}
        foreach item $part {
            lassign $item x y members
            lappend banded [list [expr {int(floor($y / $band))}] $x $members]
        }
        set banded [lsort -integer -index 0 [lsort -real -index 1 $banded]]
        if {$direction eq "down"} { set banded [lreverse $banded] }
        set rows {}
        foreach item $banded { dict lappend rows [lindex $item 0] $item }
        set flip 0
        dict for {row items} $rows {
            if {$flip} { set items [lreverse $items] }
            foreach item $items { lappend shift {*}[lindex $item 2] }
            set flip [expr {!$flip}]
        }
    }
    return $shift
}

# CHAINS
# The cfg_clk flops take chain 8, whose pins are nearest the register port at the south centre.
# The core flops are cut by x into fifteen slices of equal count, one for each other chain.
set configuration_chain 8
set chains [dict create $configuration_chain [order [units [dict get $flops cfg_clk]]]]
set core_units [lsort -real -index 0 [units [dict get $flops clk]]]
set core_chains {}
for {set chain 0} {$chain < 16} {incr chain} { if {$chain != $configuration_chain} { lappend core_chains $chain } }
set total [llength [dict get $flops clk]]
set taken 0
set first 0
foreach chain $core_chains {
    set last $first
    set goal [expr {round(double($total) * ([lsearch $core_chains $chain] + 1) / [llength $core_chains])}]
    set count $taken
    while {$last < [llength $core_units] && $count < $goal} {
        incr count [llength [lindex $core_units $last 2]]
        incr last
    }
    dict set chains $chain [order [lrange $core_units $first $last-1]]
    set taken $count
    set first $last
}

# STITCHING
# SI takes the QN of the flop before it, so the chain inverts at every flop.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set listing [open $::env(FLOW_OUT)/scan_chains.txt w]
dict for {chain members} $chains {
    set previous [port_net scan_in\[$chain\]]
    foreach inst $members {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # scan_out keeps a buffer of its own, whatever drove the port before.
    set out [port_net scan_out\[$chain\]]
    set driver NULL
    foreach iterm [$out getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver ne "NULL" && ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        $driver disconnect
        set driver NULL
    }
    if {$driver eq "NULL"} {
        set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
        lassign [centre [lindex $members end]] x y
        $buffer setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $out
        set input [$buffer findITerm A]
    } else {
        set input [[$driver getInst] findITerm A]
        set old [$input getNet]
        $input disconnect
        if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
            set tie [[lindex [$old getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
        }
    }
    $input connect $previous

    set last [lindex $members end]
    if {[dict exists $second_stage $last]} { error "chain $chain ends on synchroniser stage [$last getName]" }
    puts $listing "chain $chain [llength $members]"
    foreach inst $members { puts $listing [string map {\\ ""} [$inst getName]] }
    puts [format "SCAN chain %2d: %5d flops, %s, scan_in at x %.1f um" $chain [llength $members] \
        [expr {$chain == $configuration_chain ? "cfg_clk" : "clk"}] [expr {($chain + 0.5) * $die_width / 16}]]
}
close $listing

# Tie cells whose last load was a scan_out buffer are gone; nothing else may float.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} { odb::dbInst_destroy $inst; break }
    }
}

# SCAN ENABLE, TIMING AND PLACEMENT
# Each QN now drives a neighbour's SI instead of its own, which costs the worst paths a few ps.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 200
detailed_placement
check_placement -verbose

# The scan_en tree is reported by its depth and its largest fanout.
set level [list [[$block findBTerm scan_en] getNet]]
set depth 0
set widest 0
set sinks 0
while {[llength $level]} {
    set next {}
    foreach net $level {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend next [[$inst findITerm Y] getNet]
            } else {
                incr sinks
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set level $next
    incr depth
}
puts "SCAN scan_en tree: $depth levels, fanout at most $widest, $sinks enable pins"

set reports $::env(FLOW_OUT)/reports
file mkdir $reports
report_worst_slack -max -digits 1 > $reports/scan_slack.rpt
report_worst_slack -min -digits 1 >> $reports/scan_slack.rpt

write_db $::env(FLOW_OUT)/scan.odb
write_def $::env(FLOW_OUT)/scan.def

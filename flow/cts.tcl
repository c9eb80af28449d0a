source [file dirname [info script]]/setup.tcl
read_db $::env(FLOW_OUT)/scan.odb
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# MEMORY CLOCK PINS OFF THE TREE
# The tree builder would give the memories a macro tree of their own, clocked well before the
# flops, so their clock pins leave the net now and join a leaf of the register tree later.
set listing [open $::env(FLOW_OUT)/memory_clock_pins.txt]
set memory_pins {}
foreach name [split [string trim [read $listing]] \n] {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 $slash-1]]
    if {$inst eq "NULL"} { error "no memory [string range $name 0 $slash-1]" }
    set iterm [$inst findITerm [string range $name $slash+1 end]]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "memory clock pin $name is not connected" }
    lappend memory_pins [list $iterm $net]
    $iterm disconnect
}
close $listing
if {[llength $memory_pins] != 60} { error "[llength $memory_pins] memory clock pins, not 60" }

# CLOCK TREE
# An LVT tree reached the flops in 365 to 400 ps at SS and an SLVT one in 311 to 342, so the tree
# is SLVT below an LVT root buffer, which gave 331 to 366 ps.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 -max_skew 20 -apply_ndr half

# MEMORY CLOCK PINS ON THE REGISTER TREE
# A memory clock pin loads as much as fifty flops, so each memory gets a buffer of its own beside
# its pin edge. The buffer shares its input with the nearest leaf buffer below the memory's own
# clock gate, which clocks the memory with the flops around it.
proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc leaf_buffers {net} {
    set found {}
    set level [list $net]
    while {[llength $level]} {
        set next {}
        foreach net $level {
            set driver NULL
            set flops 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
                set master [[$iterm getInst] getMaster]
                if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                    lappend next [[[$iterm getInst] findITerm Y] getNet]
                } elseif {[string match SDFH* [$master getName]]} {
                    set flops 1
                }
            }
            if {$flops && [string match BUF* [[$driver getMaster] getName]]} { lappend found $driver }
        }
        set level $next
    }
    return $found
}
set memories {}
foreach pair $memory_pins {
    lassign $pair iterm net
    dict lappend memories [[$iterm getInst] getName] $pair
}
set db [ord::get_db]

# TAPS BY ARRIVAL
# The nearest leaf left the memories at the far east 50 ps behind those at the west, so each
# memory's buffer takes its input from the tree net whose arrival lies nearest the middle of the
# tree's second level, among the inputs of the leaf buffers within 40 um of its clock pin and
# the inputs of their drivers.
estimate_parasitics -placement
set arrivals {}
proc net_arrival {net} {
    global arrivals
    set name [$net getName]
    if {[dict exists $arrivals $name]} { return [dict get $arrivals $name] }
    set arrival ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        sta::redirect_string_begin
        report_arrival -scene slow -digits 1 [sta::find_pin [$iterm getName]]
        set report [sta::redirect_string_end]
        regexp {\(clk \^\) r\s+(-?[\d.]+):(-?[\d.]+)} $report -> low arrival
    }
    dict set arrivals $name $arrival
    return $arrival
}
proc upper_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[regexp {^BUF} [[$driver getMaster] getName]]} { return [[$driver findITerm A] getNet] }
    }
    return NULL
}
set candidates {}
set upper_arrivals {}
dict for {name pairs} $memories {
    lassign [lindex $pairs 0] iterm net
    lassign [centre [$iterm getBBox]] pin_x pin_y
    set found {}
    set nearest_distance 1e12
    foreach leaf [leaf_buffers $net] {
        lassign [centre [$leaf getBBox]] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $unit}]
        set feed [[$leaf findITerm A] getNet]
        set upper [upper_net $feed]
        if {$distance < $nearest_distance} { set nearest_distance $distance; set nearest [list $feed $upper] }
        if {$distance > 40} continue
        lappend found $feed
        if {$upper ne "NULL"} { lappend found $upper; lappend upper_arrivals [net_arrival $upper] }
    }
    if {![info exists nearest]} { error "no leaf buffer below [$net getName] for $name" }
    if {![llength $found]} { set found [lsearch -all -inline -not $nearest NULL] }
    dict set candidates $name [lsort -unique $found]
    unset nearest
}
set upper_arrivals [lsort -real [lsearch -all -inline -not $upper_arrivals {}]]
set target [expr {[lindex $upper_arrivals [expr {[llength $upper_arrivals] / 2}]] + 8.0}]
puts [format "CTS memory taps aim at %.1f ps on the placement estimate" $target]

set count 0
dict for {name pairs} $memories {
    set memory [$block findInst $name]
    lassign [lindex $pairs 0] iterm net
    lassign [centre [$iterm getBBox]] pin_x pin_y
    lassign [centre [$memory getBBox]] middle_x middle_y
    set feed NULL
    set best 1e12
    foreach candidate [dict get $candidates $name] {
        set arrival [net_arrival $candidate]
        if {$arrival eq ""} continue
        if {abs($arrival - $target) < $best} { set best [expr {abs($arrival - $target)}]; set feed $candidate }
    }
    if {$feed eq "NULL"} { error "no tree net with an arrival near $name" }
    set master [$db findMaster [expr {[llength $pairs] > 1 ? "BUFx12f_ASAP7_75t_SL" : "BUFx8_ASAP7_75t_SL"}]]
    set buffer [odb::dbInst_create $block $master clkbuf_memory_$count]
    incr count
    set side [expr {$pin_x > $middle_x ? 1 : -1}]
    set x [expr {$pin_x + $side * 1.6 * $unit - ($side < 0 ? [$master getWidth] : 0)}]
    $buffer setLocation [expr {round($x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set output [odb::dbNet_create $block clknet_memory_[$buffer getName]]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    foreach pair $pairs { [lindex $pair 0] connect $output }
}
puts "CTS $count memory clock buffers hang on the register tree"

# TREE DRIVERS UNDER THE MEMORY BUFFERS
# A memory buffer loads the tree net that it hangs on, which the tree builder did not see. Four of
# them on one BUFx6f net made its branch 15 ps later than the rest of the tree, so each driver of
# such a net is upsized to a BUFx12f, or a BUFx16f under three or more memory buffers.
set feeds {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_memory_* [$inst getName]]} continue
    dict incr feeds [[[$inst findITerm A] getNet] getName]
}
set upsized 0
dict for {name memory_loads} $feeds {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set size [expr {$memory_loads >= 3 ? "BUFx16f_ASAP7_75t_SL" : "BUFx12f_ASAP7_75t_SL"}]
        set current [[$driver getMaster] getName]
        if {![regexp {^BUFx(\d+)} $current -> drive]} continue
        if {$drive >= [regexp -inline {\d+} $size]} continue
        $driver swapMaster [$db findMaster $size]
        incr upsized
    }
}
puts "CTS $upsized tree drivers upsized under memory buffers"

# ROOT DELAY
# The routed SLVT tree reached the flops in 284 to 333 ps at SS, under the floor of 320 ps that
# keeps the ports' hold and setup against neighbours balanced to 380 ps, so a buffer between the
# clock port and the root delays the whole tree alike, by about 15 to 25 ps.
set port_net [[$block findBTerm clk] getNet]
set port_sinks [$port_net getITerms]
lassign [centre [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] root_x root_y
set feed $port_net
set master [$db findMaster BUFx12f_ASAP7_75t_SL]
for {set index 0} {$index < 1} {incr index} {
    set buffer [odb::dbInst_create $block $master clkbuf_root_delay_$index]
    $buffer setLocation [expr {round($root_x - 2 * $unit)}] [expr {round($root_y - (8 + 2 * $index) * $unit)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set feed [odb::dbNet_create $block clknet_root_delay_$index]
    $feed setSigType CLOCK
    [$buffer findITerm Y] connect $feed
}
foreach iterm $port_sinks {
    $iterm disconnect
    $iterm connect $feed
}
detailed_placement

# The routed tree lay within 7 ps of the placement estimate at either end, and its spread leaves
# about 10 ps of the window, so the delay buffer takes the threshold that centres the estimate
# without derates in the window.
unset_timing_derate
set_propagated_clock [all_clocks]
proc clock_window {clock} {
    estimate_parasitics -placement
    sta::redirect_string_begin
    report_clock_latency -clock $clock -scenes slow -digits 1
    set report [sta::redirect_string_end]
    if {![regexp {\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency} $report -> low high]} { error "no latency of $clock" }
    list $low $high
}
set best {}
foreach name {BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R none} {
    if {$name eq "none"} {
        foreach iterm $port_sinks { $iterm disconnect; $iterm connect $port_net }
    } else {
        $buffer swapMaster [$db findMaster $name]
    }
    lassign [clock_window clk] low high
    set distance [expr {abs(($low + $high) / 2.0 - 350.0)}]
    puts [format "CTS clk root delay %s: %.1f to %.1f ps at SS on the placement estimate" $name $low $high]
    if {![llength $best] || $distance < [lindex $best 1]} { set best [list $name $distance] }
}

# A tree that came out late enough without the buffer loses it.
if {[lindex $best 0] eq "none"} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $feed
} else {
    foreach iterm $port_sinks { $iterm disconnect; $iterm connect $feed }
    $buffer swapMaster [$db findMaster [lindex $best 0]]
}
detailed_placement
puts "CTS [llength $port_sinks] clock root pins behind a delay buffer: [lindex $best 0]"

# CONFIGURATION CLOCK ROOT DELAY
# The cfg_clk tree is two levels deep and reached its 90 flops in under 100 ps at SS, so a chain
# of buffers between its port and its root brings it into the window of clk. Buffers are added
# until the earliest flop lies at the aim, without the derates, on the placement estimate. A buffer
# adds about 20 ps and the routed tree came out about 20 ps earlier than the estimate, so the
# routed tree's earliest flop lies between about 330 and 355 ps.
proc clock_sinks {net} {
    set sinks {}
    set level [list $net]
    while {[llength $level]} {
        set next {}
        foreach net $level {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set kind [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|CKINV)} $kind]} {
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {[string match ICG* $kind]} {
                    lappend next [[$inst findITerm GCLK] getNet]
                } elseif {[regexp {^(DFF|SDF)} $kind]} {
                    lappend sinks [$iterm getName]
                }
            }
        }
        set level $next
    }
    return $sinks
}
proc sink_arrivals {sinks} {
    set values {}
    foreach name $sinks {
        sta::redirect_string_begin
        report_arrival -scene slow -digits 1 [sta::find_pin $name]
        set report [sta::redirect_string_end]
        if {![regexp {\(cfg_clk \^\) r\s+(-?[\d.]+):(-?[\d.]+)} $report -> low high]} {
            error "no cfg_clk arrival at $name"
        }
        lappend values $high
    }
    lsort -real $values
}
set configuration_port [$block findBTerm cfg_clk]
set port_net [$configuration_port getNet]
set port_sinks [$port_net getITerms]
set configuration_sinks [clock_sinks $port_net]
if {[llength $configuration_sinks] < 80} { error "[llength $configuration_sinks] cfg_clk flops found" }
lassign [centre [[lindex [$configuration_port getBPins] 0] getBBox]] root_x root_y
set side [expr {$root_y > ([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2 ? -1 : 1}]
set master [$db findMaster BUFx2_ASAP7_75t_R]
set configuration_aim 350.0
set feed $port_net
for {set index 0} {$index < 24} {incr index} {
    estimate_parasitics -placement
    set arrivals [sink_arrivals $configuration_sinks]
    if {[lindex $arrivals 0] >= $configuration_aim} break
    set buffer [odb::dbInst_create $block $master cfg_clkbuf_root_delay_$index]
    $buffer setLocation [expr {round($root_x - 2 * $unit)}] [expr {round($root_y + $side * (8 + 1.08 * $index) * $unit)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set feed [odb::dbNet_create $block cfg_clknet_root_delay_$index]
    $feed setSigType CLOCK
    [$buffer findITerm Y] connect $feed
    foreach iterm $port_sinks {
        $iterm disconnect
        $iterm connect $feed
    }
}
if {[lindex $arrivals 0] < $configuration_aim} { error "cfg_clk reaches [lindex $arrivals 0] ps behind 24 buffers" }
detailed_placement
puts [format "CTS cfg_clk behind %d delay buffers, %.1f to %.1f ps at SS on the placement estimate" \
    $index [lindex $arrivals 0] [lindex $arrivals end]]

# PORT BUDGETS FROM THE TREE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set reports $::env(FLOW_OUT)/reports
file mkdir $reports
foreach scene {slow fast} { report_clock_latency -scenes $scene -digits 1 > $reports/cts_latency_tree_$scene.rpt }
report_worst_slack -max -digits 1 > $reports/cts_slack_tree.rpt
report_worst_slack -min -digits 1 >> $reports/cts_slack_tree.rpt

# TIMING REPAIR
# Hold is repaired at both corners with a margin of 10 ps, and the memories' inputs, whose
# Liberty asks about 50 ps of hold, take most of the buffers.
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 200
repair_timing -hold -hold_margin 10
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
foreach scene {slow fast} {
    report_clock_latency -scenes $scene -digits 1 > $reports/cts_latency_$scene.rpt
    report_clock_skew -scenes $scene -digits 1 >> $reports/cts_latency_$scene.rpt
}
report_worst_slack -max -digits 1 > $reports/cts_slack.rpt
report_tns -max -digits 1 >> $reports/cts_slack.rpt
report_worst_slack -min -digits 1 >> $reports/cts_slack.rpt
report_tns -min -digits 1 >> $reports/cts_slack.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format summary > $reports/cts_worst.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format summary >> $reports/cts_worst.rpt
report_checks -path_delay max -group_path_count 2 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 > $reports/cts_paths.rpt
report_design_area > $reports/cts_area.rpt

write_db $::env(FLOW_OUT)/cts.odb
write_def $::env(FLOW_OUT)/cts.def

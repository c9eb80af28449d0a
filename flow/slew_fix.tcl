source [file dirname [info script]]/setup.tcl
read_db $::env(FLOW_OUT)/eco.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(FLOW_OUT)/reports

# DRIVERS OVER THE SLEW LIMIT
# The open timer lists the pins over their slew limit on the ECO stage's layout. Each listed
# driver takes the smallest cell of its kind with at least three times its drive, or the
# strongest there is.
set drivers {}
set listing [open $::env(FLOW_SLEW_LIST)]
foreach line [split [string trim [read $listing]] \n] {
    if {$line eq ""} continue
    if {[llength $line] != 3} { error "unreadable slew line: $line" }
    set driver [lindex $line 2]
    set slash [string last / $driver]
    if {$slash < 0} continue
    dict set drivers [string range $driver 0 $slash-1] 1
}
close $listing

proc stronger {master} {
    if {![regexp {^(.+)x(p?)(\d+)(f?)(_ASAP7_75t_\w+)$} [$master getName] -> kind point drive fast suffix]} { return NULL }
    if {$point eq "p"} { set drive "0.$drive" }
    set choice NULL
    set strongest 0
    set least 1e9
    foreach library [$::db getLibs] {
        foreach candidate [$library getMasters] {
            if {![regexp {^(.+)x(p?)(\d+)(f?)(_ASAP7_75t_\w+)$} [$candidate getName] -> other other_point other_drive other_fast other_suffix]} continue
            if {$other ne $kind || $other_suffix ne $suffix} continue
            if {$other_point eq "p"} { set other_drive "0.$other_drive" }
            if {$other_drive >= 3 * $drive && $other_drive < $least} { set least $other_drive; set choice $candidate }
            if {$other_drive > $strongest} { set strongest $other_drive; set best $candidate }
        }
    }
    if {$choice eq "NULL" && $strongest > $drive} { set choice $best }
    return $choice
}

proc net_pins {} {
    set pins {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [$iterm getName] [[$inst getMaster] getName] [$inst getLocation]
        }
        dict set pins [$net getName] $terms
    }
    return $pins
}

set resized 0
if {[dict size $drivers]} {
    set before [net_pins]
    remove_fillers
    global_route -start_incremental
    set unchanged {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { lappend unchanged $inst }
    }
    dict for {name _} $drivers {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "listed driver $name is not in the layout" }
        set master [stronger [$inst getMaster]]
        if {$master eq "NULL"} { puts "SLEW no stronger cell for $name ([[$inst getMaster] getName])"; continue }
        puts "SLEW $name [[$inst getMaster] getName] -> [$master getName]"
        replace_cell $name [$master getName]
        incr resized
    }
    # The database escapes the brackets of hierarchical names and the timer's listing does not,
    # so the names are compared without the escapes.
    foreach inst $unchanged {
        if {[dict exists $drivers [string map {\\ {}} [$inst getName]]]} continue
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $unchanged {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    check_placement -verbose
    set touched 0
    dict for {name terms} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
    puts "SLEW $resized drivers resized, $touched nets lose their wires"
    global_route -end_incremental
    detailed_route -output_drc $reports/final_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    global_connect
    check_placement -verbose
} else {
    file copy -force $reports/eco_drc.rpt $reports/final_drc.rpt
}
puts "SLEW $resized drivers resized"

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $::env(FLOW_OUT)/final.odb
write_def $::env(FLOW_OUT)/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(FLOW_OUT)/final.v
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/final.spef
read_spef $::env(FLOW_OUT)/final.spef

# CLOCK ARRIVAL WINDOW
# The tree is to reach every flop and memory clock pin between 320 and 380 ps at SS, nominal. The
# flops right behind some clock gates came out a few ps early, so each clock cell that drives a
# register or memory clock pin arriving before 324 ps, with no pin of its own after 374 ps, takes
# the next slower threshold voltage of the same cell (SLVT to LVT to RVT), twice at most. That keeps
# its footprint, so no wire changes.
set earliest 324.0
set latest 374.0
unset_timing_derate
proc clock_sinks {} {
    set drivers {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} { set names {clk rclk wclk} } elseif {[regexp {^(DFF|SDF)} [$master getName]]} { set names {CLK} } else { continue }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni $names} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { dict lappend drivers [[$other getInst] getName] [$iterm getName] }
            }
        }
    }
    return $drivers
}
proc arrival_range {pins} {
    set low 1e9
    set high -1e9
    foreach name $pins {
        sta::redirect_string_begin
        report_arrival -scene slow -digits 1 [sta::find_pin $name]
        set report [sta::redirect_string_end]
        if {![regexp {\(clk \^\) r\s+(-?[\d.]+):(-?[\d.]+)} $report -> pin_low pin_high]} continue
        set low [expr {min($low, $pin_low)}]
        set high [expr {max($high, $pin_high)}]
    }
    list $low $high
}
set slower {_SL _L _L _R}
set clock_drivers [clock_sinks]
set candidates [dict keys $clock_drivers]
set swapped 0
for {set round 1} {$round <= 2} {incr round} {
    set next {}
    foreach name $candidates {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.+_ASAP7_75t)(_SL|_L)$} $master -> stem flavor]} continue
        lassign [arrival_range [dict get $clock_drivers $name]] low high
        if {$low >= $earliest || $high > $latest} continue
        set target [$db findMaster $stem[dict get $slower $flavor]]
        if {$target eq "NULL"} continue
        puts [format "CLOCK %s %s -> %s (%.1f to %.1f ps)" $name $master [$target getName] $low $high]
        $inst swapMaster $target
        incr swapped
        lappend next $name
    }
    set candidates $next
}
lassign [arrival_range [concat {*}[dict values $clock_drivers]]] low high
puts [format "CLOCK %d clock cells made slower, sinks at %.1f to %.1f ps at SS" $swapped $low $high]
if {$swapped} {
    write_db $::env(FLOW_OUT)/final.odb
    write_def $::env(FLOW_OUT)/final.def
    write_verilog -remove_cells {FILLER* TAPCELL*} $::env(FLOW_OUT)/final.v
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set out [open $reports/final_slack.rpt w]
foreach scene {slow fast} {
    set found [sta::find_scene $scene]
    puts $out "$scene setup [sta::format_time [sta::worst_slack_scene $found max] 1] hold [sta::format_time [sta::worst_slack_scene $found min] 1]"
}
close $out

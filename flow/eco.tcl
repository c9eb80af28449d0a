source [file dirname [info script]]/setup.tcl
read_db $::env(FLOW_OUT)/route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# The kit has one set of extraction rules, so one SPEF serves both corners. Extraction refuses
# a layout that still has shorts, and the repair then works from route estimates instead.
proc extract {name} {
    if {[catch {extract_parasitics -ext_model_file $::platform/rcx_patterns.rules} message]} {
        puts "ECO $name: extraction refused ($message), timing from route estimates"
        if {[catch {estimate_parasitics -global_routing}]} { estimate_parasitics -placement }
        return
    }
    write_spef $::env(FLOW_OUT)/$name.spef
    read_spef $::env(FLOW_OUT)/$name.spef
}
proc report_slack {file} {
    set out [open $file w]
    foreach scene {slow fast} {
        set found [sta::find_scene $scene]
        puts $out "$scene setup [sta::format_time [sta::worst_slack_scene $found max] 1] hold [sta::format_time [sta::worst_slack_scene $found min] 1]"
    }
    close $out
    report_worst_slack -max -digits 1 >> $file
    report_tns -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_tns -min -digits 1 >> $file
}

# TIMING ON THE ROUTED DESIGN
extract route
report_slack $reports/eco_before.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format summary > $reports/eco_before_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format summary >> $reports/eco_before_paths.rpt

# NETS AS THEY ARE
# The pins of every signal net are noted, so that the nets whose pins change or move in the
# repair lose their wires and are routed again.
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

# REPAIR
# The plain repair below uses the timer's and router's common commands: slew and load first, then
# setup, then hold at both corners with a small margin. Cells that the repair leaves alone are
# locked while the new ones are legalised, so that only nets whose pins changed lose their wires.
# A tool-specific hook (FLOW_ECO_HOOK) may define eco_repair anew, with the same ends.
proc eco_repair {} {
    set before [net_pins]
    remove_fillers
    global_route -start_incremental
    set unchanged {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { lappend unchanged $inst }
    }
    repair_design
    repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 50
    repair_timing -hold -hold_margin 3
    foreach inst $unchanged {
        if {![catch {$inst getName}] && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    foreach inst $unchanged {
        if {![catch {$inst getName}] && [$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    check_placement -verbose

    set touched 0
    dict for {name terms} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
        set net [$::block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
    puts "ECO $touched nets lose their wires"
    global_route -end_incremental
    set iterations {}
    if {$::env(FLOW_ROUTE_ITERATIONS) > 0} { set iterations [list -droute_end_iter $::env(FLOW_ROUTE_ITERATIONS)] }
    detailed_route -output_drc $::reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
        {*}$iterations
    fill
}

proc fill {} {
    filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    global_connect
    check_placement -verbose
}

if {[info exists ::env(FLOW_ECO_HOOK)] && $::env(FLOW_ECO_HOOK) ne ""} { source $::env(FLOW_ECO_HOOK) }
eco_repair
puts "ECO antenna violations [check_antennas -report_file $reports/eco_antennas.rpt]"

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $::env(FLOW_OUT)/eco.odb
write_def $::env(FLOW_OUT)/eco.def
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(FLOW_OUT)/eco.v

extract eco
report_slack $reports/eco_after.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format summary > $reports/eco_after_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format summary >> $reports/eco_after_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
foreach scene {slow fast} {
    report_clock_latency -scenes $scene -digits 1 > $reports/eco_latency_$scene.rpt
}
report_design_area > $reports/eco_area.rpt

source [file dirname [info script]]/setup.tcl
read_db $::env(FLOW_OUT)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# M6 CUT OVER THE MEMORIES
# The route stage once took this share of M6 off over every memory. The trial repeats it for
# comparison with the full capacity that the stage now keeps.
set cut $::env(CONGESTION_M6_CUT)
set unit [[ord::get_db_block] getDbUnitsPerMicron]
if {$cut > 0} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set_global_routing_region_adjustment [list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
            [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]] -layer M6 -adjustment $cut
    }
}

# FIRST GLOBAL ROUTE
global_route -allow_congestion -congestion_report_file $::env(CONGESTION_OUT)/overflow.rpt -verbose
estimate_parasitics -global_routing
puts "CONGESTION M6 cut $cut: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps"
write_guides $::env(CONGESTION_OUT)/route.guide

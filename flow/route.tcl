source [file dirname [info script]]/setup.tcl
read_db $::env(FLOW_OUT)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# M6 MARGIN OVER THE TOKEN BANKS
# Only M6 runs east-west over a memory, and the crossbar band crosses the token banks. At full
# capacity the detailed router stalled at about 200 spacing violations on M6, V5 and V6 over the
# banks of clusters 1 and 2, so global routing keeps a tenth of M6 free over each token bank and
# 1 um beside it. Overflow against that margin alone is allowed below.
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set bank_margin 0.1
set bank_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] / double($unit) - 1.0}] [expr {[$box yMin] / double($unit)}] \
        [expr {[$box xMax] / double($unit) + 1.0}] [expr {[$box yMax] / double($unit)}]]
    set_global_routing_region_adjustment $area -layer M6 -adjustment $bank_margin
    lappend bank_boxes $area
}

# GLOBAL ROUTING
# Elsewhere global routing keeps its full capacity over the memories. The supply straps and the
# memories' obstructions on M1 to M4 are already counted as blockages.
# The first route serves the repair below and may end with overflow. The route that the detailed
# router follows must not.
set congestion $reports/route_congestion.rpt
global_route -allow_congestion -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/groute_slack.rpt
report_tns -max -digits 1 >> $reports/groute_slack.rpt
report_worst_slack -min -digits 1 >> $reports/groute_slack.rpt
report_tns -min -digits 1 >> $reports/groute_slack.rpt

# REPAIR ON GLOBAL ROUTES
# Long crossbar nets read far slower on their routes than on the placement estimate, so slew,
# load and setup are repaired here before hold.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 100
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
file delete $congestion
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >> $reports/groute_slack.rpt
report_tns -max -digits 1 >> $reports/groute_slack.rpt
report_worst_slack -min -digits 1 >> $reports/groute_slack.rpt
report_tns -min -digits 1 >> $reports/groute_slack.rpt

# An edge over a token bank counts as overflow only beyond the capacity that the margin took off.
set overflow 0
set within_margin 0
if {[file exists $congestion]} {
    set listing [open $congestion]
    set text [read $listing]
    close $listing
    foreach {-> capacity usage x0 y0 x1 y1} [regexp -all -inline \
            {capacity:(\d+) usage:(\d+)[^\n]*\n\s*bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)} $text] {
        set full $capacity
        foreach area $bank_boxes {
            lassign $area left bottom right top
            if {$x0 >= $left && $x1 <= $right && $y0 >= $bottom && $y1 <= $top} {
                set full [expr {int(ceil($capacity / (1.0 - $bank_margin)))}]
                break
            }
        }
        if {$usage > $full} { incr overflow } else { incr within_margin }
    }
    set listed [regexp -all {violation type} $text]
    if {$listed != $overflow + $within_margin} { error "congestion report: $listed edges listed, [expr {$overflow + $within_margin}] read" }
}
puts "ROUTE global route overflow on $overflow gcell edges, $within_margin more within the token banks' margin"
if {$overflow && $::env(FLOW_ROUTE_OVERFLOW) != 1} { error "global route ends with overflow" }

# DETAILED ROUTING
# Signals stay on M2 to M7, with M1 used only to reach cell pins. M8 and M9 carry power.
# The router ends a call once its count of violations falls too slowly, and a further call goes
# on from the wires that stand, so calls are repeated while each removes at least a tenth of
# what is left, up to eight. A trial route that starts from overflow instead makes one call of
# FLOW_ROUTE_ITERATIONS passes.
proc drc_count {file} {
    if {![file exists $file]} { return 0 }
    set listing [open $file]
    set count [regexp -all {violation type} [read $listing]]
    close $listing
    return $count
}
set route_drc $reports/route_drc.rpt
if {$::env(FLOW_ROUTE_ITERATIONS) > 0} {
    detailed_route -output_drc $route_drc -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
        -droute_end_iter $::env(FLOW_ROUTE_ITERATIONS)
    puts "ROUTE detailed route, trial of $::env(FLOW_ROUTE_ITERATIONS) passes: [drc_count $route_drc] violations"
} else {
    set last -1
    for {set call 1} {$call <= 8} {incr call} {
        file delete $route_drc
        detailed_route -output_drc $route_drc -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
        set count [drc_count $route_drc]
        puts "ROUTE detailed route call $call: $count violations"
        if {$count == 0 || ($last >= 0 && $count > 0.9 * $last)} break
        set last $count
    }
}
write_db $::env(FLOW_OUT)/route_detailed.odb

# ANTENNAS
# The kit's technology LEF holds no antenna rules and the library no diode, so the check finds
# nothing on ASAP7. Bridges are left to the router should rules appear.
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
puts "ROUTE antenna violations $antennas"
if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $route_drc -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    puts "ROUTE antenna violations after repair [check_antennas -report_file $reports/route_antennas.rpt]"
}

# FILL
# Only the plain fillers of each threshold are used, since a gap takes the implant of its
# neighbours, and no decap, because a decap cell placed after routing can break the
# spacing to wires on M1.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $::env(FLOW_OUT)/route.odb
write_def $::env(FLOW_OUT)/route.def

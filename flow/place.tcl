source [file dirname [info script]]/setup.tcl
read_db $::env(FLOW_OUT)/floorplan.odb
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal M2-M7 -clock M4-M7

# MEMORY CLOCK PINS
# The 60 memory clock pins are to hang on the register tree, not on a tree of their own, so the
# tree stage takes them off the clock net before it builds and joins them after. Their list is
# kept here, where the netlist is first placed, and a missing pin stops the flow.
set memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk wclk rclk}} { lappend memory_clock_pins [$iterm getName] }
    }
}
if {[llength $memory_clock_pins] != 60} { error "found [llength $memory_clock_pins] memory clock pins, not 60" }
set listing [open $::env(FLOW_OUT)/memory_clock_pins.txt w]
puts $listing [join $memory_clock_pins \n]
close $listing

# PORT BUFFERS
# Every digital port meets a buffer of its own before any logic, so its load and slew are the
# buffer's and stay as the chip sees them. The clocks are left to the tree, and scan_en, held by
# case analysis here, gets its buffer tree in the repair below.
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
# The density leaves the channels room for the hold buffers that the memory inputs will need.
global_placement -timing_driven -routability_driven -density 0.62

# DESIGN REPAIR
# scan_en is held by case analysis in this mode, but it reaches every flop and still needs its tree.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 200

# DETAILED PLACEMENT
# Legalising moves a few cells far in the crowded pair channels, which cost one path 110 ps
# once, so timing is repaired again on the legal placement and legalised a second time.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 200
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set reports $::env(FLOW_OUT)/reports
file mkdir $reports
# Setup is judged at the slow corner and hold, which the tree stage repairs, at the fast one.
report_worst_slack -max -digits 1 > $reports/place_slack.rpt
report_tns -max -digits 1 >> $reports/place_slack.rpt
report_worst_slack -min -digits 1 >> $reports/place_slack.rpt
report_tns -min -digits 1 >> $reports/place_slack.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format summary > $reports/place_worst.rpt
report_checks -path_delay max -scenes slow -path_group clk -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/place_paths.rpt
report_design_area > $reports/place_area.rpt
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_* $master]} continue
    incr cells
    if {[string match *_SL $master]} { incr slvt }
}
set listing [open $reports/place_vt.rpt w]
puts $listing [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $listing

write_db $::env(FLOW_OUT)/place.odb
write_def $::env(FLOW_OUT)/place.def

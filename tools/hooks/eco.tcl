# ECO repair of the routed design with laypnr's own routed-timing repair, which extracts,
# repairs, routes the touched nets and extracts again in rounds, and takes back a round that
# loses. The flow's eco.tcl sources this file in place of its plain repair; the ends are the
# same: slew and load, setup, then hold with 3 ps in hand, on the layers M2 to M7.
proc eco_repair {} {
    remove_fillers
    # Extraction refuses a layout with shorts, and the repair then stops: the stage goes on
    # with the routed design as it stands and says so.
    if {[catch {repair_routed_timing \
            -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
            -setup_margin 0 -hold_margin 3 \
            -route_args [list -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::reports/eco_drc.rpt]} \
            message]} {
        puts "ECO routed-timing repair stopped: $message"
    }
    # Markers that the rounds leave are mended, the wiring is checked for opens by metal, and
    # the router counts what is left into its report, which stays even if no round routed.
    puts "ECO router markers left [finish_route]"
    puts "ECO wiring faults [check_wiring]"
    detailed_route -check_only -output_drc $::reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
    fill
}

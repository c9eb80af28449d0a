proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set layout_db [setting GATE_DB build/flow/final.odb]
set layout_sdc [setting GATE_SDC [file dirname [info script]]/../constraints/pomelo_func.sdc]
set layout_spef [setting GATE_SPEF build/flow/final.spef]
set router_report [setting GATE_DRC build/flow/reports/eco_drc.rpt]
set macros_expected 44
set listed_most 8

proc gate {item args} { puts "GATE $item [join $args]" }
proc miss {item text} {
    if {[incr ::shown($item)] <= $::listed_most} { puts "MISS $item $text" }
}
proc stop {text} {
    puts "MISS gate $text"
    exit 1
}

# ROUTER VIOLATIONS
# A missing report is no proof of a clean route, so it is named and the count is left out. The
# stage writes its database after the router's last report, and a newer report is one that a
# later router call is still writing, whose count would be too low.
if {![file readable $router_report]} {
    puts "MISS router_drc no report $router_report"
    gate router_drc missing
} elseif {[file exists $layout_db] && [file mtime $router_report] > [file mtime $layout_db]} {
    puts "MISS router_drc $router_report is newer than $layout_db"
    gate router_drc missing
} else {
    set listing [open $router_report]
    gate router_drc [regexp -all {violation type} [read $listing]]
    close $listing
}

# DATABASE
if {![info exists ::env(FLOW_OUT)]} { set ::env(FLOW_OUT) [file normalize build/checks/gate] }
if {[catch {
    source [file dirname [info script]]/../flow/setup.tcl
    read_db $layout_db
} error]} {
    stop "cannot load $layout_db: $error"
}
set block [ord::get_db_block]
set core [$block getCoreArea]

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macro_misses 0
if {[llength $macros] != $macros_expected} {
    miss macros "[llength $macros] block instances, not $macros_expected"
    incr macro_misses
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    # The macro placer leaves its macros LOCKED, which the database counts as fixed with FIRM.
    if {![$inst isFixed]} {
        miss macros "$name is [$inst getPlacementStatus], not fixed"
        incr macro_misses
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        miss macros "$name reaches outside the core"
        incr macro_misses
    }
}
# Abutted macros share an edge, so only a common area counts as an overlap.
for {set first 0} {$first < [llength $macros]} {incr first} {
    set one [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set other [[lindex $macros $second] getBBox]
        if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] &&
            [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
            miss macros "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
            incr macro_misses
        }
    }
}
gate macros $macro_misses

# SUPPLY PINS
# Every power pin must be on VDD and every ground pin on VSS, fillers and taps included.
set supply_misses 0
set supply_pins 0
set supply_terms {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [$master getName]
    if {![dict exists $supply_terms $kind]} {
        set terms {}
        foreach mterm [$master getMTerms] {
            switch [$mterm getSigType] {
                POWER { lappend terms [$mterm getName] VDD }
                GROUND { lappend terms [$mterm getName] VSS }
            }
        }
        dict set supply_terms $kind $terms
    }
    set wrong {}
    foreach {pin supply} [dict get $supply_terms $kind] {
        incr supply_pins
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        set found [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
        if {$found ne $supply} { lappend wrong "$pin on $found" }
    }
    if {[llength $wrong]} {
        miss supplies "[$inst getName] ($kind) has [join $wrong {, }]"
        incr supply_misses
    }
}
if {!$supply_pins} { stop "no power or ground pin in $layout_db" }
gate supplies $supply_misses

# SIGNAL NETS WITHOUT WIRES
set unrouted 0
set signal_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    incr signal_nets
    if {[$net getWire] eq "NULL"} {
        miss unrouted [$net getName]
        incr unrouted
    }
}
if {!$signal_nets} { stop "no signal net of two or more pins in $layout_db" }
gate unrouted $unrouted

# CONSTRAINTS
# The file is echoed as it is read, so every timer warning that an object query found nothing
# is counted once against the command line above it. The numbers are the open timer's messages
# for a port, pin, cell, net, clock, library or library cell not found and an empty object list.
set ::clock_tree_built 1
utl::teeStringBegin
set read_error [catch {read_sdc -echo $layout_sdc} error]
set echo [utl::teeStringEnd]
if {$read_error} { stop "cannot read $layout_sdc: $error" }
set unmatched 0
set command ""
set counted 0
foreach line [split $echo \n] {
    if {![regexp {^\[WARNING STA-0*(\d+)\]} $line -> number]} {
        if {[string trim $line] ne ""} { set command [string trim $line]; set counted 0 }
        continue
    }
    if {$number ni {138 349 351 353 354 361 363 366 471} || $counted} continue
    miss unmatched "$command: [regsub {^\[WARNING STA-\d+\] } $line {}]"
    incr unmatched
    set counted 1
}
gate unmatched $unmatched
set_propagated_clock [all_clocks]

# PARASITICS
# The flow extracts one SPEF that serves both corners. Where it wrote none, extraction is tried
# here as in the ECO stage, and where it refuses a layout with shorts the routes are estimated
# after it, so that the figures are those of the ECO stage's reports.
if {[file exists $layout_spef]} {
    if {[catch {read_spef $layout_spef} error]} { stop "cannot read $layout_spef: $error" }
    gate parasitics extracted [file tail $layout_spef]
} elseif {![catch {extract_parasitics -ext_model_file $::platform/rcx_patterns.rules} error]} {
    write_spef $::env(FLOW_OUT)/route_gate.spef
    read_spef $::env(FLOW_OUT)/route_gate.spef
    gate parasitics extracted by the gate, no [file tail $layout_spef]
} elseif {![catch {estimate_parasitics -global_routing}]} {
    gate parasitics estimated from global routes, no [file tail $layout_spef] and extraction refused ($error)
} else {
    stop "no [file tail $layout_spef], extraction refused ($error) and no global routes to estimate from"
}

# UNCONSTRAINED ENDPOINTS
# The timer lists every input port that drives nothing as an endpoint of its own. Those are
# reported apart, for the sign-off's list of unread inputs to judge. A pin that the timer lists
# but that ends a path under a path exception (the max delay into the reset synchronisers) is
# checked, so it is counted apart too.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set endpoints {}
set declared 0
foreach line [split $report \n] {
    if {[regexp {There are (\d+) unconstrained endpoints} $line -> declared]} continue
    if {[regexp {^\s+(\S+)\s*$} $line -> endpoint]} {
        lappend endpoints $endpoint
    } elseif {[string trim $line] ne ""} {
        stop "unparsed line of check_setup: $line"
    }
}
if {$declared != [llength $endpoints]} {
    stop "check_setup counts $declared unconstrained endpoints and lists [llength $endpoints]"
}
set unconstrained 0
set unread {}
set excepted 0
foreach endpoint $endpoints {
    set port [$block findBTerm $endpoint]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" &&
        ([$port getNet] eq "NULL" || [[$port getNet] getITermCount] == 0)} {
        lappend unread $endpoint
        continue
    }
    set pin [sta::find_pin $endpoint]
    if {$pin eq "NULL" || $pin eq ""} { stop "check_setup lists $endpoint, which the timer cannot find" }
    sta::redirect_string_begin
    report_checks -to $pin -path_delay min_max -format end
    set paths [sta::redirect_string_end]
    if {[regexp {\((MET|VIOLATED)\)} $paths]} {
        incr excepted
        continue
    }
    miss unconstrained $endpoint
    incr unconstrained
}
gate unconstrained $unconstrained
gate excepted_endpoints $excepted
gate unread_inputs [llength $unread]
foreach port $unread { puts "UNREAD $port" }

# WORST SLACK
# The timer gives seconds, and a corner with no timed path gives a slack of about 1e30.
foreach {item side} {setup_ns max hold_ns min} {
    foreach scene {slow fast} {
        set slack [sta::worst_slack_scene [sta::find_scene $scene] $side]
        if {abs($slack) > 1e-3} {
            gate $item $scene none
        } else {
            gate $item $scene [format %.4f [expr {$slack * 1e9}]]
        }
    }
}

foreach item [lsort [array names shown]] {
    if {$shown($item) > $listed_most} { puts "MISS $item [expr {$shown($item) - $listed_most}] more" }
}

set earliest 320.0
set latest 380.0
set skew_limit 60.0
set memory_pins_least 60
set checks_dir [file dirname [info script]]

proc result {passed text} {
    puts "CHECK clock_tree [expr {$passed ? "PASS" : "FAIL"}] $text"
    exit [expr {$passed ? 0 : 1}]
}

# DATABASE, CORNERS AND PARASITICS
# The layout's own corner set-up is reused, so the corners are those the tree was built for.
if {[catch {
    source $checks_dir/../flow/setup.tcl
    read_db $::env(CLOCK_DB)
    read_sdc $::env(CLOCK_SDC)
} error]} {
    result 0 "cannot load $::env(CLOCK_DB): $error"
}
set parasitics estimated
if {[info exists ::env(CLOCK_SPEF_SLOW)] && $::env(CLOCK_SPEF_SLOW) ne ""} {
    if {[catch {
        read_spef -corner slow $::env(CLOCK_SPEF_SLOW)
        read_spef -corner fast $::env(CLOCK_SPEF_FAST)
    } error]} {
        result 0 "cannot read the parasitics: $error"
    }
    set parasitics "from [file tail $::env(CLOCK_SPEF_SLOW)] and [file tail $::env(CLOCK_SPEF_FAST)]"
} elseif {[catch {estimate_parasitics -global_routing}]} {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    set parasitics "estimated from global routing"
}

# The insertion target is nominal, so the OCV derates of the sign-off constraints come off.
unset_timing_derate
set_propagated_clock [all_clocks]

# SINKS OF THE CORE CLOCK
set sinks {}
set memory_pins 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set kind [$master getName]
    if {[$master isBlock]} {
        set names {clk rclk wclk}
    } elseif {[regexp {^(DFF|SDF)} $kind]} {
        set names {CLK}
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $names} continue
        lappend sinks [list [$iterm getName] [$master isBlock]]
    }
}

# ARRIVALS PER CORNER
# report_arrival gives the rising arrival as min:max for each clock that reaches the pin. The
# early arrival is held to the lower bound and the late one to the upper bound.
set misses {}
set summary {}
foreach scene {slow fast} {
    set early 1e9
    set late -1e9
    set late_least 1e9
    set first ""
    set last ""
    set found 0
    set memory_found 0
    set outside 0
    foreach sink $sinks {
        lassign $sink name is_memory
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} { lappend misses "pin $name not found"; continue }
        sta::redirect_string_begin
        report_arrival -scene $scene -digits 1 $pin
        set report [sta::redirect_string_end]
        if {![regexp {\(clk \^\) r\s+(-?[\d.]+):(-?[\d.]+)} $report -> low high]} {
            if {$is_memory} { lappend misses "memory clock pin $name has no clk arrival at $scene" }
            continue
        }
        incr found
        incr memory_found $is_memory
        if {$low < $early} { set early $low }
        if {$high < $late_least} { set late_least $high; set first $name }
        if {$high > $late} { set late $high; set last $name }
        if {$scene eq "slow" && ($low < $earliest || $high > $latest)} {
            if {[incr outside] <= 5} { lappend misses [format "%s arrives at %.1f to %.1f ps at SS" $name $low $high] }
        }
    }
    if {$outside > 5} { lappend misses "[expr {$outside - 5}] more clk pins outside $earliest to $latest ps at SS" }
    if {!$found} { result 0 "no clk arrival found at $scene" }
    # Skew is the spread of the late arrivals, as the tree builder reports it.
    set skew [expr {$late - $late_least}]
    if {$skew > $skew_limit} {
        lappend misses [format "skew %.1f ps at %s, from %s to %s" $skew $scene $first $last]
    }
    if {$memory_found < $memory_pins_least} {
        lappend misses "$memory_found memory clock pins on the clk tree at $scene, not $memory_pins_least"
    }
    lappend summary [format "%s %.1f to %.1f ps (skew %.1f) at %d pins, %d on memories" \
        $scene $early $late $skew $found $memory_found]
}

# RESULT
foreach miss [lrange $misses 0 11] { puts "MISS $miss" }
result [expr {![llength $misses]}] "[join $summary {, }], parasitics $parasitics ($::env(CLOCK_DB))"

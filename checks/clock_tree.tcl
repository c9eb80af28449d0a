set clocks {clk cfg_clk}
set latest 380.0
set skew_limit 60.0
set memory_pins_least 60
set earliest [dict create clk 320.0 cfg_clk 320.0]
set checks_dir [file dirname [info script]]

# Misses are kept per clock too, under all for those of neither clock
proc miss {clock text} {
    lappend ::misses $text
    dict lappend ::clock_misses $clock $text
}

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

# SINKS
# Every flop and memory clock pin is a sink, and each must be reached by exactly one clock.
set sinks {}
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set kind [$master getName]
    if {[$master isBlock]} {
        set names {clk rclk wclk}
    } elseif {[regexp {^(DFF|SDF)} $kind]} {
        set names {CLK}
        incr flops
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $names} continue
        lappend sinks [list [$iterm getName] [$master isBlock]]
    }
}

# ARRIVALS PER CORNER AND CLOCK
# report_arrival gives the rising arrival as min:max for each clock that reaches the pin. The
# early arrival is held to the lower bound and the late one to the upper bound.
set misses {}
set clock_misses [dict create]
set summary [dict create]
foreach scene {slow fast} {
    set corner [dict get {slow SS fast FF} $scene]
    foreach clock $clocks {
        set early($clock) 1e9
        set late($clock) -1e9
        set late_least($clock) 1e9
        set first($clock) ""
        set last($clock) ""
        set found($clock) 0
        set memory_found($clock) 0
        set outside($clock) 0
    }
    set unreached 0
    foreach sink $sinks {
        lassign $sink name is_memory
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} { miss all "pin $name not found"; continue }
        sta::redirect_string_begin
        report_arrival -scene $scene -digits 1 $pin
        set report [sta::redirect_string_end]
        set reached [regexp -all -inline {\((\S+) \^\) r\s+(-?[\d.]+):(-?[\d.]+)} $report]
        if {![llength $reached]} {
            if {[incr unreached] <= 5} { miss all "$name has no clock arrival at $corner" }
            continue
        }
        if {[llength $reached] > 4} {
            miss all "$name is reached by [join [lmap {match clock low high} $reached { set clock }] { and }] at $corner"
            continue
        }
        lassign $reached match clock low high
        if {$clock ni $clocks} { miss all "$name is reached by $clock at $corner"; continue }
        incr found($clock)
        incr memory_found($clock) $is_memory
        if {$low < $early($clock)} { set early($clock) $low }
        if {$high < $late_least($clock)} { set late_least($clock) $high; set first($clock) $name }
        if {$high > $late($clock)} { set late($clock) $high; set last($clock) $name }
        set too_early [expr {$scene eq "slow" && [dict exists $earliest $clock] && $low < [dict get $earliest $clock]}]
        if {$too_early || $high > $latest} {
            if {[incr outside($clock)] <= 5} {
                miss $clock [format "%s arrives at %.1f to %.1f ps on %s at %s" $name $low $high $clock $corner]
            }
        }
    }
    if {$unreached > 5} { miss all "[expr {$unreached - 5}] more sinks without a clock arrival at $corner" }

    set flops_found 0
    foreach clock $clocks {
        if {!$found($clock)} { result 0 "no $clock arrival found at $corner" }
        set window [expr {[dict exists $earliest $clock] ? "outside [dict get $earliest $clock] to $latest ps" : "over $latest ps"}]
        if {$outside($clock) > 5} { miss $clock "[expr {$outside($clock) - 5}] more $clock pins $window at $corner" }
        # Skew is the spread of the late arrivals, as the tree builder reports it.
        set skew [expr {$late($clock) - $late_least($clock)}]
        if {$skew > $skew_limit} {
            miss $clock [format "%s skew %.1f ps at %s, from %s to %s" $clock $skew $corner $first($clock) $last($clock)]
        }
        set clock_flops($clock) [expr {$found($clock) - $memory_found($clock)}]
        incr flops_found $clock_flops($clock)
        dict lappend summary $clock [format "%s %.1f to %.1f ps (skew %.1f) at %d pins, %d on memories" \
            $scene $early($clock) $late($clock) $skew $found($clock) $memory_found($clock)]
    }
    if {$memory_found(clk) < $memory_pins_least} {
        miss clk "$memory_found(clk) memory clock pins on the clk tree at $corner, not $memory_pins_least"
    }
    if {$flops_found != $flops} {
        miss all "$flops_found of $flops flops reached by a clock at $corner"
    }
}

# RESULT
foreach miss [lrange $misses 0 11] { puts "MISS $miss" }
foreach clock $clocks {
    set passed [expr {![dict exists $clock_misses $clock]}]
    puts "CHECK clock_tree [expr {$passed ? "PASS" : "FAIL"}] $clock [join [dict get $summary $clock] {, }]"
}
set counts [join [lmap clock $clocks { string cat "$clock_flops($clock) on $clock" }] { and }]
result [expr {![llength $misses]}] "$flops flops ($counts) and $memory_found(clk) memory clock pins, parasitics $parasitics ($::env(CLOCK_DB))"

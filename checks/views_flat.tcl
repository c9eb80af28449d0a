set corner $::env(VIEWS_CORNER)
source [file dirname [info script]]/../flow/corner_libraries.tcl
read_verilog $::env(VIEWS_NETLIST)
link_design pomelo

# CONSTRAINTS
# The model's SDC without the data ports' driving cells, since the check sets the slew at every
# port. Port delays are read without a reference pin, so that they can be set to zero below.
set ::clock_tree_built 0
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(VIEWS_OUT).sdc

set channel [open $::env(VIEWS_OUT).sdc]
set text [string map {"\\\n" " "} [read $channel]]
close $channel
set port_clock {}
set bounded {}
foreach line [split $text \n] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\w+)\}\].*\[get_ports \{(.+)\}\]$} $line -> side clock port]} {
        dict set port_clock $port [list $side $clock]
    } elseif {[regexp {^set_max_delay .*-from (.*) ([\d.]+)$} $line -> from limit] && ![string match {*get_clocks*} $from]} {
        foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] { dict set bounded $port $limit }
    }
}

# ZERO PORT DELAYS
# Setup and hold at an input are the period less the setup slack and the negated hold slack with a
# zero input delay; clock to output is the period less the setup slack and the hold slack with a
# zero output delay. A bounded input counts from its bound.
set_clock_uncertainty 0 [all_clocks]
set first_clock [get_name [lindex [all_clocks] 0]]
dict for {port limit} $bounded {
    if {![dict exists $port_clock $port]} { dict set port_clock $port [list input $first_clock] }
}
dict for {port entry} $port_clock {
    lassign $entry side clock
    set_${side}_delay 0 -clock $clock [get_ports $port]
}
set_input_transition $::env(VIEWS_SLEW) [all_inputs]
read_spef $::env(VIEWS_SPEF)

set listing [open $::env(VIEWS_OUT) w]
puts $listing "SLEW $::env(VIEWS_SLEW)"
dict for {port entry} $port_clock {
    lassign $entry side clock
    set object [get_ports $port]
    set slacks [lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} { get_property $object $property }]
    if {[lsearch -not -exact $slacks INF] < 0
            || ($side eq "input" && ![llength [get_fanout -from $object -endpoints_only -flat]])} {
        puts $listing "UNTIMED $port $side"
        continue
    }
    if {[dict exists $bounded $port]} {
        set path [find_timing_paths -from $object -path_delay max]
        set clock [get_name [get_property $path endpoint_clock]]
        set limit [dict get $bounded $port]
    } else {
        set limit [get_property [get_clocks $clock] period]
    }
    puts $listing "PORT $port $side $clock $limit $slacks"
}
close $listing
puts "VIEWS flat timing of $corner: [dict size $port_clock] ports"

# REFERENCE ARRIVAL
# Sign-off counts the port budgets from one register's clock arrival, the late one for setup and
# the early one for hold, with the SDC's driving cell on the clock ports. That register's arrival
# is listed as sign-off has it, with the share of it that the driving cell adds over a clock pin
# driven at this session's slew, as the chip-side instance drives it.
proc rising_arrival {clock object} {
    sta::redirect_string_begin
    report_arrival -digits 4 $object
    set report [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $report -> early late]} {
        error "no rising arrival of $clock at [get_full_name $object] in:\n$report"
    }
    return [list $early $late]
}
# A fault here leaves no listing, which fails the comparison with sign-off alone.
if {[info exists ::env(VIEWS_REFERENCE)] && [catch {
    set references {}
    foreach {clock pin} $::env(VIEWS_REFERENCE) {
        set found [get_pins [string map {[ \\[ ] \\]} $pin]]
        if {[llength $found] != 1} { error "no register clock pin $pin" }
        lappend references $clock $pin $found [rising_arrival $clock $found]
    }
    if {![llength $references]} { error "no reference register given" }

    set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
    set channel [open $::env(VIEWS_CLOCK_SDC)]
    set drivers 0
    foreach line [split [string map {"\\\n" " "} [read $channel]] \n] {
        if {![regexp {^\s*set_driving_cell\s.*\[get_ports\s+\{?([\w\s]+?)\}?\]\s*$} $line -> named]} continue
        if {[llength [lmap port $named { expr {$port in $clock_ports ? [continue] : $port} }]]} continue
        eval $line
        incr drivers
    }
    close $channel
    if {!$drivers} { error "$::env(VIEWS_CLOCK_SDC) puts no driving cell on the clock ports $clock_ports" }

    set listing [open $::env(VIEWS_OUT).reference w]
    foreach {clock pin found pinned} $references {
        lassign [rising_arrival $clock $found] early late
        lassign $pinned pinned_early pinned_late
        puts $listing "REFERENCE $clock $pin $early $late [format %.4f [expr {$early - $pinned_early}]] [format %.4f [expr {$late - $pinned_late}]] $::env(VIEWS_SLEW)"
    }
    close $listing
} message]} {
    file delete $::env(VIEWS_OUT).reference
    puts "VIEWS no reference arrival: $message"
}

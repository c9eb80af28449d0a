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

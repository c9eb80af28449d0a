set corner $::env(VIEWS_CORNER)
source [file dirname [info script]]/corner_libraries.tcl
read_verilog $::env(VIEWS_NETLIST)
link_design pomelo

# TABLE POINTS
# Slews in ps at the clock and data ports, loads in fF at the outputs. The timer keeps the
# parasitics that it reduced with the first load of a port, and times a later set_load as a lumped
# load, so each load is timed in a session of its own, set before the parasitics are read. That
# session's load is VIEWS_STEP. Only step 0 also measures the inputs, the insertion and leakage.
set clock_slews {0 20 60 160 320}
set data_slews {0 20 60 160 320}
set loads {1 4 10 30 90}
set step $::env(VIEWS_STEP)
set first [expr {$step == 0}]

# CONSTRAINTS
# Port delays are read without a reference pin, so that they can be replaced by zero below. Every
# arc is then measured from the clock edge at the block's clock port. The SDC has no driving cell,
# since the tables take the slew at each port.
set ::clock_tree_built 0
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# PORT CLOCKS, BOUNDS AND LOADS
# The written SDC names every port alone, with its clock. A port with a max_delay of its own
# (the resets) is bounded by that delay in place of its clock's period.
set written $::env(VIEWS_TABLE).sdc
write_sdc -no_timestamp -digits 4 $written
set channel [open $written]
set text [string map {"\\\n" " "} [read $channel]]
close $channel
set port_clock {}
set port_side {}
set bound {}
foreach line [split $text \n] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\w+)\}\].*\[get_ports \{(.+)\}\]$} $line -> side clock port]} {
        dict set port_clock $port $clock
        dict set port_side $port $side
    } elseif {[regexp {^set_max_delay .*-from (.*) ([\d.]+)$} $line -> from limit] && ![string match {*get_clocks*} $from]} {
        foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] { dict set bound $port $limit }
    }
}
if {![dict size $port_clock]} { error "no port delay found in $written" }
foreach clock [all_clocks] { dict set period [get_name $clock] [get_property $clock period] }

# PORTS
# Inputs that reach no register get no arc.
set_clock_uncertainty 0 [all_clocks]
set inputs {}
set outputs {}
dict for {port limit} $bound {
    if {![dict exists $port_clock $port]} { dict set port_side $port input }
}
dict for {port side} $port_side {
    set object [get_ports $port]
    if {$side eq "output"} {
        set_output_delay 0 -clock [dict get $port_clock $port] $object
        set_load -pin_load [lindex $loads $step] $object
        lappend outputs $port
        continue
    }
    if {![llength [get_fanout -from $object -endpoints_only -flat]]} continue
    set_input_delay 0 -clock [expr {[dict exists $port_clock $port] ? [dict get $port_clock $port] : [get_name [lindex [all_clocks] 0]]}] $object
    lappend inputs $port
}
set clock_ports [get_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]]
set data_ports [get_ports $inputs]
read_spef $::env(VIEWS_SPEF)

# A bounded port without a clock of its own takes the clock of the registers that it reaches.
foreach port $inputs {
    if {[dict exists $port_clock $port]} continue
    set path [find_timing_paths -from [get_ports $port] -path_delay max]
    if {$path eq ""} { error "no timed path from $port" }
    set clock [get_name [get_property $path endpoint_clock]]
    dict set port_clock $port $clock
    set_input_delay 0 -clock $clock [get_ports $port]
}

# Outputs held by a constant get no arc.
set outputs [lmap port $outputs { expr {[get_property [get_ports $port] slack_max] eq "INF" ? [continue] : $port} }]

set table [open $::env(VIEWS_TABLE) w]
puts $table "AXIS clock $clock_slews"
puts $table "AXIS data $data_slews"
puts $table "AXIS load $loads"
puts $table "STEP $step"
if {$first} {
    foreach port $inputs {
        set clock [dict get $port_clock $port]
        set kind [expr {[dict exists $bound $port] ? "bounded" : "clocked"}]
        set limit [expr {$kind eq "bounded" ? [dict get $bound $port] : [dict get $period $clock]}]
        puts $table "INPUT $port $clock $limit $kind"
    }
}
foreach port $outputs {
    set clock [dict get $port_clock $port]
    puts $table "OUTPUT $port $clock [dict get $period $clock]"
}

proc values {port properties} {
    set object [get_ports $port]
    set found {}
    foreach property $properties {
        set value [get_property $object $property]
        if {![string is double -strict $value] && $value ne "INF"} { error "$property of $port is $value" }
        lappend found $value
    }
    return $found
}

# MEASUREMENT
# Setup and hold are read from the slack at each input with a zero input delay, and clock to
# output from the slack at each output with a zero output delay.
for {set clock_index 0} {$clock_index < [llength $clock_slews]} {incr clock_index} {
    set_input_transition [lindex $clock_slews $clock_index] $clock_ports
    foreach port $outputs {
        puts $table "OUT $port $clock_index $step [values $port {slack_max_rise slack_max_fall slack_min_rise slack_min_fall
            slew_max_rise slew_max_fall slew_min_rise slew_min_fall}]"
    }
    if {!$first} continue
    for {set data_index 0} {$data_index < [llength $data_slews]} {incr data_index} {
        set_input_transition [lindex $data_slews $data_index] $data_ports
        foreach port $inputs {
            puts $table "IN $port $clock_index $data_index [values $port {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}]"
        }
    }

    # Insertion of each clock: the earliest and the latest arrival at a register clock pin, the
    # memories' included, and the mean of the registers' arrivals from the SDC's procedure.
    foreach clock [dict keys $period] {
        sta::redirect_string_begin
        report_clock_latency -clock [get_clocks $clock] -digits 4
        set report [sta::redirect_string_end]
        set rising [lindex [split [string map {"fall -> fall" \x01} $report] \x01] 0]
        if {![regexp -line {([-\d.]+) {3,}network latency} $rising -> early]
            || ![regexp -line {([-\d.]+) network latency} $rising -> late]} {
            error "no network latency of $clock in:\n$report"
        }
        puts $table "TREE $clock $clock_index $early $late [mean_clock_arrival $clock]"
    }
}

# LEAKAGE
# Leakage does not depend on activity, so the timer's default activity serves.
if {$first} {
    sta::redirect_string_begin
    report_power -digits 6
    set report [sta::redirect_string_end]
    if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $report -> leakage]} { error "no total in the power report:\n$report" }
    puts $table "LEAKAGE $leakage"
}
close $table
puts "VIEWS timing of $corner at [lindex $loads $step] fF: [llength $inputs] inputs, [llength $outputs] outputs"

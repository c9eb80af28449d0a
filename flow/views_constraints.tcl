set corner $::env(VIEWS_CORNER)
source [file dirname [info script]]/corner_libraries.tcl
read_verilog $::env(VIEWS_NETLIST)
link_design pomelo

# The block's SDC is read as sign-off reads it, after the parasitics and with the tree built, so
# that its port delays name the register nearest the mean arrival at this corner.
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc -no_timestamp -digits 6 $::env(VIEWS_OUT)

# REFERENCE ARRIVALS
# OpenSTA counts a -max delay from the late arrival of the rising edge at the reference pin and a
# -min delay from the early one, on inputs and outputs alike.
set channel [open $::env(VIEWS_OUT)]
set text [read $channel]
close $channel
set listing [open $::env(VIEWS_OUT).arrivals w]
foreach {match clock name} [regexp -all -inline {\-clock \[get_clocks \{(\w+)\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    if {[info exists seen($clock,$name)]} continue
    set seen($clock,$name) 1
    set pin [get_pins $name]
    puts $listing "ARRIVAL $clock $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
}
close $listing
puts "VIEWS constraints of $::env(VIEWS_SDC) at $corner written with [array size seen] reference pins"

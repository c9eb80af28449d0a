# Slew at the slow corner as the open timer reads it from the routed DEF and the extracted SPEF.
# The layout tool's own timer reads some slews at a quarter of this, so its repair leaves them.
set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} { read_lef $platform/lef/$master.lef }
# The first library sets the units, and the SDC is in ps and fF like the cells' libraries, so the
# memories' come last.
foreach vt {RVT LVT SLVT} {
    read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} { read_liberty $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz }
    read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach master {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} { read_liberty $library_dir/$master.lib }
read_def $::env(SLEW_DEF)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
read_spef $::env(SLEW_SPEF)
set_propagated_clock [all_clocks]

# PINS OVER THE LIMIT
# Every pin over its limit (320 ps for the kit's cells) is listed with the driver of its net.
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 1
set report [sta::redirect_string_end]
set listing [open $::env(SLEW_LIST) w]
set count 0
foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} continue
    set pin [get_pins $name]
    set driver ""
    foreach candidate [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set driver [get_full_name $candidate]
    }
    if {$driver eq ""} { set driver $name }
    puts $listing "$name $slew $driver"
    incr count
}
close $listing
set violated [regexp -all {\(VIOLATED\)} $report]
if {$violated != $count} { error "read $count of the $violated pins over their slew limit" }
puts "SLEW $count pins over their limit at SS"

set corner $::env(VIEWS_CORNER)

# The kit's cells of the corner and the memories' typical view, which stands in at every corner.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} { read_liberty $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz }
    read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach master {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} { read_liberty $library_dir/$master.lib }
read_verilog $::env(VIEWS_NETLIST)
link_design pomelo

# CONSTRAINTS
# The block's SDC is read as sign-off reads it, after the parasitics and with the tree built, since
# its reference pins come from the timed tree. The timer takes a load that is set after its first
# timing as a lumped load until the parasitics are read again, so they are read once more.
if {$::env(VIEWS_SIDE) eq "block"} {
    read_spef $::env(VIEWS_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    read_spef $::env(VIEWS_SPEF)
} else {
    foreach file $::env(VIEWS_SDC) { read_sdc $file }
    read_spef $::env(VIEWS_SPEF)
}
if {$::env(VIEWS_SIDE) eq "views"} { write_sdc -no_timestamp -digits 4 $::env(VIEWS_WRITTEN) }

# SLACK AT EVERY PORT
set listing [open $::env(VIEWS_OUT) w]
set ports [concat [all_inputs] [all_outputs]]
foreach port [lsort [lmap object $ports { get_full_name $object }]] {
    set object [get_ports $port]
    set slacks [lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} { get_property $object $property }]
    puts $listing "PORT $port [get_property $object direction] $slacks"
}
close $listing
puts "VIEWS port slacks of $::env(VIEWS_SIDE) at $corner: [llength $ports] ports"

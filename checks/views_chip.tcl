set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEWS_CORNER)

# The block from its abstract and its model alone, with the kit's register beside it.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(VIEWS_LEF)
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
read_liberty $::env(VIEWS_LIBERTY)
read_verilog $::env(VIEWS_CHIP)
link_design chip

read_sdc $::env(VIEWS_CHIP_SDC)
read_sdf $::env(VIEWS_CHIP_SDF)
set channel [open $::env(VIEWS_CHIP_PORTS)]
set ports [split [string trim [read $channel]] \n]
close $channel

# SLACK AT EVERY BUDGETED PORT
set listing [open $::env(VIEWS_OUT) w]
foreach entry $ports {
    lassign $entry name side instance
    set pin [expr {$side eq "launch" ? [get_pins "block/$name"] : [get_pins $instance/D]}]
    puts $listing "PORT $name $side [get_property $pin slack_max] [get_property $pin slack_min]"
}
close $listing
report_checks -path_delay max -digits 1 -format full_clock_expanded
report_checks -path_delay min -digits 1 -format full_clock_expanded
puts "VIEWS chip timing of $corner: [llength $ports] ports"

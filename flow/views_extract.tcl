set platform $::env(FLOW_HOME)/platforms/asap7

# LAYOUT
# The open tool cannot read the router's database, so it reads the final DEF, which the router
# wrote in the same session.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} { read_lef $platform/lef/$master.lef }
read_def $::env(VIEWS_DEF)

# CUT RESISTANCE
# The technology LEF gives no cut a resistance. The platform's setRC.tcl gives V1 to V8 in the
# kit's resistance unit (kilohms) for the timer's estimates, and the extraction takes them in ohms
# on the technology's layers. V9 joins only the supply straps.
set technology [ord::get_db_tech]
set channel [open $platform/setRC.tcl]
set cuts 0
foreach line [split [read $channel] \n] {
    if {![regexp {^\s*set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)} $line -> layer kilohms]} continue
    [$technology findLayer $layer] setResistance [format %.4g [expr {$kilohms * 1e3}]]
    puts "VIEWS cut $layer [[$technology findLayer $layer] getResistance] ohm"
    incr cuts
}
close $channel
if {$cuts != 8} { error "setRC.tcl gives $cuts cut resistances, not those of V1 to V8" }

# EXTRACTION
# The rules hold one model, which the corner names. The kit has no corner rules, so the slow
# and fast SPEF are this one extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEWS_SPEF)
puts "VIEWS extraction of [llength [[ord::get_db_block] getNets]] nets"

foreach {name value} $argv { set option($name) $value }
set top $option(-top)
set out $option(-out)
set platform $option(-platform)
file mkdir $out

# LIBRARIES
set library_dir $platform/lib/NLDM
set cell_libraries {}
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        lappend cell_libraries {*}[glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
    lappend cell_libraries $library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macros {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32}
read_liberty $cell_libraries
foreach macro $macros { read_liberty $library_dir/$macro.lib }

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros { read_lef $platform/lef/$macro.lef }

# CELL CHOICE
# Every register must later take SDFHx*, which has QN only and no reset pin, so the flops with Q,
# with a falling edge or with asynchronous pins are barred, as are the scan cells themselves.
set_dont_use {*/DFFHQx4_* */DFFL* */DFFASRHQN* */SDF* */DHL* */DLL* */*x1p*_ASAP7* */*xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_thread_count $option(-threads)

# DESIGN
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across
set_flatten_separator .
read_rtl -top $top -parameter LANES=8 {*}[split [string trim [read [open $option(-files)]]]]
link_design $top
set_dont_touch [get_cells -hierarchical -filter {ref_name == ICGx1_ASAP7_75t_R}]

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $option(-sdc)

# CLOCK GATES
# Enables shared by eight bits or more become clock gates, in place of a multiplexer in front of
# every register. The gates come out with SE tied low; the floorplan stage moves SE onto scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

# SYNTHESIS
# The stages and hints guide the equivalence proof of the netlist against the RTL.
synthesize -effort medium -stages $out/stages
write_hints $out/hints
write_netlist -flat -paths $out/synth.v

# REPORTS
report_results > $out/results.rpt
report_checks -path_count 20 > $out/timing.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt

# CELL COUNTS BY UNIT
# A unit is the path up to the first u_ instance, so g_lane[3].u_lane or u_hub; glue at the top is pomelo.
set netlist [open $out/synth.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+([A-Za-z]\w*)\s+\\?(\S+)\s+\($} $line -> master name]} continue
    if {![regexp {^((?:[^.]*\.)*?u_[^.]*)\.} $name -> unit]} { set unit pomelo }
    dict incr cells $unit
    if {[string match {*DFF*} $master]} { dict incr registers $unit }
    if {[string match {fake*} $master]} { dict incr memories $unit }
    if {[string match {*_ASAP7_75t_SL} $master]} { incr slvt }
    incr total
}
close $netlist
set report [open $out/cell_counts.rpt w]
puts $report [format "%-28s %8s %10s %9s" unit cells registers memories]
foreach unit [lsort -dictionary [dict keys $cells]] {
    set flops [expr {[dict exists $registers $unit] ? [dict get $registers $unit] : 0}]
    set rams [expr {[dict exists $memories $unit] ? [dict get $memories $unit] : 0}]
    puts $report [format "%-28s %8d %10d %9d" $unit [dict get $cells $unit] $flops $rams]
}
puts $report [format "%-28s %8d" total $total]
puts $report [format "SLVT share %.1f%%" [expr {100.0 * $slvt / $total}]]
close $report

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} { read_lef $platform/lef/$master.lef }
read_def $::env(FLOW_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set misses 0
proc miss {text} {
    puts "MISS $text"
    incr ::misses
}
proc box {object} {
    list [expr {[$object xMin] / $::unit}] [expr {[$object yMin] / $::unit}] \
        [expr {[$object xMax] / $::unit}] [expr {[$object yMax] / $::unit}]
}
lassign [box [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# OUTLINE AND UTILISATION
# The outline is the one frozen with the RTL, 1.2 wide to 1 tall.
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
if {abs($die_width - 300.402) > 0.001 || abs($die_height - 250.29) > 0.001} {
    miss [format "die %.3f x %.3f um, not the frozen 300.402 x 250.290 um" $die_width $die_height]
}
if {abs($core_x0 - 2.16) > 0.001 || abs($core_y0 - 2.16) > 0.001 || abs($core_x1 - 298.242) > 0.001 || abs($core_y1 - 248.13) > 0.001} {
    miss [format "core %.3f %.3f %.3f %.3f um, not the frozen 2.160 2.160 298.242 248.130 um" $core_x0 $core_y0 $core_x1 $core_y1]
}
set aspect [expr {$die_width / $die_height}]
if {abs($aspect - 1.2) > 0.012} { miss [format "die aspect %.3f, not 1.2" $aspect] }
set netlist_area 0.0
set netlist [open $::env(FLOW_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+([A-Za-z]\w*)\s+\\?\S+\s+\($} $line -> name]} continue
    set master [$db findMaster $name]
    if {$master eq "NULL"} { miss "netlist cell $name has no LEF"; continue }
    set netlist_area [expr {$netlist_area + [$master getWidth] * [$master getHeight] / $unit / $unit}]
}
close $netlist
set starting [expr {100.0 * $netlist_area / $core_area}]
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / $unit / $unit}]
}
set placed [expr {100.0 * $placed_area / $core_area}]
if {$placed > 75.0} { miss [format "placed utilisation %.1f%% leaves no room for the tree and repair" $placed] }
puts [format "CHECK die %.2f x %.2f um, starting utilisation %.2f%%, placed %.2f%%" \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $starting $placed]

# MACRO COLUMNS AND ORIENTATION
# Cluster 2P is mirrored with its pins facing east and cluster 2P+1 faces west, and each column
# holds link RAM 0, token bank 0, link RAM 1, token bank 1 and link RAM 2 from the south, 2.16 um apart.
# The link RAMs share the column's pin edge, and each token bank's pins stand 8.208 um back from
# it (19 steps of 0.432 um), so that the room in front of them opens onto the channel. The beta
# RAMs stand in one mirrored column west of the bank field.
set bank_back 8.208
set halo 1.08
set channel_least 12.0
set macros {}
set columns {}
set betas {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    lappend macros $inst
    if {[regexp {g_cluster\[(\d+)\].*g_ram\[(\d+)\]} $name -> cluster index]} {
        dict set columns $cluster link$index $inst
    } elseif {[regexp {g_cluster\[(\d+)\].*g_bank\[(\d+)\]} $name -> cluster index]} {
        dict set columns $cluster bank$index $inst
    } elseif {[regexp {u_beta.*g_ram\[(\d+)\]} $name -> index]} {
        dict set betas $index $inst
    } else {
        miss "macro $name belongs to no column"
    }
}
if {[llength $macros] != 44} { miss "[llength $macros] macros, not 44" }
set pin_edges {}
for {set cluster 0} {$cluster < 8} {incr cluster} {
    set orientation [expr {$cluster % 2 ? "R0" : "MY"}]
    set below {}
    foreach slot {link0 bank0 link1 bank1 link2} {
        if {![dict exists $columns $cluster $slot]} { miss "cluster $cluster has no $slot"; continue }
        set inst [dict get $columns $cluster $slot]
        lassign [box [$inst getBBox]] x0 y0 x1 y1
        if {[$inst getOrient] ne $orientation} {
            miss "cluster $cluster $slot is [$inst getOrient], not $orientation"
        }
        set edge [expr {$orientation eq "MY" ? $x1 : $x0}]
        if {[string match bank* $slot]} { set edge [expr {$orientation eq "MY" ? $edge + $bank_back : $edge - $bank_back}] }
        if {[dict exists $pin_edges $cluster] && abs($edge - [dict get $pin_edges $cluster]) > 0.1} {
            miss [format "cluster %d %s has its pins at x %.3f, off the column's %.3f" \
                $cluster $slot $edge [dict get $pin_edges $cluster]]
        }
        if {![dict exists $pin_edges $cluster]} { dict set pin_edges $cluster $edge }
        if {$below ne "" && abs($y0 - $below - 2.16) > 0.01} {
            miss [format "cluster %d %s starts at y %.3f, not 2.16 um above the macro below at %.3f" $cluster $slot $y0 $below]
        }
        set below $y1
    }
}
for {set pair 0} {$pair < 4} {incr pair} {
    set west [expr {2 * $pair}]
    set east [expr {2 * $pair + 1}]
    if {![dict exists $pin_edges $west] || ![dict exists $pin_edges $east]} continue
    set channel [expr {[dict get $pin_edges $east] - [dict get $pin_edges $west]}]
    if {$channel < $channel_least} { miss [format "pair %d channel %.2f um, under %.1f" $pair $channel $channel_least] }
    if {$pair > 0 && [dict get $pin_edges $west] < [dict get $pin_edges [expr {$west - 1}]]} {
        miss "pair $pair lies west of pair [expr {$pair - 1}]"
    }
}
set beta_edge {}
dict for {index inst} $betas {
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    if {[$inst getOrient] ne "MY"} { miss "beta RAM $index is [$inst getOrient], not MY" }
    if {$beta_edge ne "" && abs($x1 - $beta_edge) > 0.1} { miss "beta RAM $index is out of its column" }
    set beta_edge $x1
    if {[dict exists $pin_edges 0] && $x1 > [dict get $pin_edges 0] - 16.72} { miss "beta RAM $index is not west of the bank field" }
}
if {[dict size $betas] != 4} { miss "[dict size $betas] beta RAMs, not 4" }

# KEEP-OUTS
# No cell may stand within the keep-out around a macro, and macros may not overlap.
foreach inst $macros {
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    set keep_out([$inst getName]) [list [expr {$x0 - $halo + 0.005}] [expr {$y0 - $halo + 0.005}] \
        [expr {$x1 + $halo - 0.005}] [expr {$y1 + $halo - 0.005}]]
}
set intruders 0
foreach inst [$block getInsts] {
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    set is_macro [[$inst getMaster] isBlock]
    foreach {name area} [array get keep_out] {
        if {$name eq [$inst getName]} continue
        lassign $area a0 b0 a1 b1
        if {$is_macro} { lassign [box [[$block findInst $name] getBBox]] a0 b0 a1 b1 }
        if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
            set relation [expr {$is_macro ? "overlaps" : "lies inside the keep-out of"}]
            if {[incr intruders] <= 5} { miss "[$inst getName] $relation $name" }
        }
    }
}
if {$intruders > 5} { miss "[expr {$intruders - 5}] more cells inside keep-outs or overlaps" }

# PIN SIDES AND ORDER
# Arc and token pins are on the west edge with lane 0 at the north, AXI on the east, the register
# port, resets and scan on the south, and clk at the centre of the north edge. The bits of every
# bus run in index order along their edge.
proc side {name} {
    if {[regexp {^(arc_|tok_)} $name]} { return west }
    if {[regexp {^axi_} $name]} { return east }
    if {[regexp {^(cfg_|scan_|rst_n$)} $name]} { return south }
    if {$name eq "clk"} { return north }
    return none
}
set along {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                if {[[$shape getTechLayer] getName] ne "M9"} { miss "supply pin $name is not on M9" }
            }
        }
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} { miss "port $name has no pin"; continue }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    lassign [box $shape] x0 y0 x1 y1
    set layer [[$shape getTechLayer] getName]
    if {[scan $layer M%d level] != 1 || $level > 7} { miss "port $name is on $layer, above M7" }
    set at [switch -- [side $name] {
        west  { expr {abs($x0 - $die_x0) < 0.01} }
        east  { expr {abs($x1 - $die_x1) < 0.01} }
        south { expr {abs($y0 - $die_y0) < 0.01} }
        north { expr {abs($y1 - $die_y1) < 0.01} }
        default { expr 0 }
    }]
    if {!$at} { miss "port $name is not on the [side $name] edge" }
    if {$name eq "clk" && abs(($x0 + $x1) / 2 - ($die_x0 + $die_x1) / 2) > 0.02 * ($die_x1 - $die_x0)} {
        miss "clk is not at the centre of the north edge"
    }
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus index]} {
        set position [expr {[side $name] in {west east} ? -($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
        dict lappend along $bus [list $index $position]
    }
}
dict for {bus bits} $along {
    if {$bus in {scan_in scan_out}} continue
    set last ""
    foreach bit [lsort -integer -index 0 $bits] {
        lassign $bit index position
        if {$last ne "" && $position <= $last} { miss "$bus\[$index\] is out of order along its edge"; break }
        set last $position
    }
}

# SCAN FLOPS
# Every flop is a scan flop whose SE reaches scan_en through buffers and an even number of inverters.
set plain 0
set loose 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} continue
    if {![string match SDFH* $master]} {
        if {[incr plain] <= 5} { miss "flop [$inst getName] is $master, not a scan flop" }
        continue
    }
    set net [[$inst findITerm SE] getNet]
    set inversions 0
    for {set depth 0} {$depth < 40 && $net ne "NULL" && [$net getName] ne "scan_en"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        set net NULL
        if {$driver eq "NULL"} break
        set kind [[[$driver getInst] getMaster] getName]
        if {[string match INV* $kind]} { incr inversions } elseif {![string match BUF* $kind]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL" || [$net getName] ne "scan_en" || $inversions % 2} {
        if {[incr loose] <= 5} { miss "scan flop [$inst getName] has SE off scan_en" }
    }
    if {[[$inst findITerm SI] getNet] eq "NULL"} { miss "scan flop [$inst getName] has no SI" }
}
if {$plain > 5} { miss "[expr {$plain - 5}] more flops without scan" }
if {$loose > 5} { miss "[expr {$loose - 5}] more scan flops with SE off scan_en" }

# ROUTING LAYERS
# The flow routes signals on M1 to M7 and the supply mesh reaches M8 and M9.
set script [open [file dirname [info script]]/place.tcl]
set text [read $script]
close $script
if {![regexp {set_routing_layers -signal M(\d)-M(\d)} $text -> lowest highest] || $lowest < 1 || $highest > 7} {
    miss "placement does not keep signal routing to M1 to M7"
}
set supply_layers {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {![$shape isVia]} { dict set supply_layers [[$shape getTechLayer] getName] 1 }
            }
        }
    } else {
        set wire [$net getWire]
        if {$wire ne "NULL"} { miss "signal net [$net getName] is routed before the router runs" }
    }
}
foreach layer {M1 M8 M9} {
    if {![dict exists $supply_layers $layer]} { miss "the supply grid has nothing on $layer" }
}

if {$misses} {
    puts "CHECK FAIL: $misses misses"
    exit 1
}
puts "CHECK PASS"
exit 0

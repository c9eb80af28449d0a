set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double([$block getDbUnitsPerMicron])}]
set die_height [expr {[$die yMax] / double([$block getDbUnitsPerMicron])}]

# PORT BITS BY NAME
# Bits of a bus come in ascending index, so every bus keeps the same order at both of its ends.
set port_bits {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus index]} {
        dict lappend port_bits $bus [list $index $name]
    } else {
        dict lappend port_bits $name [list 0 $name]
    }
}
proc bits {args} {
    set names {}
    foreach bus $args {
        foreach bit [lsort -integer -index 0 [dict get $::port_bits $bus]] { lappend names [lindex $bit 1] }
    }
    return $names
}

# Pins go on the tracks of M4 (west and east) or M5 (south and north), which share a pitch
# of 0.048 um from an offset of 0.012 um, at a fixed step along one edge.
proc place_along {names layer edge start step} {
    set position $start
    foreach name $names {
        set along [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $::die_width $along] }
            south { set location [list $along 0] }
            north { set location [list $along $::die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# WEST: ARC LANES AND TOKEN OUTPUT
# Lane 0 is at the north. The token ports sit at mid-height, beside the lane hub and the streamer.
set west {}
for {set lane 0} {$lane < 8} {incr lane} {
    if {$lane == 4} {
        for {set port 0} {$port < 2} {incr port} {
            lappend west tok_valid\[$port\] tok_ready\[$port\]
            lappend west {*}[lrange [bits tok_data] [expr {64 * $port}] [expr {64 * $port + 63}]]
        }
    }
    lappend west arc_valid\[$lane\] arc_ready\[$lane\]
    lappend west {*}[lrange [bits arc_data] [expr {96 * $lane}] [expr {96 * $lane + 95}]]
}
set west_step [expr {($die_height - 8.0) / [llength $west]}]
place_along $west M4 west [expr {$die_height - 4.0}] [expr {-$west_step}]

# EAST: SPILL PORT
# The AXI pins span the bank field's height, so that every pipe reaches the spill unit alike.
set east [bits axi_awid axi_awaddr axi_awlen axi_awsize axi_awburst axi_awcache axi_awprot axi_awvalid \
    axi_awready axi_wdata axi_wstrb axi_wlast axi_wvalid axi_wready axi_bid axi_bresp axi_bvalid axi_bready]
set east_step [expr {$column_height / [llength $east]}]
place_along $east M4 east [expr {$column_south + $column_height}] [expr {-$east_step}]

# SOUTH: REGISTER PORT, RESETS AND SCAN
# Chain k starts and ends at one sixteenth of the width, so each chain stitches its own slice.
set south [bits cfg_rst_n cfg_clk cfg_req cfg_we cfg_addr cfg_wdata cfg_ack cfg_err cfg_rdata rst_n scan_en]
place_along $south M5 south [expr {$die_width / 2 - 0.096 * [llength $south] / 2}] 0.096
for {set chain 0} {$chain < 16} {incr chain} {
    set centre [expr {($chain + 0.5) * $die_width / 16}]
    place_along [list scan_in\[$chain\] scan_out\[$chain\]] M5 south [expr {$centre - 0.096}] 0.192
}

# NORTH: CLOCK ENTRY
place_along {clk} M5 north [expr {$die_width / 2}] 0

# Every port must have a pin by now.
foreach bterm [$block getBTerms] {
    set placed 0
    foreach pin [$bterm getBPins] { if {[$pin getPlacementStatus] ne "NONE"} { set placed 1 } }
    if {!$placed} { error "port [$bterm getName] has no pin" }
}

source [file dirname [info script]]/setup.tcl
read_verilog $::env(FLOW_NETLIST)
link_design pomelo
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# DIE
# The outline was fixed at RTL freeze, when the core held the netlist at 56% with the die 1.2 wide
# to 1 tall (doc/floorplan.rst, Outline). It no longer follows the netlist, since the chip places
# its instances by it. The margin of 2.16 um (8 rows, 45 M4 tracks) keeps macros and rows on the
# M4 pin tracks.
set margin 2.16
set site_width 0.054
set row_height 0.27
set core_width [expr {5483 * $site_width}]
set core_height [expr {911 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set netlist_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set netlist_area [expr {$netlist_area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
}
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "FLOORPLAN netlist %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $netlist_area $core_width $core_height $die_width $die_height]

# MACROS BY KIND
proc snap {value step} { expr {round($value / $step) * $step} }
set links {}
set banks {}
set betas {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    switch [[$inst getMaster] getName] {
        fakeram_256x64 {
            regexp {g_cluster\[(\d+)\].*g_ram\[(\d+)\]} $name -> cluster index
            dict set links $cluster $index $inst
        }
        fakeregfile_128x64 {
            regexp {g_cluster\[(\d+)\].*g_bank\[(\d+)\]} $name -> cluster index
            dict set banks $cluster $index $inst
        }
        fakeram7_256x32 {
            regexp {g_ram\[(\d+)\]} $name -> index
            dict set betas $index $inst
        }
    }
}
if {[dict size $links] != 8 || [dict size $banks] != 8 || [dict size $betas] != 4} {
    error "expected 8 clusters of memories and 4 beta RAMs, found [dict size $links], [dict size $banks] and [dict size $betas]"
}
set link_width [expr {[[[dict get $links 0 0] getMaster] getWidth] / double($unit)}]
set link_height [expr {[[[dict get $links 0 0] getMaster] getHeight] / double($unit)}]
set bank_width [expr {[[[dict get $banks 0 0] getMaster] getWidth] / double($unit)}]
set bank_height [expr {[[[dict get $banks 0 0] getMaster] getHeight] / double($unit)}]
set beta_height [expr {[[[dict get $betas 0] getMaster] getHeight] / double($unit)}]

# STRIPS AND CHANNELS
# The lane and beta strips keep their planned widths and the spill unit gets an east strip of
# 10.8 um, and the four pair channels share what is left. A channel must carry the link RAM
# buses of both its columns past the token banks (278 nets) on about 28.5 vertical tracks a
# micron, which with the keep-outs on both sides needs 12.0 um.
set lane_strip 30.0
set beta_strip 24.0
set spill_strip 10.8
set halo 1.08
set channel_least 12.0
set back_gap [expr {2 * $halo}]
# Stacked memories stand 2.16 um apart (8 rows, 45 M4 tracks), since a memory's lowest pins
# lie too near the obstruction of one abutted below it, and the gaps carry M2 and M4 across.
set stack_gap 2.16
set column_height [expr {3 * $link_height + 2 * $bank_height + 4 * $stack_gap}]
set field_west [expr {$margin + $lane_strip + $beta_strip}]
set field_east [expr {$margin + $core_width - $spill_strip}]
set channel [expr {floor(($field_east - $field_west - 8 * $link_width - 3 * $back_gap) / 4 / $site_width) * $site_width}]
if {$channel < $channel_least} { error "pair channels of $channel um are below the $channel_least um that their nets need" }
set pair_width [expr {2 * $link_width + $channel}]
set column_south [snap [expr {$margin + ($core_height - $column_height) * 2.0 / 3.0}] 2.16]
puts [format "FLOORPLAN field %.2f to %.2f um, channel %.2f um, columns from y %.2f to %.2f" \
    $field_west $field_east $channel $column_south [expr {$column_south + $column_height}]]

# BANK FIELD
# Cluster 2P is the west column of pair P, mirrored so that its pins face east, and cluster 2P+1
# the east column with its pins facing west. Each column holds, from the south, link RAM 0,
# token bank 0, link RAM 1, token bank 1 and link RAM 2, so both banks sit beside their stations.
for {set pair 0} {$pair < 4} {incr pair} {
    set pair_west [expr {$field_west + $pair * ($pair_width + $back_gap)}]
    foreach {cluster orientation pin_edge} [list \
            [expr {2 * $pair}] MY [expr {$pair_west + $link_width}] \
            [expr {2 * $pair + 1}] R0 [expr {$pair_west + $link_width + $channel}]] {
        set y $column_south
        foreach {kind index} {link 0 bank 0 link 1 bank 1 link 2} {
            if {$kind eq "link"} {
                set inst [dict get $links $cluster $index]
                set width $link_width
                set height $link_height
            } else {
                set inst [dict get $banks $cluster $index]
                set width $bank_width
                set height $bank_height
            }
            # A token bank stands back from the column's pin edge by about its own width, so
            # the room beside it opens onto the channel in front of its pins. The set-back is
            # a whole number of 0.432 um, on which the pins keep the vertical tracks' grid.
            set back [expr {$kind eq "link" ? 0.0 : floor(($link_width - $width) / 0.432) * 0.432}]
            set x [expr {$orientation eq "MY" ? $pin_edge - $back - $width : $pin_edge + $back}]
            place_macro -macro_name [$inst getName] -location [list [snap $x $site_width] $y] \
                -orientation $orientation -exact
            set y [expr {$y + $height + $stack_gap}]
        }
    }
}

# BETA STORE
# The four beta RAMs stand in one column at the west side of their strip, mirrored so that their
# pins face pass control and the pipes to the east.
set y [snap [expr {$column_south + ($column_height - 4 * $beta_height - 3 * $stack_gap) / 2}] 0.048]
for {set index 0} {$index < 4} {incr index} {
    place_macro -macro_name [[dict get $betas $index] getName] \
        -location [list [snap [expr {$margin + $lane_strip}] $site_width] $y] -orientation MY -exact
    set y [expr {$y + $beta_height + $stack_gap}]
}

# ROWS, KEEP-OUTS AND TAPS
# Rows are cut 1.08 um around every macro, which keeps the M4 pin stubs clear and leaves the
# back-to-back columns of neighbouring pairs with no row between them.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# PINS, SCAN AND POWER
source [file dirname [info script]]/pins.tcl
source [file dirname [info script]]/scan_swap.tcl
source [file dirname [info script]]/pdn.tcl

write_db $::env(FLOW_OUT)/floorplan.odb
write_def $::env(FLOW_OUT)/floorplan.def

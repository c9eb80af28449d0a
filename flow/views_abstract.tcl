read_db $::env(VIEWS_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# SUPPLY STRAPS
# The abstract gives the supply pins on M9 only, where the grid was told to put them. The chip's
# grid meets the block's straps on M8 and M9, so every strap shape of both layers is listed.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set listing [open $::env(VIEWS_STRAPS) w]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M8 M9}} continue
            set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $units} }]
            puts $listing "STRAP [$net getName] [$net getSigType] $layer $corners"
        }
    }
}
close $listing

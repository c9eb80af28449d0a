set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} { read_lef $platform/lef/$master.lef }
read_def $::env(FLOW_DEF)

# The viewer's display controls need a window, so the supply straps are taken out of this
# session's copy instead, and the cells show through.
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach bterm [$net getBTerms] { foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin } }
}
save_image -resolution 0.25 $::env(FLOW_IMAGE)

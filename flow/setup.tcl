set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM
set macro_masters {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32}

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master $macro_masters { read_lef $platform/lef/$master.lef }

# CORNERS
# The memories have a typical view only, so it stands in at both corners under a wider derate.
# The timer drops a second library of the same name, so the fast corner reads renamed copies.
file mkdir $::env(FLOW_OUT)/lib
foreach master $macro_masters {
    set source [open $library_dir/$master.lib]
    set text [read $source]
    close $source
    set copy [open $::env(FLOW_OUT)/lib/${master}_fast.lib w]
    puts -nonewline $copy [regsub "library *\\( *$master *\\)" $text "library (${master}_fast)"]
    close $copy
}
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $library_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            read_liberty -corner $corner $library_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
        }
        read_liberty -corner $corner $library_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
}
foreach master $macro_masters {
    read_liberty -corner slow $library_dir/$master.lib
    read_liberty -corner fast $::env(FLOW_OUT)/lib/${master}_fast.lib
}

# CELL CHOICE
# Repair keeps to the cells that synthesis may use, so every flop keeps a scan twin.
set_dont_use {DFFHQx4_* DFFL* DFFASRHQN* *x1p*_ASAP7* *xp*_ASAP7* DHL* DLL*}

# RC
# The platform's clock wire value is far above M5, where the tree is routed.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

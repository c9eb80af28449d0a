# The kit's cells of one corner (SS, TT or FF) at every threshold, then the memories, whose typical
# view stands in at every corner. The first library sets the units, so the cells come first.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} { read_liberty $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz }
    read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach master {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} { read_liberty $library_dir/$master.lib }

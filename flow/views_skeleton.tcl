set corner $::env(VIEWS_CORNER)
read_db $::env(VIEWS_DB)
source [file dirname [info script]]/corner_libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)
write_timing_model -library_name pomelo_$corner -cell_name pomelo $::env(VIEWS_SKELETON)

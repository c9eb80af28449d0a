set corner SS
source [file dirname [info script]]/../flow/corner_libraries.tcl
read_verilog $::env(VIEWS_NETLIST)
link_design pomelo

# The SDC as the chip reads it with the netlist, written back with every port named alone.
set ::clock_tree_built 0
read_sdc $::env(VIEWS_SDC)
write_sdc -no_timestamp -digits 4 $::env(VIEWS_OUT)
puts "VIEWS constraints of $::env(VIEWS_SDC) written"

# Port budgets count from the mean register arrival, so this file is read again once the
# clock tree is built, with clock_tree_built set. Times are in ps and loads in fF.
source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 952 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk cfg_clk}]

# MODE
# Scan shift is off in this mode, so every scan multiplexer and clock gate test pin is held.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have a typical view only, which is used at every corner, so they get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram7_256x32}]

# ARC AND TOKEN PORTS (clk, west edge)
set arc_token_inputs [get_ports {arc_valid* arc_data* tok_ready*}]
set arc_token_outputs [get_ports {arc_ready* tok_valid* tok_data*}]
set_load 4 $arc_token_outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $arc_token_inputs
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 380 $arc_token_inputs
set_input_delay {*}$core -min 0 $arc_token_inputs
set_output_delay {*}$core -max 380 $arc_token_outputs
set_output_delay {*}$core -min 0 $arc_token_outputs

# SPILL PORTS (clk, east edge)
set spill_inputs [get_ports {axi_awready axi_wready axi_bid* axi_bresp* axi_bvalid}]
set spill_outputs [get_ports {axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_awcache*
    axi_awprot* axi_awvalid axi_wdata* axi_wstrb* axi_wlast axi_wvalid axi_bready}]
set_load 10 $spill_outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $spill_inputs
set_input_delay {*}$core -max 520 $spill_inputs
set_input_delay {*}$core -min 0 $spill_inputs
set_output_delay {*}$core -max 520 $spill_outputs
set_output_delay {*}$core -min 0 $spill_outputs

# TEST PORTS (clk, south edge)
# Chain 8 holds the cfg_clk flops, so its two ports are constrained with the register port.
set core_chains {0 1 2 3 4 5 6 7 9 10 11 12 13 14 15}
set test_inputs [get_ports [concat scan_en [lmap chain $core_chains { string cat scan_in\[$chain\] }]]]
set test_outputs [get_ports [lmap chain $core_chains { string cat scan_out\[$chain\] }]]
set_load 4 $test_outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $test_inputs
set_input_delay {*}$core -max 380 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 380 $test_outputs
set_output_delay {*}$core -min 0 $test_outputs

# REGISTER PORT (cfg_clk, south edge)
set register_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set register_outputs [get_ports {cfg_ack cfg_err cfg_rdata*}]
set_load 4 $register_outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $register_inputs
set configuration [at_mean_arrival cfg_clk]
set_input_delay {*}$configuration -max 2500 $register_inputs
set_input_delay {*}$configuration -min 0 $register_inputs
set_output_delay {*}$configuration -max 2500 $register_outputs
set_output_delay {*}$configuration -min 0 $register_outputs

# TEST PORTS OF CHAIN 8 (cfg_clk, south edge)
set_load 4 [get_ports {scan_out[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_in[8]}]
set_input_delay {*}$configuration -max 380 [get_ports {scan_in[8]}]
set_input_delay {*}$configuration -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$configuration -max 380 [get_ports {scan_out[8]}]
set_output_delay {*}$configuration -min 0 [get_ports {scan_out[8]}]

# RESETS (south edge)
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n cfg_rst_n}]
# rst_n is asynchronous at the port and enters only its two-register synchronisers.
# The bound of one core period keeps its wire short, and hold has no meaning there.
set_max_delay 952 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n is asynchronous at the port and enters only its synchroniser on cfg_clk.
# It is bounded by one core period like rst_n, and hold has no meaning there.
set_max_delay 952 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# CLOCK CROSSINGS
# Request and acknowledge cross through synchronisers, and address, data and error are held
# stable while they do. A bound of one core period keeps the held words ahead of the
# synchronised request, and hold between the unrelated clocks has no meaning.
set_max_delay 952 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# The acknowledge, error and read data cross back the same way.
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

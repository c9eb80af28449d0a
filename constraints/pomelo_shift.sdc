# Port budgets count from the mean register arrival, so this file is read again once the
# clock tree is built, with clock_tree_built set. Times are in ps and loads in fF.
source /opt/signoff/sdc.tcl

# CLOCKS
# The tester drives both clocks from one shift clock, so they are timed together here. No chain
# passes from one domain to the other.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk cfg_clk}]

# MODE
# Every scan flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have a typical view only, which is used at every corner, so they get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram7_256x32}]

# CORE PORTS (clk)
set core_inputs [get_ports {arc_valid* arc_data* tok_ready* axi_awready axi_wready axi_bid* axi_bresp* axi_bvalid}]
set core_outputs [get_ports {arc_ready* tok_valid* tok_data* axi_awid* axi_awaddr* axi_awlen* axi_awsize*
    axi_awburst* axi_awcache* axi_awprot* axi_awvalid axi_wdata* axi_wstrb* axi_wlast axi_wvalid axi_bready}]
set_load 4 $core_outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $core_inputs
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# SCAN PORTS (clk)
# scan_en is held by case analysis in this mode and is constrained on clk like the chains that
# shift on it. Chains 0 to 7 and 9 to 15 hold the clk flops.
set core_chains {0 1 2 3 4 5 6 7 9 10 11 12 13 14 15}
set scan_inputs [get_ports [concat scan_en [lmap chain $core_chains { string cat scan_in\[$chain\] }]]]
set scan_outputs [get_ports [lmap chain $core_chains { string cat scan_out\[$chain\] }]]
set_load 4 $scan_outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $scan_inputs
set_input_delay {*}$core -max 2000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 2000 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# REGISTER PORT (cfg_clk)
set register_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set register_outputs [get_ports {cfg_ack cfg_err cfg_rdata*}]
set_load 4 $register_outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $register_inputs
set configuration [at_mean_arrival cfg_clk]
set_input_delay {*}$configuration -max 2000 $register_inputs
set_input_delay {*}$configuration -min 0 $register_inputs
set_output_delay {*}$configuration -max 2000 $register_outputs
set_output_delay {*}$configuration -min 0 $register_outputs

# SCAN PORTS (cfg_clk)
# Chain 8 holds the cfg_clk flops and shifts on that clock.
set_load 4 [get_ports {scan_out[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_in[8]}]
set_input_delay {*}$configuration -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$configuration -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$configuration -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$configuration -min 0 [get_ports {scan_out[8]}]

# RESETS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n cfg_rst_n}]
# Both resets stay asynchronous at the port and enter only their synchronisers.
# The bound keeps their wires short, and hold has no meaning there.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# CLOCK CROSSINGS
# The register handshake crosses between the two clocks through synchronisers, with address,
# data and error held stable while it does. No chain passes from one domain to the other and
# every flop takes its scan input in this mode, so these words are not captured while shifting.
# A bound keeps them short as in the functional mode, and hold between the domains, whose trees
# differ in latency by design, has no meaning here.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# The acknowledge, error and read data cross back the same way.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

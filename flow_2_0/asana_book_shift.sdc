# Asana-BOOK scan shift mode (ps, fF)

# Clocks
# The tester shifts both chains' clocks at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 37 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable held high for the whole shift
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [get_ports upd_ready]
set_load 10 [get_ports {rec_valid rec_data[*]}]
set_load 5 [get_ports {reg_ack reg_rdata[*] scan_out[*]}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they get twice the derate of the cells.
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Core clock ports and the eight core chains
set core_inputs [get_ports {upd_valid upd_data[*] rec_ready scan_en
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {upd_ready rec_valid rec_data[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 4500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Register port and its chain
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[8]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[8]}]
set_input_delay {*}$register -max 4500 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 4500 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# Clock domain crossings
# The clocks stay unrelated while shifting. The request, acknowledge and held data keep the
# functional bound of one core period, which the synchronizers need and the chains never use.
set_max_delay 1128.4 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Same paths: no hold relation exists between the two clocks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge and read data toward reg_clk, bounded as in functional mode.
set_max_delay 1128.4 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Same paths: no hold relation exists between the two clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Asynchronous resets
# The tester holds both resets high while shifting, and the bound is the functional one.
set_max_delay 1128.4 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Same paths: a reset input has no hold relation with either clock.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

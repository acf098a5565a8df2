# Asana-BOOK functional mode (ps, fF)

# Clocks
create_clock -name clk -period 1128.4 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 37 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable is held low at sign-off. The flow leaves it free, so shift paths get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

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

# Update ingress, west edge
set_input_delay {*}$core -max 500 [get_ports {upd_valid upd_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {upd_valid upd_data[*]}]
set_output_delay {*}$core -max 500 [get_ports upd_ready]
set_output_delay {*}$core -min 0 [get_ports upd_ready]

# Record egress, east edge
set_input_delay {*}$core -max 620 [get_ports rec_ready]
set_input_delay {*}$core -min 0 [get_ports rec_ready]
set_output_delay {*}$core -max 620 [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {rec_valid rec_data[*]}]

# Register port
set_input_delay {*}$register -max 4500 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register -max 4500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Scan pins
# The chains still clock in this mode, so their ends are held to half a period.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max 620 $core_chains
set_input_delay {*}$core -min 0 $core_chains
set core_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max 620 $core_chain_ends
set_output_delay {*}$core -min 0 $core_chain_ends
set_input_delay {*}$register -max 4500 [get_ports {scan_in[8]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$register -max 4500 [get_ports {scan_out[8]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[8]}]

# Scan enable is timed on clk alone. Its paths to the reg_clk chain fall under the crossing bound below.
set_input_delay {*}$core -max 620 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Clock domain crossings
# The register request and its held address and data reach the core through a two-flop
# synchronizer, so the path needs a bound on its delay only. One core period keeps the held
# data ahead of the synchronized request.
set_max_delay 1128.4 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Same paths: no hold relation exists between the two clocks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The core acknowledge and its held read data reach reg_clk through a two-flop synchronizer.
# One core period keeps the read data ahead of the synchronized acknowledge.
set_max_delay 1128.4 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Same paths: no hold relation exists between the two clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Asynchronous resets
# rst_n and reg_rst_n reach only the first stage of their reset synchronizers. One core
# period keeps the reset inside the cycle in which that stage samples it.
set_max_delay 1128.4 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Same paths: a reset input has no hold relation with either clock.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

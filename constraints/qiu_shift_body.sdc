# Scan shift mode of qiu, shared by both grades
# The grade's own file sets crossing_bound before this one.

set clk_period 40.0
set hclk_period 40.0
source [file join [file dirname [info script]] qiu_common.sdc]

# Scan enabled, reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source /opt/signoff/sdc.tcl

# Core ports and chains 0 to 6
set core_edge [at_mean_arrival clk]
set core_inputs [get_ports {meas_result[*] meas_valid[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {cw_codeword[*] cw_trigger[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_input_delay {*}$core_edge -max 20.0 $core_inputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs
set_output_delay {*}$core_edge -max 20.0 $core_outputs

# Fabric ports and chain 7
set fabric_edge [at_mean_arrival hclk]
set fabric_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*] scan_in[7]}]
set fabric_outputs [get_ports {hrdata[*] hreadyout hresp scan_out[7]}]
set_input_delay {*}$fabric_edge -min 0.0 $fabric_inputs
set_input_delay {*}$fabric_edge -max 20.0 $fabric_inputs
set_output_delay {*}$fabric_edge -min 0.0 $fabric_outputs
set_output_delay {*}$fabric_edge -max 20.0 $fabric_outputs

# Fabric reset
# scan_mode passes hresetn straight to the core-side reset synchronizers as
# well as to the AHB front end, so in shift it is the tester's asynchronous
# reset of both domains and is bounded as rst_n is, with no clock of its own.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

source [file join [file dirname [info script]] qiu_crossings.sdc]

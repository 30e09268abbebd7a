# Functional mode of qiu, ECO revision

set clk_period 8.695
set hclk_period 20.0
# Crossings and the asynchronous reset are bounded under one core period
set crossing_bound 8.0
set base_constraints [file join [file dirname [info script]] .. .. constraints]
source [file join $base_constraints qiu_common.sdc]

# Scan held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source /opt/signoff/sdc.tcl

# Measurement inputs
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -min 0.0 [get_ports {meas_result[*] meas_valid[*]}]
set_input_delay {*}$core_edge -max 4.35 [get_ports {meas_result[*] meas_valid[*]}]

# Codeword outputs
set_output_delay {*}$core_edge -min 0.0 [get_ports {cw_codeword[*] cw_trigger[*]}]
set_output_delay {*}$core_edge -max 4.78 [get_ports {cw_codeword[*] cw_trigger[*]}]

# AHB-Lite slave
set fabric_edge [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$fabric_edge -min 0.0 $ahb_inputs
set_input_delay {*}$fabric_edge -max 9.0 $ahb_inputs
set_output_delay {*}$fabric_edge -min 0.0 $ahb_outputs
set_output_delay {*}$fabric_edge -max 9.0 $ahb_outputs

# Scan ports
# Scan ports carry no functional data, and with scan_en held at 0 the chain
# ends are idle. Their delays name the clock of each chain, and the false
# paths then take these ends out of functional timing. Shift mode times them.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_input_delay {*}$core_edge -max 20.0 $core_scan_in
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_output_delay {*}$core_edge -max 20.0 $core_scan_out
set_input_delay {*}$fabric_edge -min 0.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_edge -max 20.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_edge -min 0.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_edge -max 20.0 [get_ports {scan_out[7]}]
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

source [file join $base_constraints qiu_crossings.sdc]

source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan and the reset bypass are off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/common.sdc

# carriers
set core [at_mean_arrival core_clk]
set carriers [get_ports {car0_tdata[*] car0_tvalid car1_tdata[*] car1_tvalid}]
set_input_delay {*}$core -max 376 $carriers
set_input_delay {*}$core -min 0 $carriers
set_output_delay {*}$core -max 470 [get_ports {car0_tready car1_tready}]
set_output_delay {*}$core -min 0 [get_ports {car0_tready car1_tready}]

# loopback
set_input_delay {*}$core -max 470 [get_ports {lb_tdata[*] lb_tvalid}]
set_input_delay {*}$core -min 0 [get_ports {lb_tdata[*] lb_tvalid}]
set_output_delay {*}$core -max 470 [get_ports lb_tready]
set_output_delay {*}$core -min 0 [get_ports lb_tready]

# dac
set_output_delay {*}$core -max 423 [get_ports {dac_tdata[*] dac_tvalid}]
set_output_delay {*}$core -min 0 [get_ports {dac_tdata[*] dac_tvalid}]

# through-bus
set_input_delay {*}$core -max 518 [get_ports {tbus_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {tbus_in[*]}]
set_output_delay {*}$core -max 470 [get_ports {tbus_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {tbus_out[*]}]

# ring
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 3200 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 3200 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan chains 0 to 13 shift on core_clk, 14 and 15 on ring_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core -max 376 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 376 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 3200 [get_ports {scan_in[14] scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[14] scan_in[15]}]
set_output_delay {*}$ring -max 3200 [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[14] scan_out[15]}]

# test controls reach both domains
set_input_delay {*}$core -max 376 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$ring -max 3200 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$ring -min 0 -add_delay [get_ports {scan_en test_mode}]

# resets
# core_rst_n and ring_rst_n are asynchronous and reach only their reset_sync
# stages here. Each is launched from its own clock so that the path has an
# endpoint, and a bound of one core period without a hold check replaces the
# clock's requirement.
set_input_delay {*}$core -max 0 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$ring -max 0 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
set_max_delay 941 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift with the reset synchronisers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/common.sdc

# core ports
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {car0_tdata[*] car0_tvalid car1_tdata[*] car1_tvalid lb_tdata[*] lb_tvalid
  tbus_in[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_outputs [get_ports {car0_tready car1_tready lb_tready dac_tdata[*] dac_tvalid tbus_out[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ring ports, with chains 14 and 15
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[14] scan_in[15]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[14] scan_out[15]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# resets
# core_rst_n and ring_rst_n are asynchronous in every mode, and the tester
# holds them while scan_en is high. As in func, each is launched from its own
# clock with a bound of 40% of the shift period and no hold check, because
# the registers they reach load their scan input during shift.
set_input_delay {*}$core -max 0 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$ring -max 0 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# In test mode the reset bypass reaches the ready outputs without a register.
# The resets are held through shift, so no edge of theirs reaches an output
# while it is sampled.
set_false_path -from [get_ports {core_rst_n ring_rst_n}] -to [all_outputs]

# test controls reach both domains
set_input_delay {*}$core -max 4000 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$ring -max 4000 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$ring -min 0 -add_delay [get_ports {scan_en test_mode}]

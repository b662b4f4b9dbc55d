# Sagamore-PRX scan shift mode

set gclk_period 10000
set rclk_period 10000

# Clocks
# The tester drives both clocks at 10 ns in phase during shift, so paths
# between them, chains through lockup latches included, are timed as
# synchronous.
create_clock -name gclk -period $gclk_period [get_ports gclk]
set_clock_uncertainty -setup 22 [get_clocks gclk]
set_clock_uncertainty -hold 8 [get_clocks gclk]
create_clock -name rclk -period $rclk_period [get_ports rclk]
set_clock_uncertainty -setup 300 [get_clocks rclk]
set_clock_uncertainty -hold 8 [get_clocks rclk]

# Test inputs
# Hold scan_en at 1 for shift, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode at 1 for shift, which hands the resets past their
# synchronizers.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] prx_common.sdc]

# Scan ports
set_input_delay {*}$gclk_ports -max 2000 [get_ports scan_in*]
set_input_delay {*}$gclk_ports -min 0 [get_ports scan_in*]
set_output_delay {*}$gclk_ports -max 2000 [get_ports scan_out*]
set_output_delay {*}$gclk_ports -min 0 [get_ports scan_out*]

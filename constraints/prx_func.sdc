# Sagamore-PRX functional mode

# The 1.5 GHz grade gives its period before it reads this file.
if {[info exists grade_gclk_period]} {
  set gclk_period $grade_gclk_period
} else {
  set gclk_period 741
}
set rclk_period 10000

# Clocks
create_clock -name gclk -period $gclk_period [get_ports gclk]
set_clock_uncertainty -setup 22 [get_clocks gclk]
set_clock_uncertainty -hold 8 [get_clocks gclk]
create_clock -name rclk -period $rclk_period [get_ports rclk]
set_clock_uncertainty -setup 300 [get_clocks rclk]
set_clock_uncertainty -hold 8 [get_clocks rclk]

# Test inputs
if {![info exists test_inputs_free]} {
  # Hold scan_en at 0, as functional operation requires.
  set_case_analysis 0 [get_ports scan_en]
  # Hold test_mode at 0, as functional operation requires.
  set_case_analysis 0 [get_ports test_mode]
}

source [file join [file dirname [info script]] prx_common.sdc]

# Scan ports
# Scan chains shift only in shift mode. Here the scan ports carry the chain
# ends during functional operation and are timed like the source ports.
set_input_delay {*}$gclk_ports -max 370 [get_ports scan_in*]
set_input_delay {*}$gclk_ports -min 0 [get_ports scan_in*]
set_output_delay {*}$gclk_ports -max 370 [get_ports scan_out*]
set_output_delay {*}$gclk_ports -min 0 [get_ports scan_out*]

# Register port handshake, rclk to gclk
# The request crosses into gclk through a two-flop synchronizer and qualifies
# the held address and data. Bound these paths by one gclk period, less than
# the synchronizer's delay.
set_max_delay -ignore_clock_latency $gclk_period -from [get_clocks rclk] -to [get_clocks gclk]
if {![info exists crossing_hold_checked]} {
  # Held data is stable when the synchronized request reads it, so hold across
  # the crossing is not checked.
  set_false_path -hold -from [get_clocks rclk] -to [get_clocks gclk]
}

# Register port handshake, gclk to rclk
# The acknowledge crosses into rclk through a two-flop synchronizer and
# qualifies the held read data. Bound these paths by one gclk period, less
# than the synchronizer's delay.
set_max_delay -ignore_clock_latency $gclk_period -from [get_clocks gclk] -to [get_clocks rclk]
if {![info exists crossing_hold_checked]} {
  # Held read data is stable when the synchronized acknowledge reads it, so hold
  # across the crossing is not checked.
  set_false_path -hold -from [get_clocks gclk] -to [get_clocks rclk]
}

# Sagamore-PRX constraints for layout

# Time the functional mode with scan_en and test_mode left free, so that
# repair also sees the shift paths and fixes their hold.
set test_inputs_free 1
# Keep hold checked across the register port's crossings. In shift both
# clocks run in phase at 10 ns, and sign-off times the functional paths
# from rclk to gclk registers for hold there, so repair must fix them.
set crossing_hold_checked 1
source [file join [file dirname [info script]] prx_func.sdc]

# Test inputs
set_input_delay {*}$gclk_ports -max 370 [get_ports {scan_en test_mode}]
set_input_delay {*}$gclk_ports -min 0 [get_ports {scan_en test_mode}]
# scan_en and test_mode change only between shift and capture, while the
# tester holds the clocks, so their setup at the functional period is left out. Hold stays
# checked.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# SRAM inputs
# The macro has a typical view only, so its hold figure at the fast corner
# is an estimate. Repair gives its inputs 10 ps more hold than the
# registers get, through an uncertainty on its clock pins.
set_clock_uncertainty -hold 18 [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64" *] -filter "name == wclk || name == rclk"]

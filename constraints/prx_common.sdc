# Sagamore-PRX shared constraints

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports {src?_ready ras?_valid ras?_data* ras?_side*}]
set_load 5 [get_ports {reg_ack reg_rdata* scan_out*}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macro has a typical view only, so it gets a 10% derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set gclk_ports [at_mean_arrival gclk]
set rclk_ports [at_mean_arrival rclk]

# Source ports
set source_inputs [get_ports {src?_valid src?_data* src?_side*}]
set_input_delay {*}$gclk_ports -max 370 $source_inputs
set_input_delay {*}$gclk_ports -min 0 $source_inputs
set_output_delay {*}$gclk_ports -max 370 [get_ports src?_ready]
set_output_delay {*}$gclk_ports -min 0 [get_ports src?_ready]

# Raster ports
set raster_outputs [get_ports {ras?_valid ras?_data* ras?_side*}]
set_output_delay {*}$gclk_ports -max 333 $raster_outputs
set_output_delay {*}$gclk_ports -min 0 $raster_outputs
set_input_delay {*}$gclk_ports -max 333 [get_ports ras?_credit]
set_input_delay {*}$gclk_ports -min 0 [get_ports ras?_credit]

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$rclk_ports -max 4000 $register_inputs
set_input_delay {*}$rclk_ports -min 0 $register_inputs
set_output_delay {*}$rclk_ports -max 4000 $register_outputs
set_output_delay {*}$rclk_ports -min 0 $register_outputs

# Resets
# grst_n is asserted asynchronously and released through a two-flop reset
# synchronizer, so it has no input delay. Bound it by one gclk period beyond
# the source ready budget, the largest of the outputs that it forces low.
set_max_delay -ignore_clock_latency [expr {$gclk_period + 370}] -from [get_ports grst_n]
# The release of grst_n is synchronized, so its hold is not checked.
set_false_path -hold -from [get_ports grst_n]
# rrst_n is asserted asynchronously and released through a two-flop reset
# synchronizer. Bound it by one rclk period beyond the budget of reg_ack,
# which it forces low.
set_max_delay -ignore_clock_latency [expr {$rclk_period + 4000}] -from [get_ports rrst_n]
# The release of rrst_n is synchronized, so its hold is not checked.
set_false_path -hold -from [get_ports rrst_n]

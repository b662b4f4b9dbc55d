# Credit status patch: arrivals on release 1.2's nets at SS

create_clock -name gclk -period 667

# Inputs at their arrivals in release 1.2's timing, rounded up. The word 7
# decode arrives at 263 ps, but it must then cross the register block to nine
# gates on x1 spares, which synthesis does not see, so it is given 480 ps to
# keep it next to the outputs.
set_input_delay 480 -clock gclk [get_ports low_seven_n]
set_input_delay 200 -clock gclk [get_ports {upper_zero_a upper_zero_b}]
set_input_delay 300 -clock gclk [get_ports load_n]
set_input_delay 420 -clock gclk [get_ports {read_old[*]}]
set_input_delay 350 -clock gclk [get_ports read_old_factor]
set_input_delay 330 -clock gclk [get_ports {no_credit[*]}]

# Outputs feed the response register's load term, one AO32 before its data pin
set_output_delay 130 -clock gclk [get_ports {read_new[*]}]

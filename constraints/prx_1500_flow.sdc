# Sagamore-PRX constraints for layout, 1.5 GHz grade

set grade_gclk_period 667
source [file join [file dirname [info script]] prx_flow.sdc]

# Clock gates
# The built tree clocks each gate ahead of its registers, by the gate's own
# delay and the buffers behind it. At 667 ps the sources' ingress gates were
# clocked 100 ps ahead of the mean arrival, and their enables from src*_valid
# missed by 34 ps once the tree stood. Before the tree, the gates take 80 ps
# of that lead, so that placement and repair see those enable paths.
# The registers behind the gates keep the clock's own arrival, since the
# timer would move them with their gate. Once the tree stands, the latencies
# are taken off again.
set gate_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == CLK"]
if {![info exists ::clock_tree_built]} {
  set_clock_latency 0 [all_registers -clock_pins]
  set_clock_latency -80 $gate_clock_pins
} else {
  unset_clock_latency [all_registers -clock_pins]
  unset_clock_latency $gate_clock_pins
}

# Outputs
# The output drivers are kept from repair, so repair buffers the long nets
# behind them to this edge at the pin. The specification asks 120 ps.
set_max_transition 100 [all_outputs]

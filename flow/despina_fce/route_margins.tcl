# margins of the repair on the global routes
# The resizer buffers a net on its own estimate of the wire, at the platform's mean figure of 32 ohm/um. The top's
# long nets run on M2 to M4 through the channels, and once the repaired nets were routed again 60 of them stood over
# the slew target, up to 589 ps (r28). The resizer therefore estimates signal wires at M2's figures, the most
# resistive signal layer.
set_wire_rc -signal -layer M2

# The transmit inputs' registers came 67 ps after the registers' mean arrival at FF on the final extraction, where
# the global routes had put them near it, and nine inputs missed hold by up to 12.7 ps (r28). Their hold is
# repaired here as if the data came 30 ps earlier.
set route_input_hold_margin 30
set_input_delay {*}[at_mean_arrival clk_core] -min [expr {-$route_input_hold_margin}] [get_ports {tx0_* tx1_*}]

# clock wires at the resistance and capacitance of their own direction's layer, M6 along the spine and M7 across
set_wire_rc -clock -layers $clock_estimate_layers

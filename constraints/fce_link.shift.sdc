# clock
set period 10000
create_clock -name clk_core -period $period [get_ports clk_core]
source constraints/margins.sdc

# the SRAM macros have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# scan shift on
set_case_analysis 1 [get_ports scan_en]

source constraints/fce_link.ports.sdc

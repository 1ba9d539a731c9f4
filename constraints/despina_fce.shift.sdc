# clocks, both at the scan shift rate
set core_period 10000
set cfg_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
source constraints/margins.sdc

# scan shift on
set_case_analysis 1 [get_ports scan_en]

source constraints/despina_fce.ports.sdc
source constraints/despina_fce.crossings.sdc

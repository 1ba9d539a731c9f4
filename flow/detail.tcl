source flow/common.tcl
load_stage repair

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage

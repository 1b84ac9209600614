# Detailed placement

source flow/common.tcl
load_design repair

detailed_placement
optimize_mirroring
check_placement

report_stage detail_place
save_design detail_place

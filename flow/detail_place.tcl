# Legal placement after the chains are stitched

source [file join [file dirname [file normalize [info script]]] common.tcl]
load_stage 4_scan_stitch.odb
bar_setup_repair_cells

# Stitching made new nets, some of them long, so they are buffered before
# the cells are legalized.
estimate_parasitics -placement
repair_design

# Scan hops are timed in mission mode too, because the scan flop's SI arc
# has no condition on SE.
repair_setup
global_connect
detailed_placement

# Legalizing moves some cells by up to 100 um, which undid the first repair
# on paths of the west block, so setup is repaired once more on the legal
# places.
estimate_parasitics -placement
repair_setup
detailed_placement
check_placement -verbose
check_macros
check_supplies
report_slack 5_detail_place
save_stage 5_detail_place 1
write_verilog [file join $results 5_detail_place.v]

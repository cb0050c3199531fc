# Legal placement after the chains are stitched

source [file join [file dirname [file normalize [info script]]] common.tcl]
load_stage 4_scan_stitch.odb

# Stitching made new nets, some of them long, so they are buffered before
# the cells are legalized.
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement -verbose
check_macros
check_supplies
report_slack 5_detail_place
save_stage 5_detail_place 1
write_verilog [file join $results 5_detail_place.v]

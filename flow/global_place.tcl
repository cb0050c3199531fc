# Global placement, timing driven

source [file join [file dirname [file normalize [info script]]] common.tcl]
load_stage 2_scan.odb
bar_setup_repair_cells

global_placement -timing_driven -density $place_density -random_seed $place_seed
global_connect
check_macros
check_supplies
report_slack 3_global_place
save_stage 3_global_place

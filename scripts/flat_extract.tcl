# Parasitics of one routed level for the flat timing check, extracted from its DEF

set platform $::env(PLATFORM_DIR)
set spef_file $::env(SPEF_FILE)
file delete -force $spef_file
foreach input [concat $::env(LEF_FILES) [list $::env(DEF_FILE) $platform/setRC.tcl $platform/rcx_patterns.rules]] {
  if {![file isfile $input] || [file size $input] == 0} {
    error "flat extraction: missing input $input"
  }
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Vias take the kit's resistances, which its technology LEF leaves out.
set vias 0
set stream [open $platform/setRC.tcl]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name resistance]} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
      error "flat extraction: no layer $name in the technology"
    }
    # setRC.tcl gives kilohms, the database takes ohms
    $layer setResistance [expr {$resistance * 1000.0}]
    incr vias
  }
}
close $stream
if {!$vias} {
  error "flat extraction: no via resistance in $platform/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef_file
if {![file isfile $spef_file] || [file size $spef_file] == 0} {
  error "flat extraction: nothing written to $spef_file"
}

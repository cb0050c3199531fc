# Estimated parasitics of a placed level as SPEF, for flat timing before extraction

set platform $::env(PLATFORM_DIR)

read_db $::env(LEVEL_DB)
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE,SEQ}_{LVT,RVT,SLVT}_SS_nldm_2\[12\]????.lib*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}

# The layer values are in library units, so they are set after the first Liberty file.
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
if {![file exists $::env(SPEF_FILE)] || [file size $::env(SPEF_FILE)] == 0} {
  error "parasitics: no SPEF written to $::env(SPEF_FILE)"
}

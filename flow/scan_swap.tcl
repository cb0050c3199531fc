# Scan flops in place of plain flops, before placement

source [file join [file dirname [file normalize [info script]]] common.tcl]
load_stage 1_floorplan.odb

# The kit's scan flops have more pins than their plain twins, so each flop is
# rebuilt under its own name rather than swapped in place. Until the chains
# are stitched by location, each scan input loops back from its own flop, so
# that no input is left open and untimed.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
set orphans {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* $cell] || [string match SDF* $cell]} continue
  set twin ""
  foreach {plain scan} $scan_twins {
    if {[regsub "^${plain}x" $cell "${scan}x" twin_name]} {
      set twin [$db findMaster $twin_name]
      break
    }
  }
  if {$twin eq "" || $twin eq "NULL"} {
    lappend orphans "[$inst getName] ($cell)"
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  set output [$flop findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "${name}_scan"]
  }
  [$flop findITerm SI] connect [$output getNet]
  incr swapped
}
if {[llength $orphans]} {
  error "scan: [llength $orphans] flops have no scan twin, such as [lrange $orphans 0 4]"
}
puts "scan: $swapped flops swapped for scan flops"

global_connect
check_supplies
save_stage 2_scan

# Partition floorplan: die, macros, keep-outs, pins, taps and power grid

source [file join [file dirname [file normalize [info script]]] .. common.tcl]

read_views
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $design
read_constraints

# Die and rows
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macros flush with the core corners
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set placed 0
foreach {pattern corner orientation} $macro_places {
  set matches {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "floorplan: $pattern matches [llength $matches] macros, not one"
  }
  set inst [lindex $matches 0]
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  lassign [split $corner _] vertical horizontal
  set x [expr {$horizontal eq "west" ? $core_lx : $core_ux - $width}]
  set y [expr {$vertical eq "south" ? $core_ly : $core_uy - $height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr placed
}
set macro_count [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] isBlock}] 1]]
if {$placed != $macro_count} {
  error "floorplan: placed $placed of $macro_count macros"
}
check_macros

# Hold buffer room
# A soft blockage along each macro's pin edge keeps logic out at global
# placement but lets repair put hold buffers there later.
set buffer [[ord::get_db] findMaster $hold_buffer_master]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inputs 0
  set pin_xs {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lappend pin_xs [lindex [$iterm getAvgXY] 1]
  }
  set box [$inst getBBox]
  set height [expr {double([$box dy]) / $dbu}]
  set room [expr {$inputs * $hold_buffers_per_input * $buffer_area / $hold_room_density / $height}]
  set room [expr {ceil(($room + $macro_halo) / 0.054) * 0.054}]
  set room_dbu [expr {round($room * $dbu)}]
  set pin_x [tcl::mathfunc::min {*}$pin_xs]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set x0 [expr {[$box xMin] - $room_dbu}]
    set x1 [$box xMin]
  } else {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $room_dbu}]
  }
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setSoft
  puts "hold room for [$inst getName]: $inputs inputs, [format %.2f $room] um wide"
}

# Pins by edge
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}
set assigned {}
foreach {edge patterns} [list top $pins_north bottom $pins_south right $pins_east left $pins_west] {
  set names [ports_matching $patterns]
  if {[llength $names]} {
    set_io_pin_constraint -pin_names $names -region $edge:*
  }
  lappend assigned {*}$names
}
set orphans {}
foreach name [ports_matching *] {
  if {$name ni $assigned} {
    lappend orphans $name
  }
}
if {[llength $orphans]} {
  error "floorplan: no edge given for ports [lrange $orphans 0 9]"
}
place_pins -hor_layers $pin_layer_east_west -ver_layers $pin_layer_north_south

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
# The M2 rail over each M1 rail gives the via stacks down to M1 a continuous
# M2 end cap. Without it, signal vias beside the stacks break the V1
# corner spacing rule.
add_pdn_stripe -grid core -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid core -layer $cap_rail_layer -width $rail_width -followpins
foreach layer $strap_layers width $strap_widths spacing $strap_spacings pitch $strap_pitches offset $strap_offsets {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers [list $rail_layer $cap_rail_layer]
add_pdn_connect -grid core -layers [list $cap_rail_layer [lindex $strap_layers 0]]
add_pdn_connect -grid core -layers $strap_layers
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid macros -layers $macro_supply_layers
pdngen
check_supplies

save_stage 1_floorplan 1

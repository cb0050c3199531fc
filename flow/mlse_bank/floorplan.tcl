# Top floorplan: partitions in a row, strips, west block, pins, taps and power grid

source [file join [file dirname [file normalize [info script]]] .. common.tcl]

read_views
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# Partitions by index
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match $partition_pattern [$inst getName]]} {
    regexp {(\d+)$} [$inst getName] -> index
    lappend partitions [list $index $inst]
  }
}
set partitions [lmap item [lsort -integer -index 0 $partitions] {lindex $item 1}]
if {[llength $partitions] != $partition_count} {
  error "floorplan: found [llength $partitions] partitions, not $partition_count"
}
set master [[lindex $partitions 0] getMaster]
set partition_width [expr {double([$master getWidth]) / $dbu}]
set partition_height [expr {double([$master getHeight]) / $dbu}]
set pitch [snap_up [expr {$partition_width + $channel_target}] $partition_step]
set channel [expr {$pitch - $partition_width}]
if {$channel > $channel_limit} {
  error "floorplan: channel of $channel um is over the limit of $channel_limit um"
}

# Die and rows
set row_height 0.27
set site_width 0.054
set first_x [snap_up [expr {$core_margin + $west_block_width}] $partition_step]
set first_y [snap_up [expr {$core_margin + $south_strip}] $row_height]
set core_ux [snap_up [expr {$first_x + ($partition_count - 1) * $pitch + $partition_width + $east_gap}] $site_width]
set core_uy [snap_up [expr {$first_y + $partition_height + $north_strip}] $row_height]
set die_width [expr {$core_ux + $core_margin}]
set die_height [expr {$core_uy + $core_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "partition pitch [format %.3f $pitch] um, channel [format %.3f $channel] um"
puts "die [format %.3f $die_width] x [format %.3f $die_height] um, aspect [format %.2f [expr {$die_width / $die_height}]]"

set index 0
foreach inst $partitions {
  set x [expr {$first_x + $index * $pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $first_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr index
}
check_macros

# West block
set west [odb::dbRegion_create $block west_block]
odb::dbBox_create $west [expr {round($core_margin * $dbu)}] [expr {round($core_margin * $dbu)}] \
  [expr {round(($first_x - $macro_halo) * $dbu)}] [expr {round($core_uy * $dbu)}]
set west_group [odb::dbGroup_create $west west_block]
set members 0
foreach inst [$block getInsts] {
  foreach pattern $west_block_cells {
    if {[string match $pattern [$inst getName]]} {
      $west_group addInst $inst
      incr members
      break
    }
  }
}

# Unnamed cells join the block while more of the cells on their nets are
# members than named cells outside it. Without this, placement spread some
# 1,500 of them beside partition 0 and the block's east edge overflowed.
set joined 0
set added 1
while {$added} {
  set added 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    if {![string match $unnamed_cells [$inst getName]]} continue
    set inside 0
    set outside 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} continue
        if {[$cell getGroup] ne "NULL" && [[$cell getGroup] getName] eq "west_block"} {
          incr inside
        } elseif {![string match $unnamed_cells [$cell getName]]} {
          incr outside
        }
      }
    }
    if {$inside > $outside} {
      $west_group addInst $inst
      incr added
    }
  }
  incr joined $added
}
puts "west block: $members named and $joined unnamed cells held to its region"

# Far collection stages
# The last collection stage of partition P sits halfway from the partition's
# west edge to the die's east edge, so that the decision pins can later move
# to the east edge with no new flops.
lassign $far_stage_box box_width box_height
set index 0
foreach inst $partitions {
  set x [expr {$first_x + $index * $pitch}]
  set centre [expr {$x + ($die_width - $x) / 2}]
  set region [odb::dbRegion_create $block far_stage_$index]
  odb::dbBox_create $region [expr {round(($centre - $box_width / 2) * $dbu)}] [expr {round($core_margin * $dbu)}] \
    [expr {round(($centre + $box_width / 2) * $dbu)}] [expr {round(($core_margin + $box_height) * $dbu)}]
  set group [odb::dbGroup_create $region far_stage_$index]
  set pattern [string map [list %d $index] $far_stage_pattern]
  set flops 0
  foreach cell [$block getInsts] {
    if {[string match $pattern [$cell getName]]} {
      $group addInst $cell
      incr flops
    }
  }
  if {!$flops} {
    error "floorplan: no far stage cells match $pattern"
  }
  puts "far stage $index: $flops cells at x [format %.2f $centre] um"
  incr index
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
set index 0
foreach inst $partitions {
  set x [expr {$first_x + $index * $pitch}]
  set span [format "%.3f-%.3f" $x [expr {$x + $partition_width}]]
  set above [ports_matching [string map [list %d $index] $pins_above_partition]]
  set below [ports_matching [string map [list %d $index] $pins_below_partition]]
  set_io_pin_constraint -pin_names $above -region top:$span
  set_io_pin_constraint -pin_names $below -region bottom:$span
  lappend assigned {*}$above {*}$below
  incr index
}
set west_end [ports_matching $pins_north_west_end]
set_io_pin_constraint -pin_names $west_end -region top:0-[format %.3f $first_x]
lappend assigned {*}$west_end
set west_side [ports_matching $pins_west]
set_io_pin_constraint -pin_names $west_side -region left:*
lappend assigned {*}$west_side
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
add_pdn_stripe -grid core -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid core -layer $cap_rail_layer -width $rail_width -followpins
foreach layer $strap_layers width $strap_widths spacing $strap_spacings pitch $strap_pitches offset $strap_offsets {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers [list $rail_layer $cap_rail_layer]
add_pdn_connect -grid core -layers [list $cap_rail_layer [lindex $strap_layers 0]]
add_pdn_connect -grid core -layers [lrange $strap_layers 0 1]
add_pdn_connect -grid core -layers [lrange $strap_layers 1 2] -cut_pitch $upper_cut_pitch
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [list [$master getName]] -halo $macro_halo
add_pdn_connect -grid partitions -layers $partition_supply_layers -cut_pitch $upper_cut_pitch
pdngen
check_supplies

save_stage 1_floorplan 1

# huchen_vrs metal-only ECO on spare cells

source flow/top/setup.tcl
source tools/eco_hooks.tcl
set eco_start [clock seconds]
set released $build
set build $::env(ECO_BUILD)
set corners $repair_corners
open_stage $released/final.odb $flow_sdc
read_tile_views
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $released/final.spef
}
puts [setup_summary Released]
puts [join [hold_summary Released] \n]

# Note every cell and every net's wire, to show after routing that nothing
# else changed
set block [ord::get_db_block]
set released_cells [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set released_cells [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}

proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
    } else {
      set box [$shape getBox]
      lappend shapes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

set released_wires [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set released_wires [$net getName] [wire_shapes $net]
}

# Count the nets whose rule gives them more than the layers' spacing
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr ruled
  }
}
puts "ECO: $ruled nets keep a non-default rule"
if {$ruled == 0} {
  error "no net carries the clock trunks' spacing rule"
}

# Edits: spare inputs moved from their tie net, spare outputs joined to new
# nets, and loads moved from a released net to a new one
set changed [dict create]
proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  dict set ::changed $name 1
  return $net
}

# Spares and their tie nets are do-not-touch, which the edit lifts while it
# rewires them and sets again after
proc spare_pin {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL" || ![string match spare_* $inst_name]} {
    error "ECO: $inst_name is not a spare cell"
  }
  $inst setDoNotTouch 0
  lappend ::held $inst
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: $inst_name has no pin $pin"
  }
  return $iterm
}

proc eco_spare_input {inst_name pin net_name} {
  set iterm [spare_pin $inst_name $pin]
  set tie [$iterm getNet]
  if {$tie eq "NULL" || ![string match spare_*_low* [$tie getName]]} {
    error "ECO: $inst_name/$pin is not on a spare tie net"
  }
  eco_net [$tie getName]
  $tie setDoNotTouch 0
  lappend ::held $tie
  $iterm disconnect
  $iterm connect [eco_net $net_name]
}

proc eco_spare_output {inst_name pin net_name} {
  set iterm [spare_pin $inst_name $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "ECO: $inst_name/$pin is already connected"
  }
  if {[$::block findNet $net_name] ne "NULL"} {
    error "ECO: net $net_name exists already"
  }
  $iterm connect [eco_net $net_name]
}

proc eco_move_loads {old new loads} {
  set target [eco_net $new]
  eco_net $old
  foreach load $loads {
    set iterm [$::block findITerm $load]
    if {$iterm eq "NULL" || [[$iterm getNet] getName] ne $old} {
      error "ECO: load $load is not on net $old"
    }
    $iterm disconnect
    $iterm connect $target
  }
}

# Keep the edit's wires on the lower layers, so that the masks above them
# stay as the release's
set eco_route_layers M2-M4

set held {}
global_route -start_incremental
source $::env(ECO_EDITS)
foreach object $held {
  $object setDoNotTouch 1
}
puts "ECO: [dict size $changed] nets changed by the edit"

# Route the changed nets again and nothing else. The router otherwise moves
# neighbours to make way: a first route moved four released nets beside the
# operation registers' logic, one of them on M5. Every other net without a
# non-default rule is therefore held as special wires, at the spacing it
# already has, and the clock trunks stay ordinary nets, so that their rule of
# twice the spacing stays in force for the new wires beside them.
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
eco_route_layers [dict keys $changed] $eco_route_layers
set held_nets {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $changed [$net getName]] || [$net getNonDefaultRule] ne "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held_nets $net $wire $special
}
puts "ECO: [expr {[llength $held_nets] / 3}] nets held as special wires"
global_route -end_incremental
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -verbose 1

# Give the held nets their own wires back
foreach {net wire special} $held_nets {
  odb::dbSWire_destroy $special
  $net clearSpecial
  $wire attach $net
}
set violations [route_violations $build/eco_drc.rpt]
set antennas [check_antennas -report_file $build/eco_antenna.rpt]
puts "ECO: $violations violations, $antennas antenna violations"
if {$violations || $antennas} {
  error "the ECO's routing left $violations violations and $antennas antenna violations"
}

# Compare cells and wires with the release
set moved 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![dict exists $released_cells $name] ||
      [dict get $released_cells $name] ne [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]} {
    puts "ECO: cell $name differs from the release"
    incr moved
  }
}
set rerouted {}
set layers [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set shapes [wire_shapes $net]
  if {![dict exists $released_wires $name] || [dict get $released_wires $name] ne $shapes} {
    lappend rerouted $name
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        dict set layers [lindex $shape 1] 1
      } else {
        dict set layers [lindex $shape 0] 1
      }
    }
  }
}
set outside [lmap name $rerouted { expr {[dict exists $changed $name] ? [continue] : $name} }]
puts "ECO: [llength [$block getInsts]] cells, $moved differ from the release"
puts "ECO: [llength $rerouted] nets routed anew, [llength $outside] of them outside the edit: [lrange $outside 0 19]"
puts "ECO: the new wires lie on [lsort [dict keys $layers]]"

# Report the nearest clock trunk wire to the edit's wires on each layer,
# against twice the layer's spacing
set trunk_boxes [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  foreach shape [wire_shapes $net] {
    if {[lindex $shape 0] ne "via"} {
      dict lappend trunk_boxes [lindex $shape 0] [lrange $shape 1 4]
    }
  }
}
set nearest [dict create]
foreach name [dict keys $changed] {
  foreach shape [wire_shapes [$block findNet $name]] {
    lassign $shape layer x1 y1 x2 y2
    if {$layer eq "via" || ![dict exists $trunk_boxes $layer]} continue
    foreach box [dict get $trunk_boxes $layer] {
      lassign $box u1 v1 u2 v2
      set gap [expr {max(max($u1 - $x2, $x1 - $u2), max($v1 - $y2, $y1 - $v2))}]
      if {![dict exists $nearest $layer] || $gap < [dict get $nearest $layer]} {
        dict set nearest $layer $gap
      }
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
foreach layer [lsort [dict keys $nearest]] {
  set spacing [[[ord::get_db_tech] findLayer $layer] getSpacing]
  puts [format "ECO: nearest clock trunk wire on %s %.3f um from the edit's wires, twice the spacing %.3f um" \
    $layer [expr {double([dict get $nearest $layer]) / $dbu}] [expr {2.0 * $spacing / $dbu}]]
}

# Write the changed nets and their wire for the record
set channel [open $build/eco_changes.txt w]
foreach name [lsort $rerouted] {
  set length 0
  foreach shape [wire_shapes [$block findNet $name]] {
    if {[lindex $shape 0] ne "via"} {
      lassign $shape layer x1 y1 x2 y2
      set length [expr {$length + max($x2 - $x1, $y2 - $y1)}]
    }
  }
  set used [lsort -unique [lmap shape [wire_shapes [$block findNet $name]] { lindex $shape [expr {[lindex $shape 0] eq "via"}] }]]
  puts $channel [format "net %s %.2f um %s" $name [expr {double($length) / [$block getDbUnitsPerMicron]}] $used]
}
close $channel

# Save before extraction, which drops the router's patches, then time it
save_stage final
extract_parasitics -ext_model_file [file join [kit_dir] rcx_patterns.rules]
write_spef $build/final.spef
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}
puts [setup_summary ECO]
puts [join [hold_summary ECO] \n]
if {$moved || [llength $outside]} {
  error "the ECO changed $moved cells and [llength $outside] nets outside the edit"
}
puts "ECO: [expr {[clock seconds] - $eco_start}] s"

# huchen_vrs functional ECO on the released top

source flow/top/setup.tcl
set start [clock seconds]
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

# Note the released cells with their status, and the released nets
set block [ord::get_db_block]
set db [ord::get_db]
set released_cells [dict create]
set released_status [dict create]
foreach inst [$block getInsts] {
  dict set released_cells [$inst getName] [[$inst getMaster] getName]
  dict set released_status [$inst getName] [$inst getPlacementStatus]
}
set released_nets [dict create]
foreach net [$block getNets] {
  dict set released_nets [$net getName] 1
}
remove_fillers
global_route -start_incremental

# Edits: new cells, and loads moved from a released net to a new one
set eco_nets [dict create]
proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  dict set ::eco_nets $name 1
  return $net
}

proc eco_cell {name master pins} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL" || [$::block findInst $name] ne "NULL"} {
    error "ECO cell $name: no master $master, or the name is taken"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [eco_net $net]
  }
}

proc eco_move_loads {old new loads} {
  set target [eco_net $new]
  eco_net $old
  foreach load $loads {
    set iterm [$::block findITerm $load]
    if {$iterm eq "NULL" || [[$iterm getNet] getName] ne $old} {
      error "ECO load $load is not on net $old"
    }
    $iterm disconnect
    $iterm connect $target
  }
}
source $::env(ECO_EDITS)

# Start each new cell at the middle of the released cells on its nets
proc new_cells {} {
  set found {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::released_cells [$inst getName]] && ![string match {FILLER*} $master]
        && ![string match {DECAP*} $master]} {
      lappend found $inst
    }
  }
  return $found
}

# Start each new cell that drives released cells at the middle of those
# loads, which keeps the added delay on the released paths to the cell's own.
# Every other new cell starts at the middle of all cells on its nets, the new
# ones at their own starts, found in a few passes.
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc middle {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

set targets [dict create]
set floating {}
foreach inst [new_cells] {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[dict exists $released_cells [[$other getInst] getName]] && [$other isInputSignal]} {
        lappend loads [cell_centre [$other getInst]]
      }
    }
  }
  if {[llength $loads]} {
    dict set targets [$inst getName] [middle $loads]
  } else {
    lappend floating $inst
  }
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $floating {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {[dict exists $released_cells $name]} {
          lappend points [cell_centre [$other getInst]]
        } elseif {$name ne [$inst getName] && [dict exists $targets $name]} {
          lappend points [dict get $targets $name]
        }
      }
    }
    if {![llength $points]} {
      error "ECO cell [$inst getName] has no cell on its nets to place it by"
    }
    dict set targets [$inst getName] [middle $points]
  }
}
foreach inst [new_cells] {
  $inst setLocation {*}[dict get $targets [$inst getName]]
  $inst setPlacementStatus PLACED
}
puts "ECO: [dict size $targets] cells added on [dict size $eco_nets] nets"

# Repair slew, load and timing on the ECO's nets alone, with new cells, while
# every released cell and net is held, and every released cell locked against
# the legalizing inside repair. On the placement's estimates, slew and
# load margins leave room for the detours of wires routed among held ones. On
# extracted wires, design repair runs only for a slew or load over its limit,
# since it also sharpens edges over the tiles where no limit asks for it.
set eco_estimate_margin 20

# The released top's worst path has 34.6 ps, under the flow's setup margin of
# 35 ps, and repair can't mend it with the released cells held. The ECO's own
# paths get a margin of 20 ps, the flat-timing spread at the top.
set eco_setup_margin 20

proc hold_released {flag} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::released_cells $name]} {
      $inst setDoNotTouch $flag
      $inst setPlacementStatus [expr {$flag ? "LOCKED" : [dict get $::released_status $name]}]
    }
  }
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[dict exists $::released_nets $name] && ![dict exists $::eco_nets $name]
        && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch $flag
    }
  }
}

proc new_masters {} {
  set masters [dict create]
  foreach inst [new_cells] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc repair_eco {margin timing} {
  hold_released 1
  if {$margin > 0 || [sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
    repair_design -slew_margin $margin -cap_margin $margin
  }
  if {$timing} {
    repair_timing -setup -setup_margin $::eco_setup_margin -skip_last_gasp -skip_buffer_removal
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $::eco_hold_margin -warn_on_max_buffer_count
    set_dont_use $::hold_cells
  }
  hold_released 0
}

# Nets to route again: every net on a new cell, and the released nets that
# the edits touched
proc touched_nets {} {
  set touched [dict create]
  foreach name [dict keys $::eco_nets] {
    dict set touched $name 1
  }
  foreach inst [new_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  return $touched
}

proc cell_nets {cells} {
  set nets [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }
  return $nets
}

# Rows of sites, each level with its segments between the tiles
set dbu [$block getDbUnitsPerMicron]
set margin [expr {int(0.05 * $dbu)}]
set segments [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  dict lappend segments $y [list $row $x [expr {$x + [$row getSiteCount] * $site_width}]]
}
set row_bottom [tcl::mathfunc::min {*}[dict keys $segments]]
set levels [expr {([tcl::mathfunc::max {*}[dict keys $segments]] - $row_bottom) / $row_height + 1}]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]

proc take {x1 y1 x2 y2} {
  set first [expr {max(0, ($y1 - $::row_bottom) / $::row_height)}]
  set last [expr {min($::levels - 1, ($y2 - 1 - $::row_bottom) / $::row_height)}]
  for {set level $first} {$level <= $last} {incr level} {
    dict lappend ::taken $level [list $x1 $x2]
  }
}

# Return the free x nearest to a target in one level for a cell of a width,
# with its row
proc nearest_free {level target width} {
  set y [expr {$::row_bottom + $level * $::row_height}]
  if {![dict exists $::segments $y]} {
    return ""
  }
  set spans [lsort -integer -index 0 [expr {[dict exists $::taken $level] ? [dict get $::taken $level] : {}}]]
  set best ""
  foreach segment [dict get $::segments $y] {
    lassign $segment row begin end
    set from $begin
    foreach span [concat $spans [list [list $end $end]]] {
      lassign $span left right
      if {$right <= $from} continue
      set left [expr {min($left, $end)}]
      set first [expr {$begin + (($from - $begin + $::site_width - 1) / $::site_width) * $::site_width}]
      set last [expr {$begin + (($left - $width - $begin) / $::site_width) * $::site_width}]
      if {$first <= $last} {
        set x [expr {$begin + ((min(max($target, $first), $last) - $begin) / $::site_width) * $::site_width}]
        if {$best eq "" || abs($x - $target) < abs([lindex $best 0] - $target)} {
          set best [list $x $row]
        }
      }
      set from [expr {max($from, $right)}]
      if {$from >= $end} break
    }
  }
  return $best
}

# Place new cells in the free sites nearest their starts, in the order made. Free sites are the rows less the released cells and, on the pin
# layers M1 and M2, the metal of every net that keeps its wires, so that the
# router reaches the new pins without moving another net.
proc place_new_cells {touched cells} {
  set ::taken [dict create]
  set moving [dict create]
  foreach inst $cells {
    dict set moving [$inst getName] 1
  }
  foreach inst [$::block getInsts] {
    if {[dict exists $moving [$inst getName]]} continue
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched [$net getName]]} continue
    $::shapes begin $wire
    while {[$::shapes next $::shape]} {
      if {[$::shape isVia]} {
        set via [$::shape getTechVia]
        if {$via eq "NULL"} {
          set via [$::shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$::shape getTechLayer] getName]
      }
      if {$layer ni {M1 M2}} continue
      set box [$::shape getBox]
      take [expr {[$box xMin] - $::margin}] [$box yMin] [expr {[$box xMax] + $::margin}] [$box yMax]
    }
  }
  foreach inst $cells {
    set name [$inst getName]
    if {![dict exists $::targets $name]} {
      dict set ::targets $name [$inst getLocation]
    }
    lassign [dict get $::targets $name] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {$x - $width / 2}]
    set y [expr {$y - $height / 2}]
    set home [expr {max(0, min($::levels - 1, ($y - $::row_bottom) / $::row_height))}]
    set best ""
    for {set step 0} {$step < $::levels} {incr step} {
      if {$best ne "" && $step * $::row_height > [lindex $best 0]} break
      foreach level [lsort -unique [list [expr {$home - $step}] [expr {$home + $step}]]] {
        if {$level < 0 || $level >= $::levels} continue
        set free [nearest_free $level $x $width]
        if {$free eq ""} continue
        set bottom [expr {$::row_bottom + $level * $::row_height}]
        set cost [expr {abs([lindex $free 0] - $x) + abs($bottom - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $bottom {*}$free]
        }
      }
    }
    if {$best eq ""} {
      error "ECO cell $name: no free site"
    }
    lassign $best cost bottom free row
    $inst setOrient [$row getOrient]
    $inst setLocation $free $bottom
    $inst setPlacementStatus PLACED
    take $free $bottom [expr {$free + $width}] [expr {$bottom + $height}]
  }
  puts "ECO: [llength $cells] new cells placed in free sites clear of held metal on M1 and M2"
}

# Route the touched nets again. Every other net's wires are held as special
# wires while the routers run, since the detailed router otherwise moves
# neighbouring wires, clock nets among them, to clear its own violations.
# Each held wire is detached and put back unchanged after.
proc route_touched {touched round} {
  set rerouted 0
  foreach name [dict keys $touched] {
    set net [$::block findNet $name]
    if {[dict exists $::released_nets $name]} {
      incr rerouted
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: round $round routes [dict size $touched] nets, $rerouted of them released nets"
  filler_placement $::fill_cells
  global_connect
  check_placement -verbose

  # Hold the other nets before global routing too, which would else rip up
  # the wires of nets beside the new cells
  set held {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched [$net getName]]} continue
    set special [odb::dbSWire_create $net ROUTED]
    $::shapes begin $wire
    while {[$::shapes next $::shape]} {
      if {[$::shape isVia]} {
        set via [$::shape getTechVia]
        if {$via eq "NULL"} {
          set via [$::shape getVia]
        }
        odb::dbSBox_create $special $via {*}[$::shape getViaXY] NONE
      } else {
        set box [$::shape getBox]
        odb::dbSBox_create $special [$::shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    lappend held $net $wire $special
  }
  puts "ECO: [expr {[llength $held] / 3}] nets held as special wires"
  global_route -end_incremental
  detailed_route -output_drc $::build/eco_drc.rpt -bottom_routing_layer $::route_bottom_layer \
    -top_routing_layer $::route_top_layer -verbose 1
  foreach {net wire special} $held {
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wire attach $net
  }
  set violations [route_violations $::build/eco_drc.rpt]
  set antennas [check_antennas -report_file $::build/eco_antenna.rpt]
  puts "ECO: round $round leaves $violations violations, $antennas antenna violations"
  if {$violations || $antennas} {
    error "the ECO's routing left $violations violations and $antennas antenna violations"
  }
}

# Save the stage, then extract it and time it on the extraction. The save
# comes first, because extraction drops the router's patches.
proc save_and_extract {round} {
  save_stage final
  extract_parasitics -ext_model_file [file join [kit_dir] rcx_patterns.rules]
  write_spef $::build/final.spef
  foreach corner $::corners {
    read_spef -corner $corner $::build/final.spef
  }
  puts [setup_summary "ECO round $round"]
  puts [join [hold_summary "ECO round $round"] \n]
}

# Round 1: repair slew and load on the placement's estimates, then place,
# route and extract. Timing waits for the extracted wires, because on the
# estimates repair took the new cells down to x1 and added 39 buffers for a
# path that met its margin once routed.
estimate_parasitics -placement
repair_eco $eco_estimate_margin 0
set routed [touched_nets]
place_new_cells $routed [new_cells]
route_touched $routed 1
save_and_extract 1

# Later rounds: repair on the extracted wires. Only the cells that this
# repair adds or resizes are placed, and only their nets routed again.
set rounds 1
for {set round 2} {$round <= 4} {incr round} {
  set before [new_masters]
  global_route -start_incremental
  repair_eco 0 1
  set changed {}
  foreach inst [new_cells] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  if {![llength $changed]} {
    puts "ECO: round $round finds nothing to repair"
    break
  }
  remove_fillers
  set touched [cell_nets $changed]
  set routed [dict merge $routed $touched]
  place_new_cells $touched $changed
  route_touched $touched $round
  save_and_extract $round
  set rounds $round
}
if {$round > 4} {
  error "the ECO still needed repair after four rounds"
}

# Write the added cells and the routed nets for the record
set channel [open $build/eco_changes.txt w]
foreach inst [new_cells] {
  puts $channel "cell [$inst getName] [[$inst getMaster] getName]"
}
foreach name [lsort [dict keys $routed]] {
  puts $channel "net $name"
}
close $channel
puts [join [cell_mix] \n]
puts [join [repair_shares] \n]
puts "ECO: $rounds rounds, [llength [new_cells]] cells added, [dict size $routed] nets routed again"
puts "ECO: [expr {[clock seconds] - $start}] s"

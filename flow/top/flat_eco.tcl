# huchen_vrs flat hold ECO

source flow/top/setup.tcl
set start [clock seconds]
set corners $repair_corners
open_stage $build/eco.odb $flow_sdc
read_tile_views
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build/eco.spef
}

# Return the early (min) or late (max) data arrival at a pin in one corner
proc data_arrival {pin corner side} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
  set times {}
  foreach {match early late} [regexp -all -inline {[rf] (-?[0-9.]+):(-?[0-9.]+)} $text] {
    lappend times [expr {$side eq "min" ? $early : $late}]
  }
  if {![llength $times]} {
    error "no data arrival at $pin: $text"
  }
  return [tcl::mathfunc::$side {*}$times]
}

# Delay a tile input pin by at least need ps at FF, at the least cost in
# setup at SS: the lone buffer that drives the pin is resized, or else a hold
# cell is put in front of the pin. Return the nets to route again.
proc delay_tile_pin {pin need} {
  set net [get_nets -of_objects [get_pins $pin]]
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set fast [data_arrival $pin FF min]
  set slow [data_arrival $pin SS max]

  # Choose among the buffers' sizes and thresholds, or the hold cells
  set inst ""
  if {[llength $drivers] == 1 && [llength $loads] == 1} {
    set inst [get_cells -of_objects $drivers]
    set original [get_property $inst ref_name]
    if {![string match BUF* $original]} {
      set inst ""
    }
  }

  # Free a port buffer that an earlier round fixed
  if {$inst ne ""} {
    unset_dont_touch $inst
  }
  if {$inst eq ""} {
    unset_dont_use $::hold_cells
    set inst [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_SL -load_pins [get_pins $pin] \
      -buffer_name hold_flat -net_name hold_flat]
    set_dont_use $::hold_cells
    set inst [get_cells [$inst getName]]
    set original HB1xp67_ASAP7_75t_SL
    set candidates [get_lib_cells $::hold_cells]
  } else {
    set candidates [get_lib_cells */BUFx*_ASAP7_75t_*]
  }
  set best ""
  set best_cost 0
  foreach cell $candidates {
    set name [get_name $cell]
    set barred 0
    foreach pattern $::dont_use {
      if {[string match $pattern $name] && ![string match HB* $name]} {
        set barred 1
      }
    }
    if {$barred} continue
    replace_cell $inst $name
    set gain [expr {[data_arrival $pin FF min] - $fast}]
    set cost [expr {[data_arrival $pin SS max] - $slow}]
    if {$gain >= $need && ($best eq "" || $cost < $best_cost)} {
      set best $name
      set best_gain $gain
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no cell delays $pin by $need ps at FF"
  }
  replace_cell $inst $best
  set_dont_touch $inst
  puts [format "Flat ECO: %s from %s to %s, %+.2f ps at FF (%.2f needed), %+.2f ps at SS" [get_full_name $inst] \
    $original $best $best_gain $need [expr {[data_arrival $pin SS max] - $slow}]]
  set nets {}
  foreach cell_pin [get_pins -of_objects $inst] {
    set cell_net [get_nets -quiet -of_objects $cell_pin]
    if {[llength $cell_net]} {
      lappend nets [get_full_name $cell_net]
    }
  }
  return $nets
}

# Read the tile input pins that flat timing of the ECO stage finds short of
# hold at FF in any mode, with the most delay that each needs
set needs [dict create]
foreach mode {func capture shift} {
  set channel [open $build/flat_edits_$mode.tsv]
  foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
    lassign [split $line \t] pin need
    if {![dict exists $needs $pin] || $need > [dict get $needs $pin]} {
      dict set needs $pin $need
    }
  }
  close $channel
}
puts "Flat ECO: [dict size $needs] tile input pins short of hold in flat timing"

# Keep the ECO stage as it is when no pin is short
if {![dict size $needs]} {
  puts "Flat ECO: nothing to mend, so the ECO stage is saved as the final stage unchanged"
  save_stage final
  puts "Flat ECO: [expr {[clock seconds] - $start}] s"
  exit
}

# Note each cell's master, to find what the round resizes or adds
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Slow each short pin by the least delay that covers its need
remove_fillers
global_route -start_incremental
set touched [dict create]
foreach pin [lsort [dict keys $needs]] {
  foreach net [delay_tile_pin $pin [dict get $needs $pin]] {
    dict set touched $net 1
  }
}

# Legalize the new and resized cells with every other cell locked
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# Route the touched nets again, and nothing else
puts "Flat ECO: [dict size $touched] nets to route again"
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $build/flat_eco_drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -verbose 1
set violations [route_violations $build/flat_eco_drc.rpt]
set antennas [check_antennas -report_file $build/flat_eco_antenna.rpt]
puts "Flat ECO: $violations violations, $antennas antenna violations"
if {$violations || $antennas} {
  error "the flat ECO's routing left $violations violations and $antennas antenna violations"
}

puts [join [cell_mix] \n]
puts [join [repair_shares] \n]
save_stage final
puts "Flat ECO: [expr {[clock seconds] - $start}] s"

# Tile floorplan and scan check

# Targets of the specification's Floorplan and Scan sections. The start may
# lie up to half a point off 54%, since the core's side is a whole number of
# rows. The placed utilization may rise above the start by taps, port buffers
# and repair, up to a ceiling that leaves room for the clock tree and routing.
set target(utilization) 0.54
set target(utilization_tolerance) 0.005
set target(placed_utilization) 0.70
set target(top_layer) M6
set target(supply_pin_layer) M6
set target(chains) 4
set target(chain_limit) 1200
set target(free_tracks) 1
set target(sides) {
  tbuf_*      north {M3 M5} 0.0 1.0
  shd_*       west  {M4 M6} 0.5 1.0
  blk_*       south {M3 M5} 0.0 1.0
  evt_*       south {M3 M5} 0.0 1.0
  clk         south {M3 M5} 0.0 1.0
  rst_n       south {M3 M5} 0.0 1.0
  test_mode   south {M3 M5} 0.0 1.0
  scan_*      south {M3 M5} 0.0 1.0
}

# Spare cells of the specification's Spare cells section
set target(spare_kit) {NAND2x2 3 NOR2x2 3 AOI22x1 2 OAI22x1 2 AO22x2 3 INVx2 2 BUFx2 2}
set target(spare_reach) 10
set target(spare_clusters) {
  fetch       {registers u_block_fetch.}        3
  elect       {registers u_group_elect.}        3
  issue       {registers u_request_issue.}      3
  table_west  {registers u_group_table. west}   3
  table_east  {registers u_group_table. east}   3
  write_west  {registers u_writeback. west}     3
  write_east  {registers u_writeback. east}     3
}

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc layer_level {name} {
  [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

# Read the flow's settings and the placed design
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/vrs_tile/place.def"}]
set start_def [expr {[info exists ::env(CHECK_START_DEF)] ? $::env(CHECK_START_DEF) : [file join [file dirname $def] floorplan.def]}]
puts "Checking $def and $start_def against the tile's floorplan and scan targets"
source flow/tile/setup.tcl
foreach file [kit_lef] {
  read_lef $file
}
read_def $def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Measure the starting utilization on the floorplan in a database of its own:
# every cell but taps and fill, with the flops already swapped for their scan
# twins, over the core
if {![file exists $start_def]} {
  puts "FAIL outline:start_utilization: no floorplan DEF $start_def"
  exit 1
}
set start_db [odb::dbDatabase_create]
foreach file [kit_lef] {
  odb::read_lef $start_db $file
}
set start_block [[odb::read_def [$start_db getTech] $start_def] getBlock]
set start_area 0.0
set start_cells 0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP_PRE ENDCAP_POST}} continue
  set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr start_cells
}
set start_core [$start_block getCoreArea]
set start [expr {$start_area / ([um [$start_core dx]] * [um [$start_core dy]])}]
verdict outline:start_utilization [expr {$start_cells > 0 && abs($start - $target(utilization)) <= $target(utilization_tolerance)}] \
  [format "%d cells of %.1f um2 in a %.3f x %.3f um core start at %.2f%%, target %.0f%%" \
    $start_cells $start_area [um [$start_core dx]] [um [$start_core dy]] [expr {100 * $start}] [expr {100 * $target(utilization)}]]

# Compare the flow's settings with the targets
set top_signal [lindex [split $signal_layers -] end]
set top_clock [lindex [split $clock_layers -] end]
verdict settings:routing_layers \
  [expr {[layer_level $top_signal] <= [layer_level $target(top_layer)] && [layer_level $top_clock] <= [layer_level $target(top_layer)]}] \
  "signals $signal_layers, clock $clock_layers"
verdict settings:supply_pins [expr {$supply_pin_layer eq $target(supply_pin_layer)}] "supply pins on $supply_pin_layer"
verdict settings:chains [expr {$scan_chains == $target(chains) && $scan_chain_limit <= $target(chain_limit)}] \
  "$scan_chains chains of at most $scan_chain_limit"

# Check the outline and the utilization
set die [$block getDieArea]
set core [$block getCoreArea]
verdict outline:square [expr {[$die dx] == [$die dy] && [$core dx] == [$core dy]}] \
  [format "die %.3f x %.3f um, core %.3f x %.3f um" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
verdict outline:utilization [expr {$placed >= $target(utilization) && $placed <= $target(placed_utilization)}] \
  [format "%.1f%% placed, between %.0f%% and %.0f%%" [expr {100 * $placed}] [expr {100 * $target(utilization)}] [expr {100 * $target(placed_utilization)}]]
set unplaced [expr {[llength [$block getInsts]] - [llength [lsearch -all [lmap inst [$block getInsts] { $inst isPlaced }] 1]]}]
verdict outline:placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# Check each port's side, layer and place along its edge
proc pin_edge {box die} {
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
set misplaced {}
set pins {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr ports
  set name [$bterm getName]
  set rule {}
  foreach {pattern edge layers from to} $target(sides) {
    if {[string match $pattern $name]} {
      set rule [list $edge $layers $from $to]
      break
    }
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || ![llength $rule]} {
    lappend misplaced "$name ([llength $bpins] pins)"
    continue
  }
  lassign $rule edge layers from to
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set side [pin_edge $box $die]
  if {$side in {north south}} {
    set along [expr {double([$box xMin] + [$box xMax]) / 2}]
    set share [expr {($along - [$die xMin]) / [$die dx]}]
  } else {
    set along [expr {double([$box yMin] + [$box yMax]) / 2}]
    set share [expr {($along - [$die yMin]) / [$die dy]}]
  }
  if {$side ne $edge || $layer ni $layers || $share < $from || $share > $to} {
    lappend misplaced [format "%s (%s %s at %.2f)" $name $side $layer $share]
  }
  lappend pins [list $side $layer $along $name]
}
verdict pins:sides [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] off target: [lrange $misplaced 0 5]" : "$ports ports on their edges and layers"}]

# Check that pins on one layer of one edge leave free tracks between them
set crowded {}
foreach edge {north south west east} {
  foreach layer {M3 M4 M5 M6} {
    set places [lsort -real [lmap pin [lsearch -all -inline -index 0 [lsearch -all -inline -index 1 $pins $layer] $edge] { lindex $pin 2 }]]
    set pitch [[$tech findLayer $layer] getPitch]
    set least [expr {($target(free_tracks) + 1) * $pitch}]
    for {set i 1} {$i < [llength $places]} {incr i} {
      if {[lindex $places $i] - [lindex $places [expr {$i - 1}]] < $least} {
        lappend crowded [format "%s %s at %.3f um" $edge $layer [um [lindex $places $i]]]
      }
    }
  }
}
verdict pins:pitch [expr {![llength $crowded]}] \
  [expr {[llength $crowded] ? "[llength $crowded] pins closer than $target(free_tracks) free track: [lrange $crowded 0 3]" : "at least $target(free_tracks) free track between pins of a layer"}]

# Check that the tile-buffer pins follow the data: pixel p's tags, write data
# and enable lie west of pixel p+1's, and the hand-off order file agrees
set north [lmap pin [lsort -real -index 2 [lsearch -all -inline -index 0 $pins north]] { lindex $pin 3 }]
set last_pixel -1
set disorder {}
foreach name $north {
  set pixel ""
  if {[regexp {^tbuf_rd_data\[(\d+)\]$} $name -> bit]} { set pixel [expr {$bit / 16}] }
  if {[regexp {^tbuf_wr_data\[(\d+)\]$} $name -> bit]} { set pixel [expr {$bit / 32}] }
  if {[regexp {^tbuf_wr_en\[(\d+)\]$} $name -> bit]} { set pixel $bit }
  if {$pixel eq ""} continue
  if {$pixel < $last_pixel} {
    lappend disorder $name
  }
  set last_pixel $pixel
}
verdict pins:tbuf_order [expr {![llength $disorder]}] \
  [expr {[llength $disorder] ? "pixels out of order at [lrange $disorder 0 3]" : "[llength $north] pins grouped by pixel from west to east"}]
set order_file [file join [file dirname $def] tbuf_pin_order.txt]
if {[file exists $order_file]} {
  set channel [open $order_file]
  set listed {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\d+\t(\S+)\t} $line -> name]} { lappend listed $name }
  }
  close $channel
  verdict pins:order_file [expr {$listed eq $north}] "$order_file lists [llength $listed] pins"
} else {
  verdict pins:order_file 0 "$order_file is missing"
}

# Check that no wire or pin lies above the top layer and that the supply pins are straps
set high {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set layer [$sbox getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_level $target(top_layer)]} {
          lappend high "[$net getName] [$layer getName]"
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    $decoder begin [$net getWire]
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_level $target(top_layer)]} {
        lappend high "[$net getName] [$layer getName]"
        break
      }
    }
  }
}
verdict layers:wires [expr {![llength $high]}] "[llength $high] shapes above $target(top_layer)"
set supply {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr supply "[$bterm getName] [[$box getTechLayer] getName]"
    }
  }
}
set layers [lsort -unique [lmap key [dict keys $supply] { lindex $key 1 }]]
verdict layers:supply_pins [expr {$layers eq [list $target(supply_pin_layer)] && [dict size $supply] == 2}] \
  "[dict size $supply] supply pin sets on [join $layers {, }]"

# Check that the tile-buffer port registers lie in the north band
proc is_flop {inst} {
  regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]
}
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}
proc port_flops {pattern} {
  set found [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set upstream [expr {[$bterm getIoType] eq "OUTPUT"}]
    set nets [list [$bterm getNet]]
    for {set level 0} {$level < 6 && [llength $nets]} {incr level} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {$upstream != [$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          if {[is_flop $inst]} {
            dict set found [$inst getName] $inst
          } elseif {[is_repeater $inst]} {
            foreach other [$inst getITerms] {
              if {[$other getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL" && [$other isOutputSignal] != $upstream} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  dict values $found
}
set region [$block findRegion north_band]
if {$region eq "NULL"} {
  verdict band:region 0 "no north_band region"
} else {
  set box [lindex [$region getBoundaries] 0]
  set band_ok [expr {[$box yMax] == [$core yMax] && [$box xMin] == [$core xMin] && [$box xMax] == [$core xMax]}]
  set outside 0
  set flops [port_flops tbuf_*]
  foreach inst $flops {
    lassign [$inst getLocation] x y
    if {$y < [$box yMin]} { incr outside }
  }
  verdict band:region [expr {$band_ok && !$outside && [llength $flops]}] \
    [format "%d tile-buffer port flops, %d below the band of %.2f um along the north edge" [llength $flops] $outside [um [$box getDY]]]
}

# Trace every chain from scan_in[k] to scan_out[k] through buffers and inverters
proc scan_targets {net chain} {
  set targets {}
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend targets [$bterm getName] }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend targets $inst
        } elseif {[is_repeater $inst]} {
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend next [$other getNet] }
          }
        }
      }
    }
    set nets $next
  }
  return $targets
}
set flops {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} { lappend flops $inst }
}
set plain [llength [lsearch -all -inline -not [lmap inst $flops { [$inst getMaster] getName }] SDFH*]]
verdict scan:flops [expr {$plain == 0}] "[llength $flops] flops, $plain without scan"
set chained [dict create]
set lengths {}
set broken {}
for {set chain 0} {$chain < $target(chains)} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend broken "chain $chain has no scan_in"
    continue
  }
  set net [$bterm getNet]
  set length 0
  while 1 {
    set targets [scan_targets $net $chain]
    set inputs [lsearch -all -inline -not $targets scan_out*]
    if {[llength $inputs] == 1} {
      set flop [lindex $inputs 0]
      if {[dict exists $chained [$flop getName]]} {
        lappend broken "chain $chain meets [$flop getName] twice"
        break
      }
      dict set chained [$flop getName] $chain
      incr length
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend broken "chain $chain ends at [$flop getName] with nothing on QN"
        break
      }
    } elseif {![llength $inputs] && $targets eq [list scan_out\[$chain\]]} {
      break
    } else {
      lappend broken "chain $chain forks or stops after $length flops: [llength $inputs] scan inputs, ports {[lsearch -all -inline $targets scan_out*]}"
      break
    }
  }
  lappend lengths $length
}
verdict scan:chains [expr {![llength $broken]}] \
  [expr {[llength $broken] ? [join $broken {; }] : "$target(chains) chains from scan_in to scan_out"}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict scan:lengths [expr {$longest <= $target(chain_limit) && $longest - $shortest <= 1}] \
  "lengths [join $lengths {, }], at most $target(chain_limit), balanced to one flop"
verdict scan:coverage [expr {[dict size $chained] == [llength $flops]}] "[dict size $chained] of [llength $flops] flops on a chain"

# Check that scan_en and test_mode reach only flops and clock gates, through buffers alone
proc control_loads {port} {
  set reached {}
  set logic {}
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set nets [expr {$net eq "NULL" ? {} : [list [list $net 0]]}]
  while {[llength $nets]} {
    set next {}
    foreach entry $nets {
      lassign $entry net inversions
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(CK)?INV|^BUF|^HB} $master]} {
          set count [expr {$inversions + [regexp {^(CK)?INV} $master]}]
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend next [list [$other getNet] $count] }
          }
        } elseif {[regexp {^(SDFH|ICG)} $master] && [[$iterm getMTerm] getName] eq "SE" && $inversions % 2 == 0} {
          lappend reached $inst
        } else {
          lappend logic "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set nets $next
  }
  list $reached $logic
}
lassign [control_loads scan_en] reached logic
set enabled [llength [lsearch -all [lmap inst $reached { is_flop $inst }] 1]]
verdict scan:enable [expr {![llength $logic] && $enabled == [llength $flops]}] \
  "scan_en reaches $enabled of [llength $flops] flops and [expr {[llength $reached] - $enabled}] clock gates, [llength $logic] other pins"
lassign [control_loads test_mode] reached logic
verdict scan:test_mode [expr {![llength $logic]}] "test_mode reaches [llength $reached] test enables, [llength $logic] other pins"

# Check the spare clusters
source scripts/check_spares.tcl
check_spares

if {$failures} {
  puts "Tile floorplan check: $failures failed"
  exit 1
}
puts "Tile floorplan check: all passed"
exit 0

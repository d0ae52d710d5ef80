# Top floorplan check

# Targets of the architecture's floorplan and power notes
set target(max_channel) 12.0
set target(orientations) {R0 R0 MY MY MX MX R180 R180}
set target(top_layer) M7
set target(power_layers) {M8 M9}
set target(tile_top_layer) M6
set target(tbuf_layers) {M3 M5}
set target(min_tracks) 2
set target(west_ports) {desc_* s_axi_* scan_in* scan_out* clk rst_n axi_rst_n axi_clk_en test_mode scan_en}

# Spare cells of the specification's Spare cells section
set target(spare_kit) {NAND2x2 3 NOR2x2 3 AOI22x1 2 OAI22x1 2 AO22x2 3 INVx2 2 BUFx2 2}
set target(spare_reach) 10
set target(spare_clusters) {
  descriptor  {registers u_desc_in.}   4
  west_end    {spine u_desc_in.}       4
  spine_60    {spine 60}               2
  spine_100   {spine 100}              2
  spine_140   {spine 140}              2
  spine_180   {spine 180}              2
  spine_220   {spine 220}              2
  spine_260   {spine 260}              2
  spine_300   {spine 300}              2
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

# Return the centre and layer of a port's first pin shape
proc pin_shape {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [[$box getTechLayer] getName]
}

# Return the die edge that a pin shape touches, or none
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return none
}

# Return the centre of an instance pin and its layer
proc iterm_shape {iterm} {
  set box [$iterm getBBox]
  set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $layer
}

# Read the flow's settings and the layout
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/huchen_vrs/place.def"}]
puts "Checking $def against the top's floorplan targets"
source flow/top/setup.tcl
foreach file [kit_lef] {
  read_lef $file
}
read_lef $tile_lef
read_def $def
set block [ord::get_db_block]
set die [$block getDieArea]

# Tiles: placed, fixed, oriented, and in the 2x4 array
set boxes {}
for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_tile$index]
  if {$inst eq "NULL"} {
    verdict tiles:u_tile$index 0 "missing"
    continue
  }
  set box [$inst getBBox]
  lappend boxes $index $box
  set orientation [$inst getOrient]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  verdict tiles:u_tile$index [expr {[[$inst getMaster] getName] eq $tile && $fixed \
    && $orientation eq [lindex $target(orientations) $index]}] \
    "[[$inst getMaster] getName] [$inst getPlacementStatus] $orientation at [um [$box xMin]] [um [$box yMin]]"
}
if {[llength $boxes] != 16} {
  puts "Top floorplan check: tiles missing, nothing more checked"
  exit 1
}
set box [dict create {*}$boxes]

# Sites and rows: every tile origin on the placement grid
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set origin_x [lindex [$row getOrigin] 0]
set origin_y [lindex [$row getOrigin] 1]
set off_grid {}
dict for {index tile_box} $box {
  if {([$tile_box xMin] - $origin_x) % $site_width || ([$tile_box yMin] - $origin_y) % $row_height} {
    lappend off_grid u_tile$index
  }
}
verdict tiles:grid [expr {![llength $off_grid]}] "[expr {8 - [llength $off_grid]}] of 8 tiles on the site grid $off_grid"

# Array: tiles 0 to 3 west to east in the north row, 4 to 7 below them
set aligned 1
for {set index 0} {$index < 8} {incr index} {
  set column [expr {$index % 4}]
  set same_column [dict get $box [expr {$index < 4 ? $index + 4 : $index - 4}]]
  if {[[dict get $box $index] xMin] != [$same_column xMin]} { set aligned 0 }
  if {$column && [[dict get $box $index] xMin] <= [[dict get $box [expr {$index - 1}]] xMax]} { set aligned 0 }
  if {$index < 4 && [[dict get $box $index] yMin] <= [[dict get $box [expr {$index + 4}]] yMax]} { set aligned 0 }
}
verdict tiles:array $aligned "tiles 0 to 3 north and 4 to 7 south, in columns west to east"

# Channels: the gaps, the spine and the four edge strips, none over the limit
set channels [dict create \
  west [expr {[[dict get $box 0] xMin] - [$die xMin]}] \
  east [expr {[$die xMax] - [[dict get $box 3] xMax]}] \
  north [expr {[$die yMax] - [[dict get $box 0] yMax]}] \
  south [expr {[[dict get $box 4] yMin] - [$die yMin]}] \
  spine [expr {[[dict get $box 0] yMin] - [[dict get $box 4] yMax]}]]
foreach {left right} {0 1 1 2 2 3 4 5 5 6 6 7} {
  dict set channels gap_$left$right [expr {[[dict get $box $right] xMin] - [[dict get $box $left] xMax]}]
}
dict for {name width} $channels {
  verdict channel:$name [expr {$width > 0 && [um $width] <= $target(max_channel)}] [format "%.3f um" [um $width]]
}
set edge [dict get $channels west]
set gap [dict get $channels gap_01]
set even [expr {[llength [lsort -unique [lmap name {west east north south} { dict get $channels $name }]]] == 1
  && [llength [lsort -unique [lmap name {gap_01 gap_12 gap_23 gap_45 gap_56 gap_67} { dict get $channels $name }]]] == 1}]
set tile_width [[dict get $box 0] getDX]
set tile_height [[dict get $box 0] getDY]
set width [expr {4 * $tile_width + 3 * $gap + 2 * $edge}]
set height [expr {2 * $tile_height + [dict get $channels spine] + 2 * $edge}]
verdict channel:die [expr {$even && $width == [$die dx] && $height == [$die dy]}] \
  [format "die %.3f x %.3f um is 4S+3c+2e x 2S+s+2e with S %.3f, c %.3f, s %.3f, e %.3f" \
    [um [$die dx]] [um [$die dy]] [um $tile_width] [um $gap] [um [dict get $channels spine]] [um $edge]]

# Tile edges: tile-buffer pins on the die side, shader pins toward the die's side edge
for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_tile$index]
  set tile_box [dict get $box $index]
  set north [expr {$index < 4}]
  set west [expr {$index % 4 < 2}]
  set tbuf_bad 0
  set shd_bad 0
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[string match tbuf_* $name]} {
      lassign [iterm_shape $iterm] x y
      if {$north ? $y < [$tile_box yMax] - $row_height : $y > [$tile_box yMin] + $row_height} { incr tbuf_bad }
    } elseif {[string match shd_* $name]} {
      lassign [iterm_shape $iterm] x y
      set centre_x [expr {([$tile_box xMin] + [$tile_box xMax]) / 2}]
      set centre_y [expr {([$tile_box yMin] + [$tile_box yMax]) / 2}]
      if {($west ? $x > $centre_x : $x < $centre_x) || ($north ? $y < $centre_y : $y > $centre_y)} { incr shd_bad }
    }
  }
  verdict edges:u_tile$index [expr {!$tbuf_bad && !$shd_bad}] \
    "$tbuf_bad tile-buffer pins off the [expr {$north ? "north" : "south"}] edge, $shd_bad shader pins off the [expr {$west ? "west" : "east"}] side of the outer half"
}

# Top pins: side, span and order for each group, and layers for all
set by_edge [dict create]
set wrong_layer {}
set wrong_direction {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![llength [$bterm getBPins]]} {
    verdict pins:$name 0 "no pin"
    continue
  }
  lassign [pin_shape $bterm] x y layer
  set edge_name [pin_edge $bterm]
  dict lappend by_edge $edge_name [list $name $x $y $layer]
  if {[layer_level $layer] < [layer_level M2] || [layer_level $layer] > [layer_level $target(top_layer)]} {
    lappend wrong_layer $name
  }
  set direction [[[ord::get_db_tech] findLayer $layer] getDirection]
  if {($edge_name in {north south}) != ($direction eq "VERTICAL")} {
    lappend wrong_direction $name
  }
}
verdict pins:layers [expr {![llength $wrong_layer]}] "[llength $wrong_layer] pins outside M2 to $target(top_layer) [lrange $wrong_layer 0 4]"
verdict pins:direction [expr {![llength $wrong_direction]}] "[llength $wrong_direction] pins across their layer's direction [lrange $wrong_direction 0 4]"
verdict pins:edges [expr {![dict exists $by_edge none]}] \
  "[expr {[dict exists $by_edge none] ? [llength [dict get $by_edge none]] : 0}] pins off the die edge"

# Return the pins on an edge whose ports match the patterns
proc edge_pins {edge_name patterns} {
  set found {}
  if {![dict exists $::by_edge $edge_name]} { return {} }
  foreach pin [dict get $::by_edge $edge_name] {
    foreach pattern $patterns {
      if {[string match $pattern [lindex $pin 0]]} {
        lappend found $pin
        break
      }
    }
  }
  return $found
}

# Tile-buffer pins: next to their tile on its die edge, in the tile's order and on its layers
for {set index 0} {$index < 8} {incr index} {
  set edge_name [expr {$index < 4 ? "north" : "south"}]
  set tile_box [dict get $box $index]
  set inst [$block findInst u_tile$index]
  set pins [edge_pins $edge_name tbuf${index}_*]
  set expected [llength [lsearch -all -inline -glob [lmap iterm [$inst getITerms] { [$iterm getMTerm] getName }] tbuf_*]]
  set outside 0
  set layer_changed 0
  set tile_order {}
  foreach pin $pins {
    lassign $pin name x y layer
    if {$x < [$tile_box xMin] || $x > [$tile_box xMax]} { incr outside }
    regsub "^tbuf${index}_" $name tbuf_ tile_pin
    lassign [iterm_shape [$inst findITerm $tile_pin]] tile_x tile_y tile_layer
    if {$tile_layer ne $layer || $layer ni $target(tbuf_layers)} { incr layer_changed }
    lappend tile_order [list $tile_x $name]
  }
  set top_order [lmap pin [lsort -integer -index 1 $pins] { lindex $pin 0 }]
  set tile_order [lmap pin [lsort -integer -index 0 $tile_order] { lindex $pin 1 }]
  verdict pins:tbuf$index [expr {[llength $pins] == $expected && !$outside && !$layer_changed && $top_order eq $tile_order}] \
    "[llength $pins] of $expected on the $edge_name edge, $outside outside the tile's span, $layer_changed off the tile's layer, order [expr {$top_order eq $tile_order ? "as the tile's" : "differs from the tile's"}]"
}

# Shader pins: on the tile's side edge, in the tile's half of it
set middle [expr {([[dict get $box 4] yMax] + [[dict get $box 0] yMin]) / 2}]
for {set index 0} {$index < 8} {incr index} {
  set edge_name [expr {$index % 4 < 2 ? "west" : "east"}]
  set count [llength [get_ports shd${index}_*]]
  set pins [edge_pins $edge_name shd${index}_*]
  set wrong_half 0
  foreach pin $pins {
    set y [lindex $pin 2]
    if {$index < 4 ? $y < $middle : $y > $middle} { incr wrong_half }
  }
  verdict pins:shd$index [expr {[llength $pins] == $count && !$wrong_half}] \
    "[llength $pins] of $count on the $edge_name edge, $wrong_half in the other row's half"
}

# Descriptor, AXI4-Lite, scan and control pins: west edge, from the middle of tile 4 to the middle of tile 0
set low [expr {([[dict get $box 4] yMin] + [[dict get $box 4] yMax]) / 2}]
set high [expr {([[dict get $box 0] yMin] + [[dict get $box 0] yMax]) / 2}]
set count 0
foreach pattern $target(west_ports) {
  incr count [llength [get_ports $pattern]]
}
set pins [edge_pins west $target(west_ports)]
set outside [llength [lmap pin $pins { expr {[lindex $pin 2] < $low || [lindex $pin 2] > $high ? 1 : [continue]} }]]
verdict pins:control [expr {[llength $pins] == $count && !$outside}] \
  "[llength $pins] of $count on the west edge, $outside outside [um $low] to [um $high] um"

# Pitch: pins on one edge and layer at least the given number of tracks apart
dict for {edge_name pins} $by_edge {
  if {$edge_name eq "none"} continue
  set along_index [expr {$edge_name in {north south} ? 1 : 2}]
  set by_layer [dict create]
  foreach pin $pins {
    dict lappend by_layer [lindex $pin 3] [lindex $pin $along_index]
  }
  dict for {layer positions} $by_layer {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [expr {$edge_name in {north south} ? [$grid getGridX] : [$grid getGridY]}]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set positions [lsort -integer $positions]
    set closest inf
    foreach a [lrange $positions 0 end-1] b [lrange $positions 1 end] {
      set closest [expr {min($closest, $b - $a)}]
    }
    if {$closest eq "inf"} continue
    verdict pitch:$edge_name:$layer [expr {$closest >= $target(min_tracks) * $pitch}] \
      "[llength $positions] pins, closest [um $closest] um apart, [expr {$target(min_tracks) * [um $pitch]}] um needed"
  }
}

# Routing layers: the tile keeps below M7, and M8 and M9 carry only supply
set tile_master [[ord::get_db] findMaster $tile]
set highest 0
foreach mterm [$tile_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] ne "NULL"} {
        set highest [expr {max($highest, [[$shape getTechLayer] getRoutingLevel])}]
      }
    }
  }
}
foreach shape [$tile_master getObstructions] {
  if {[$shape getTechLayer] ne "NULL"} {
    set highest [expr {max($highest, [[$shape getTechLayer] getRoutingLevel])}]
  }
}
verdict layers:tile [expr {$highest <= [layer_level $target(tile_top_layer)]}] \
  "the tile's pins and obstructions reach routing level $highest, $target(tile_top_layer) is [layer_level $target(tile_top_layer)]"
set signal_above {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_level $target(top_layer)]} {
      lappend signal_above [$net getName]
      break
    }
  }
}
verdict layers:signal [expr {![llength $signal_above]}] "[llength $signal_above] signal nets above $target(top_layer) [lrange $signal_above 0 4]"

# Supply: straps of both nets on M7, M8 and M9, and both nets on M7 over every side channel
set straps [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    verdict supply:$net_name 0 "no net"
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      dict lappend straps $net_name,[[$shape getTechLayer] getName] [list [$shape xMin] [$shape xMax]]
    }
  }
  foreach layer [concat M7 $target(power_layers)] {
    verdict supply:$net_name:$layer [dict exists $straps $net_name,$layer] \
      "[expr {[dict exists $straps $net_name,$layer] ? [llength [dict get $straps $net_name,$layer]] : 0}] straps"
  }
}
set halo [expr {round($tile_halo * [$block getDbUnitsPerMicron])}]
set spans [list west_strip [$die xMin] [expr {[[dict get $box 0] xMin] - $halo}] \
  east_strip [expr {[[dict get $box 3] xMax] + $halo}] [$die xMax]]
foreach {left right} {0 1 1 2 2 3} {
  lappend spans gap_$left$right [expr {[[dict get $box $left] xMax] + $halo}] [expr {[[dict get $box $right] xMin] - $halo}]
}
foreach {name x0 x1} $spans {
  set held {}
  foreach net_name {VDD VSS} {
    if {![dict exists $straps $net_name,M7]} continue
    foreach span [dict get $straps $net_name,M7] {
      if {[lindex $span 0] >= $x0 && [lindex $span 1] <= $x1} {
        lappend held $net_name
        break
      }
    }
  }
  verdict supply:$name [expr {[llength $held] == 2}] "M7 straps of [join [lsort -unique $held] { and }] within the rows"
}

# Check the spare clusters
source scripts/check_spares.tcl
check_spares

if {$failures} {
  puts "Top floorplan check: $failures failed"
  exit 1
}
puts "Top floorplan check: all passed"
exit 0

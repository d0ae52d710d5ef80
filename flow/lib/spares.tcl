# Spare cells

# One kit: cell and count; a TIELOx1 ties every input of the kit low
set spare_kit {NAND2x2 3 NOR2x2 3 AOI22x1 2 OAI22x1 2 AO22x2 3 INVx2 2 BUFx2 2}
set spare_suffix _ASAP7_75t_R

# Return the median place of the registers whose names start with a prefix,
# in database units, or of the half of them west or east of their median
proc register_median {prefix {half all}} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $prefix* [$inst getName]] || ![is_register $inst]} continue
    set box [$inst getBBox]
    lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {![llength $places]} {
    error "no register starts with $prefix"
  }
  set places [lsort -integer -index 0 $places]
  set middle [expr {[llength $places] / 2}]
  if {$half eq "west"} {
    set places [lrange $places 0 [expr {$middle - 1}]]
  } elseif {$half eq "east"} {
    set places [lrange $places $middle end]
  }
  set middle [expr {[llength $places] / 2}]
  list [lindex [lsort -integer [lmap place $places { lindex $place 0 }]] $middle] \
    [lindex [lsort -integer [lmap place $places { lindex $place 1 }]] $middle]
}

# Return a cluster's place in database units from its rule: the median of a
# unit's registers or of their west or east half, or a point on the spine's
# middle line, at x microns or halfway from the die's west edge to a unit
proc spare_place {rule} {
  set block [ord::get_db_block]
  lassign $rule kind what half
  switch $kind {
    registers {
      return [register_median $what [expr {$half eq "" ? "all" : $half}]]
    }
    spine {
      set spine [dict get [channel_boxes] spine]
      set y [expr {([lindex $spine 1] + [lindex $spine 3]) / 2}]
      if {[string is double -strict $what]} {
        return [list [expr {round($what * [$block getDbUnitsPerMicron])}] $y]
      }
      set x [lindex [register_median $what] 0]
      return [list [expr {([[$block getDieArea] xMin] + $x) / 2}] $y]
    }
  }
  error "spare cluster rule $rule is unknown"
}

# Insert every cluster of a plan: name, rule and kit count for each
proc insert_spares {plan reach} {
  set count 0
  foreach {name rule kits} $plan {
    lassign [spare_place $rule] x y
    incr count [llength [insert_spare_cluster $name $x $y $kits $reach]]
  }
  global_connect
  puts "Spares: $count cells in [expr {[llength $plan] / 3}] clusters"
}

# Return the free spans of the rows within reach of a place: each row's
# origin, orientation and the gaps between placed cells, blockages and halos
proc free_spans {x y reach} {
  set block [ord::get_db_block]
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lappend taken [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] left bottom
    set site [$row getSite]
    set height [$site getHeight]
    if {$bottom + $height < $y - $reach || $bottom > $y + $reach} continue
    set right [expr {$left + [$row getSiteCount] * [$site getWidth]}]
    set spans {}
    foreach box $taken {
      lassign $box x1 y1 x2 y2
      if {$y2 <= $bottom || $y1 >= $bottom + $height || $x2 <= $left || $x1 >= $right} continue
      lappend spans [list $x1 $x2]
    }
    set gaps {}
    set from $left
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x1 x2
      if {$x1 > $from} {
        lappend gaps [list $from $x1]
      }
      set from [expr {max($from, $x2)}]
    }
    if {$from < $right} {
      lappend gaps [list $from $right]
    }
    lappend rows [list $left $bottom $height [$site getWidth] [$row getOrient] $gaps]
  }
  return $rows
}

# Place a cell in the free site nearest a place, with a free site on either
# side, and take its sites from the spans
proc place_spare {inst x y reach} {
  set width [[$inst getMaster] getWidth]
  set best {}
  set index 0
  foreach row $::spare_rows {
    lassign $row left bottom height site orient gaps
    set target [expr {$x - $width / 2}]
    set gap_index 0
    foreach gap $gaps {
      lassign $gap from to
      set first [expr {$left + (($from - $left + $site - 1) / $site + 1) * $site}]
      set last [expr {$left + (($to - $left - $width) / $site - 1) * $site}]
      if {$first <= $last} {
        set place [expr {$left + ((min(max($target, $first), $last) - $left) / $site) * $site}]
        set cost [expr {abs($place + $width / 2 - $x) + abs($bottom + $height / 2 - $y)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $index $gap_index $place $bottom $orient]
        }
      }
      incr gap_index
    }
    incr index
  }
  if {![llength $best] || [lindex $best 0] > $reach} {
    error "spare cell [$inst getName]: no free site within reach"
  }
  lassign $best cost index gap_index place bottom orient
  $inst setOrient $orient
  $inst setLocation $place $bottom
  $inst setPlacementStatus LOCKED
  set row [lindex $::spare_rows $index]
  lassign [lindex $row 5 $gap_index] from to
  set gaps [lreplace [lindex $row 5] $gap_index $gap_index [list $from $place] [list [expr {$place + $width}] $to]]
  lset ::spare_rows $index 5 $gaps
}

# Insert a cluster of spare kits at a place given in database units, each
# cell within a reach given in microns. Every input is tied low through its
# kit's tie cell and every output is left open. The cells are do-not-touch
# and locked.
proc insert_spare_cluster {name x y kits reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]
  set ::spare_rows [free_spans $x $y [expr {$reach + $dbu}]]
  set cells {}
  for {set kit 0} {$kit < $kits} {incr kit} {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1$::spare_suffix] spare_${name}_tie_low$kit]
    set low [odb::dbNet_create $block spare_${name}_low$kit]
    [$tie findITerm L] connect $low
    lappend cells $tie
    set number 0
    foreach {cell count} $::spare_kit {
      set master [[ord::get_db] findMaster $cell$::spare_suffix]
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create $block $master spare_${name}_[incr number]_kit$kit]
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            [$inst findITerm [$mterm getName]] connect $low
          }
        }
        lappend cells $inst
      }
    }
    $low setDoNotTouch 1
  }
  lappend cells [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1$::spare_suffix] spare_${name}_tie_high]
  foreach inst $cells {
    place_spare $inst $x $y $reach
    $inst setDoNotTouch 1
  }
  puts [format "Spares: cluster %s of %d cells at %.1f %.1f um" $name [llength $cells] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  return $cells
}

# Spare cell check

# Hold the flow's spare settings and the placed spares to the plan in
# target(spare_kit), target(spare_clusters) and target(spare_reach): the
# cells of every cluster by kind, their places, ties and open outputs
proc check_spares {} {
  global target
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Compare the flow's settings with the plan
  set plan [lmap item $::spare_clusters { concat {*}$item }]
  set planned [lmap item $target(spare_clusters) { concat {*}$item }]
  verdict spares:settings [expr {[concat {*}$::spare_kit] eq [concat {*}$target(spare_kit)] && $plan eq $planned \
    && $::spare_reach <= $target(spare_reach)}] \
    "[expr {[llength $::spare_clusters] / 3}] clusters, reach $::spare_reach um"

  # Sort the spare cells by cluster, and every other cell by name
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(.+?)_(\d+_kit\d+|tie_low\d+|tie_high)$} [$inst getName] -> cluster]} {
      dict lappend members $cluster $inst
    } elseif {[string match spare_* [$inst getName]]} {
      dict lappend members "" $inst
    }
  }

  # Count each cluster's cells by kind against its kits
  set wrong {}
  set total 0
  set gates 0
  foreach {name rule kits} $target(spare_clusters) {
    set expected [dict create TIELOx1 $kits TIEHIx1 1]
    foreach {cell count} $target(spare_kit) {
      dict incr expected $cell [expr {$count * $kits}]
      incr gates [expr {$count * $kits}]
    }
    set found [dict create]
    foreach inst [expr {[dict exists $members $name] ? [dict get $members $name] : {}}] {
      regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] {} cell
      dict incr found $cell
      incr total
    }
    foreach cell [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
      set want [expr {[dict exists $expected $cell] ? [dict get $expected $cell] : 0}]
      set have [expr {[dict exists $found $cell] ? [dict get $found $cell] : 0}]
      if {$want != $have} {
        lappend wrong "$name $cell $have of $want"
      }
    }
  }
  set stray [expr {[dict exists $members ""] ? [llength [dict get $members ""]] : 0}]
  set planned {}
  foreach {name rule kits} $target(spare_clusters) {
    lappend planned $name
  }
  foreach cluster [dict keys $members] {
    if {$cluster ne "" && $cluster ni $planned} {
      incr stray [llength [dict get $members $cluster]]
    }
  }
  verdict spares:count [expr {![llength $wrong] && !$stray}] \
    [expr {[llength $wrong] || $stray ? "[llength $wrong] kinds off the plan [lrange $wrong 0 4], $stray cells in no planned cluster" \
      : "$total spare cells, $gates of them gates, in [expr {[llength $target(spare_clusters)] / 3}] clusters"}]

  # Measure every cell against its cluster's place, found again from this layout
  set far {}
  set loose 0
  set farthest 0.0
  foreach {name rule kits} $target(spare_clusters) {
    if {![dict exists $members $name]} continue
    lassign [spare_place $rule] x y
    foreach inst [dict get $members $name] {
      set box [$inst getBBox]
      set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y) / $dbu}]
      set farthest [expr {max($farthest, $distance)}]
      if {$distance > $target(spare_reach)} {
        lappend far [format "%s %.1f um" [$inst getName] $distance]
      }
      if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
        incr loose
      }
    }
  }
  verdict spares:places [expr {![llength $far] && !$loose}] \
    [format "farthest cell %.1f um from its cluster's place, %d beyond %.0f um %s, %d not locked" \
      $farthest [llength $far] $target(spare_reach) [lrange $far 0 3] $loose]

  # Read the pins that a metal-only edit connects, from CHECK_SPARE_EDITS
  set edited [dict create]
  if {[info exists ::env(CHECK_SPARE_EDITS)] && $::env(CHECK_SPARE_EDITS) ne ""} {
    set channel [open $::env(CHECK_SPARE_EDITS)]
    foreach line [split [read $channel] \n] {
      if {[regexp {^eco_spare_(input|output) (\S+) (\S+) (\S+)$} $line -> direction inst pin net]} {
        dict set edited $inst/$pin $net
      }
    }
    close $channel
    if {![dict size $edited]} {
      error "no spare pin in $::env(CHECK_SPARE_EDITS)"
    }
  }

  # Check that every input is on its kit's tie net and every output is open,
  # but for the pins that the edit connects, each to its own net
  set bad {}
  set rewired 0
  foreach cluster [dict keys $members] {
    foreach inst [dict get $members $cluster] {
      set kit ""
      regexp {_kit(\d+)$} [$inst getName] -> kit
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $edited [$inst getName]/$pin]} {
          if {$net eq "NULL" || [$net getName] ne [dict get $edited [$inst getName]/$pin]} {
            lappend bad "[$inst getName]/$pin"
          } else {
            incr rewired
          }
        } elseif {[$iterm isOutputSignal]} {
          if {[regexp {_tie_low(\d+)$} [$inst getName] -> tie_kit]} {
            if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_low$tie_kit"} {
              lappend bad "[$inst getName]/$pin"
            }
          } elseif {$net ne "NULL"} {
            lappend bad "[$inst getName]/$pin"
          }
        } elseif {$net eq "NULL" || [$net getName] ne "spare_${cluster}_low$kit"} {
          lappend bad "[$inst getName]/$pin"
        }
      }
    }
  }
  verdict spares:ties [expr {![llength $bad] && $rewired == [dict size $edited]}] \
    "[llength $bad] pins off their tie net, driving a net or off the edit's net [lrange $bad 0 4], $rewired of [dict size $edited] edited pins as the edit connects them"
}

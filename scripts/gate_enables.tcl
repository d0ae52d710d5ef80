# Clock gate enable slack

# Time the enable of every clock gate of a final layout at one corner, with
# its extracted wires and functional constraints, and fail on a negative slack
set level $::env(LEVEL)
set corner $::env(CORNER)
source flow/lib/kit.tcl
source flow/lib/design.tcl
foreach file [kit_lef] {
  read_lef $file
}
foreach file [kit_liberty $corner] {
  read_liberty $file
}
if {$level eq "huchen_vrs"} {
  read_lef build/vrs_tile/vrs_tile.lef
  read_liberty build/vrs_tile/vrs_tile_$corner.lib
}
read_def $::env(DEF)
set spef $::env(SPEF)
if {![file exists $spef]} {
  error "no parasitics $spef"
}
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]

# Collect the enable pins
set enables [get_pins -quiet -hierarchical */ENA]
if {[llength $enables] == 0} {
  error "no clock gate enable in $level"
}
puts "Gate enables: [llength $enables] pins of $level at $corner"

# Report the worst setup and hold over them
set failed 0
foreach {kind delay} {setup max hold min} {
  set worst ""
  set where ""
  foreach pin $enables {
    set slack [get_property $pin slack_${delay}]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where [get_full_name $pin]
    }
  }
  if {$worst eq ""} {
    puts "FAIL $kind: no enable pin is timed"
    incr failed
    continue
  }
  set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
  if {$worst < 0} {
    incr failed
  }
  puts [format "%s %s: worst %.1f ps at %s" $verdict $kind $worst $where]
}
report_checks -to $enables -path_delay max -group_path_count 1 -format full_clock_expanded
report_checks -to $enables -path_delay min -group_path_count 1 -format full_clock_expanded
if {$failed} {
  puts "Gate enables: $failed failed"
  exit 1
}
puts "Gate enables: all timed and met"

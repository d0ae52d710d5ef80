# Flat hold misses at the tiles' inputs, as edits for the top's ECO round

source flow/lib/kit.tcl

set corner FF
set mode $::env(FLAT_MODE)
set target $::env(FLAT_HOLD_TARGET)
set output $::env(FLAT_EDITS)
set inputs [list \
  top_netlist $::env(FLAT_TOP_NETLIST) \
  tile_netlist $::env(FLAT_TILE_NETLIST) \
  top_spef $::env(FLAT_TOP_SPEF) \
  tile_spef $::env(FLAT_TILE_SPEF)]

# Check that every input exists
foreach {name path} $inputs {
  if {![file exists $path]} {
    puts "FAIL flat-edits: no $name $path"
    exit 1
  }
}
puts "Flat hold edits, $mode mode at $corner, target $target ps: [join [dict values $inputs] {, }]"

# Read both netlists at the fast corner
foreach file [kit_liberty $corner] {
  read_liberty $file
}
read_verilog [dict get $inputs tile_netlist]
read_verilog [dict get $inputs top_netlist]
link_design huchen_vrs
read_spef [dict get $inputs top_spef]
set tiles [get_cells -filter "ref_name == vrs_tile" *]
if {[llength $tiles] != 8} {
  puts "FAIL flat-edits: [llength $tiles] tile instances, 8 expected"
  exit 1
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] [dict get $inputs tile_spef]
}

# Read the mode's constraints behind the built trees
set sdc constraints/huchen_vrs_$mode.sdc
read_sdc $sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Find the tile input pin of each path under the target. The pin's net
# inside the tile carries the port's name.
set needs [dict create]
set elsewhere 0
set paths [find_timing_paths -path_delay min -slack_max $target -group_path_count 100000 -endpoint_path_count 1]
puts "Flat hold edits, $mode: [llength $paths] endpoints under $target ps, worst [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
foreach path $paths {
  set slack [get_property $path slack]
  set pin ""
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    set name [get_full_name $point_pin]
    if {[regexp {^(u_tile\d)/} $name -> tile]} {
      set net [get_full_name [get_nets -of_objects $point_pin]]
      if {[regexp "^$tile/\[^/\]+$" $net] && [llength [get_pins -quiet $net]]} {
        set pin $net
      }
      break
    }
  }
  set endpoint [get_full_name [get_property $path endpoint]]
  if {$pin eq ""} {
    puts [format "Flat hold edits, %s: %s at %.2f ps enters no tile pin; the top's ECO can't mend it" $mode $endpoint $slack]
    incr elsewhere
    continue
  }
  set need [expr {$target - $slack}]
  if {![dict exists $needs $pin] || $need > [dict get $needs $pin]} {
    dict set needs $pin $need
  }
  puts [format "Flat hold edits, %s: %s at %.2f ps through %s" $mode $endpoint $slack $pin]
}

# Write the pins and the delay that each needs at the fast corner
set channel [open $output w]
puts $channel "pin\tneed_ps"
foreach pin [lsort [dict keys $needs]] {
  puts $channel [format "%s\t%.2f" $pin [dict get $needs $pin]]
}
close $channel
puts "Flat hold edits, $mode: [dict size $needs] tile pins to delay, $elsewhere misses outside the tiles' pins, written to $output"

# Clock arrivals and port delays of one level, mode and corner

set level $::env(LEVEL)
set mode $::env(MODE)
set sdc $::env(SDC)

# Read the tile's model of the same mode and corner under the top
if {$level eq "huchen_vrs"} {
  source flow/top/setup.tcl
  set corner $::env(CORNER)
  read_liberty $::env(TILE_MODEL)
} else {
  source flow/tile/setup.tcl
  set corner $::env(CORNER)
}
source flow/views/port_delays.tcl

# Open the final database with one corner loaded, since with several the
# timer mixes the corners' arrivals, and take its tree as built
read_kit $corner
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1

# Run the constraints one top-level command at a time, so that every port
# delay is kept with the command that set it
port_delays::start
set channel [open $sdc]
set lines [split [read $channel] \n]
close $channel
set command ""
set seen {}
foreach line $lines {
  append command $line \n
  if {![info complete $command] || [regexp {(^|[^\\])(\\\\)*\\$} $line]} continue
  set text [string trim $command]
  set command ""
  if {$text eq "" || [string index $text 0] eq "#"} continue
  dict incr seen $text
  set port_delays::command [list [dict get $seen $text] $text]
  uplevel #0 $text
}
set port_delays::command ""

port_delays::write $::env(OUT)
puts "Arrivals $level $mode $corner: [llength $port_delays::calls] port delays in $::env(OUT)"
foreach line [split [exec grep {^clock} $::env(OUT)] \n] {
  lassign [split $line \t] kind clock generated mean reference early late
  puts [format "Arrivals %s %s %s: %s mean %.1f ps, reference %s %.1f to %.1f ps" \
    $level $mode $corner $clock $mean $reference $early $late]
}

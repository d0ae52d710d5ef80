# Tile-buffer paths through the tile's view and flat

source flow/lib/kit.tcl

set level $::env(COMPARE_LEVEL)
set corner $::env(COMPARE_CORNER)
set mode [expr {[info exists ::env(COMPARE_MODE)] ? $::env(COMPARE_MODE) : "func"}]
set check [expr {$corner eq "FF" ? "min" : "max"}]
set sdc constraints/huchen_vrs_$mode.sdc

# Check that every input exists
set inputs [list $sdc $::env(COMPARE_TOP_SPEF) $::env(COMPARE_TILE)]
if {$level eq "view"} {
  lappend inputs $::env(COMPARE_TOP_DB)
} else {
  lappend inputs $::env(COMPARE_TOP_NETLIST) $::env(COMPARE_TILE_SPEF)
}
foreach path $inputs {
  if {![file exists $path]} {
    puts "FAIL compare:$level:$corner: no $path"
    exit 1
  }
}
puts "Compare, $level $mode $corner [expr {$check eq "max" ? "setup" : "hold"}]: [join $inputs {, }]"

# Read the top with the tile's view as the sign-off does, or both netlists
foreach file [kit_liberty $corner] {
  read_liberty $file
}
if {$level eq "view"} {
  read_liberty $::env(COMPARE_TILE)
  read_db $::env(COMPARE_TOP_DB)
  read_spef $::env(COMPARE_TOP_SPEF)
} else {
  read_verilog $::env(COMPARE_TILE)
  read_verilog $::env(COMPARE_TOP_NETLIST)
  link_design huchen_vrs
  read_spef $::env(COMPARE_TOP_SPEF)
  foreach tile [get_cells -filter "ref_name == vrs_tile" *] {
    read_spef -path [get_full_name $tile] $::env(COMPARE_TILE_SPEF)
  }
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Name the reference register of the core budget and its clock arrival
set index [lsearch -exact $core_outside -reference_pin]
set reference [lindex $core_outside [expr {$index + 1}]]
sta::with_output_to_variable text {report_arrival -digits 4 $reference}
puts "REFERENCE [get_full_name $reference]"
puts $text

# Report the worst path of each tile-buffer input class of each tile,
# at the tile's pin, and the full worst path of the two rows
foreach tile {0 1 2 3 4 5 6 7} {
  foreach {class pattern} {tags tbuf_rd_data* credit tbuf_wr_credit} {
    set pins [get_pins -quiet u_tile$tile/$pattern]
    if {![llength $pins]} {
      puts "FAIL compare: no pins u_tile$tile/$pattern"
      exit 1
    }
    sta::with_output_to_variable text {
      report_checks -path_delay $check -through $pins -format end -digits 2
    }
    set found 0
    foreach line [split $text \n] {
      if {[regexp {^(\S+)(?: \(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)} $line -> end required arrival slack]} {
        puts [format "CLASS tile%d %-7s %8.2f ps %s" $tile $class $slack $end]
        set found 1
      }
    }
    if {!$found} {
      puts "FAIL compare: no path through u_tile$tile/$pattern\n$text"
      exit 1
    }
  }
}
foreach {tile pattern} $::env(COMPARE_PATHS) {
  puts "PATH u_tile$tile/$pattern"
  report_checks -path_delay $check -through [get_pins u_tile$tile/$pattern] -format full_clock_expanded \
    -fields {fanout cap slew} -digits 4
}
puts "Compare, $level $mode $corner: done"

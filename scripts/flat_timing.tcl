# Flat timing of both levels in one mode

source flow/lib/kit.tcl

set mode $::env(FLAT_MODE)
# One corner a session, since with both loaded a gated clock's latency at FF
# takes the SS delays up to its gate and hides hold misses
set corners [list $::env(FLAT_CORNER)]
set skew_limit 30

# Least setup slack, the margin rule's 10 ps at SS and 0 at FF
set setup_margin [expr {[info exists ::env(FLAT_SETUP_MARGIN)] ? $::env(FLAT_SETUP_MARGIN) : 0}]
set untimed_ports [expr {[info exists ::env(FLAT_UNTIMED_PORTS)] ? $::env(FLAT_UNTIMED_PORTS) : "clk rst_n axi_rst_n test_mode scan_en"}]
set inputs [list \
  top_netlist $::env(FLAT_TOP_NETLIST) \
  tile_netlist $::env(FLAT_TILE_NETLIST) \
  top_spef $::env(FLAT_TOP_SPEF) \
  tile_spef $::env(FLAT_TILE_SPEF) \
  sdc constraints/huchen_vrs_$mode.sdc]

set failures 0
proc verdict {name ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr ::failures
  }
}

# Check that every input exists
foreach {name path} $inputs {
  if {![file exists $path]} {
    puts "FAIL flat:$mode: no $name $path"
    exit 1
  }
}
puts "Flat timing, $mode mode at [join $corners]: [join [dict values $inputs] {, }]"

# Read both netlists at the corner
define_corners {*}$corners
foreach corner $corners {
  foreach file [kit_liberty $corner] {
    read_liberty -corner $corner $file
  }
}
read_verilog [dict get $inputs tile_netlist]
read_verilog [dict get $inputs top_netlist]
link_design huchen_vrs

# Annotate the top's wires and each tile's
set tiles [get_cells -filter "ref_name == vrs_tile" *]
if {[llength $tiles] != 8} {
  puts "FAIL flat:$mode: [llength $tiles] tile instances, 8 expected"
  exit 1
}
read_spef [dict get $inputs top_spef]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] [dict get $inputs tile_spef]
}

# Check that every driver of a loaded net has its parasitics
# The timer only warns about a net that the SPEF leaves out and times it as
# a bare pin, so a cut or partial SPEF would pass without this.
sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set listed 0
set bare {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} continue
  incr listed
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} {
    puts "FAIL flat:$mode: unparsed line of the annotation report: $name"
    exit 1
  }
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net]} continue
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    lappend bare $name
  }
}
verdict flat:$mode:parasitics [expr {![llength $bare]}] \
  "[llength $bare] loaded nets without parasitics[expr {[llength $bare] ? " ([lrange $bare 0 3])" : ""}], $listed unannotated drivers in all"

# Read the mode's constraints behind the built trees
read_sdc [dict get $inputs sdc]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc [dict get $inputs sdc]
set_propagated_clock [all_clocks]

# Name the register clock pin that each port budget counts from
foreach budget {core_outside axi_outside} {
  if {[info exists ::$budget]} {
    set reference [set ::$budget]
    set index [lsearch -exact $reference -reference_pin]
    if {$index < 0} {
      puts "FAIL flat:$mode: $budget has no reference register ($reference)"
      incr failures
      continue
    }
    puts "Flat timing: $budget counts from [get_full_name [lindex $reference [expr {$index + 1}]]]"
  }
}

# Setup and hold at each corner
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
  verdict flat:$mode:$corner:setup [expr {$setup >= $setup_margin}] \
    [format "worst setup slack %.1f ps, %.1f ps needed" $setup $setup_margin]
  verdict flat:$mode:$corner:hold [expr {$hold >= 0}] [format "worst hold slack %.1f ps" $hold]
}

# Name the worst setup and hold ends
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

# Find the registers on paths from and to the timed ports
set timed_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $untimed_ports} {
    lappend timed_inputs $port
  }
}
set registers [dict create]
foreach cell [get_fanout -from $timed_inputs -endpoints_only -only_cells -flat] {
  dict set registers [get_full_name $cell] $cell
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] {
  dict set registers [get_full_name $cell] $cell
}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[dict exists $registers [get_full_name [get_cells -of_objects $pin]]]} {
    lappend clock_pins $pin
  }
}
puts "Flat timing: [llength $clock_pins] port registers of [dict size $registers] port path ends"
if {![llength $clock_pins]} {
  puts "FAIL flat:$mode: no port register found"
  exit 1
}

# Compare each port register's clock arrival with its clock's mean, midway between early and late
foreach corner $corners {
  set arrivals [dict create]
  foreach pin $clock_pins {
    sta::with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set found 0
    foreach line [split $text \n] {
      if {[regexp {^\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $line -> clock early late]} {
        dict lappend arrivals $clock [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
        set found 1
      }
    }
    if {!$found} {
      puts "FAIL flat:$mode:$corner: unparsed arrival at [get_full_name $pin]: [string trim $text]"
      exit 1
    }
  }
  dict for {clock entries} $arrivals {
    set times [lmap entry $entries { lindex $entry 0 }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst [lindex [lsort -real -decreasing -index 0 [lmap entry $entries { list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1] }]] 0]
    set over [llength [lmap time $times { expr {abs($time - $mean) > $skew_limit ? 1 : [continue]} }]]
    verdict flat:$mode:$corner:arrival:$clock [expr {!$over}] \
      [format "%d registers, mean %.1f ps, %d over %d ps, farthest %.1f ps (%s)" \
        [llength $times] $mean $over $skew_limit [lindex $worst 0] [lindex $worst 1]]
  }
}

if {$failures} {
  puts "Flat timing, $mode mode at [join $corners]: $failures failed"
  exit 1
}
puts "Flat timing, $mode mode at [join $corners]: all passed"
exit 0

# Worst port slacks of a level, from its timing model or its netlist

source flow/lib/kit.tcl

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set source $::env(SOURCE)

# Read the kit's cells of the corner, which the port drivers name
foreach file [kit_liberty $corner] {
  read_liberty $file
}

# Link the model under the wrapper, or the final netlist on its parasitics,
# the top with the tile's model of the same mode and corner
if {$source eq "model"} {
  read_liberty $::env(MODEL)
  read_verilog $::env(WRAPPER)
  link_design ${level}_wrapper
} else {
  if {$level eq "huchen_vrs"} {
    read_liberty $::env(TILE_MODEL)
  }
  read_verilog $::env(NETLIST)
  link_design $level
  read_spef $::env(SPEF)
}

# Read the project's own constraints with the tree taken as built, so that
# their budgets count from a reference register, and record its arrivals.
# Give no reconvergence credit, which a reference pin would take from the
# clock path that it shares with the launching register.
if {[info exists ::env(REFERENCE)]} {
  source flow/views/port_delays.tcl
  port_delays::start
  set ::clock_tree_built 1
  sta::set_crpr_enabled 0
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Return the worst slack in ps of the paths that report_checks finds with
# the given options, or "missing" where it finds none
proc worst_slack {args} {
  with_output_to_variable text {report_checks {*}$args -group_path_count 1 -endpoint_path_count 1 -format end -digits 3}
  set slacks [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text]
  if {![llength $slacks]} {
    return missing
  }
  format %.1f [tcl::mathfunc::min {*}[lmap {match slack} $slacks { set slack }]]
}

# Time every data input and every output, both sides
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set figures [list \
  [worst_slack -from $inputs -path_delay max] [worst_slack -from $inputs -path_delay min] \
  [worst_slack -to $outputs -path_delay max] [worst_slack -to $outputs -path_delay min]]
set line [join [list $level $mode $corner $source {*}$figures] \t]
puts "Port slack: $line"
set channel [open $::env(OUT) w]
puts $channel "level\tmode\tcorner\tsource\tinput_setup_ps\tinput_hold_ps\toutput_setup_ps\toutput_hold_ps"
puts $channel $line
close $channel

# Write each port's worst setup and hold slack, "none" where no path is timed
if {[info exists ::env(PORTS)]} {
  set channel [open $::env(PORTS) w]
  puts $channel "port\tdirection\tsetup_ps\thold_ps"
  foreach port [concat $inputs $outputs] {
    set slacks {}
    foreach side {slack_max slack_min} {
      set slack [get_property $port $side]
      lappend slacks [expr {[string is double -strict $slack] && abs($slack) < 1e9 ? [format %.3f $slack] : "none"}]
    }
    puts $channel [join [list [get_full_name $port] [get_property $port direction] {*}$slacks] \t]
  }
  close $channel
  puts "Port slack: [llength [concat $inputs $outputs]] ports in $::env(PORTS)"
}

if {[info exists ::env(REFERENCE)]} {
  port_delays::write $::env(REFERENCE)
  puts "Port slack: [llength $port_delays::calls] port delays and their reference pins in $::env(REFERENCE)"
}

# Port delays as the constraints set them

namespace eval port_delays {
  variable calls {}
  variable command ""
}

# Return the clock name of a -clock argument, given as a name or an object
proc port_delays::clock_name {word} {
  if {[catch {get_clocks $word} clocks] || [llength $clocks] != 1} {
    return [get_name $word]
  }
  return [get_name [lindex $clocks 0]]
}

# Return the port names of an objects argument, given as ports or patterns
proc port_delays::port_names {objects} {
  set names {}
  foreach object $objects {
    if {[catch {get_full_name $object} name]} {
      foreach port [get_ports $object] {
        lappend names [get_full_name $port]
      }
    } else {
      lappend names $name
    }
  }
  return $names
}

# Keep one set_input_delay or set_output_delay call: the top-level command of
# the constraints that made it (its occurrence and text), clock, flags, value,
# reference pin and ports
proc port_delays::record {name arguments} {
  variable calls
  variable command
  set clock ""
  set reference ""
  set flags {}
  set words {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock { set clock [clock_name [lindex $arguments [incr index]]] }
      -reference_pin { set reference [get_full_name [lindex $arguments [incr index]]] }
      -max - -min - -rise - -fall - -add_delay - -clock_fall - -level_sensitive -
      -source_latency_included - -network_latency_included { lappend flags $word }
      default { lappend words $word }
    }
  }
  if {[llength $words] != 2} {
    error "$name $arguments: a delay and an object list expected"
  }
  lassign $words value objects
  lappend calls [list $command $name $clock $flags $value $reference [port_names $objects]]
}

# Record every port delay from here on, and still set it
proc port_delays::start {} {
  foreach name {set_input_delay set_output_delay} {
    if {[info commands ::port_delays::sta_$name] ne ""} continue
    rename ::$name ::port_delays::sta_$name
    proc ::$name {args} [string map [list NAME $name] {
      ::port_delays::record NAME $args
      uplevel 1 [list ::port_delays::sta_NAME {*}$args]
    }]
  }
}

# Return the early and late arrival of a clock's rising edge at a register's
# clock pin, counted from the clock's first rising edge
proc port_delays::arrival {clock pin} {
  set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  with_output_to_variable text {report_arrival -digits 4 [get_pins $pin]}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at $pin: $text"
  }
  list [expr {$early - $edge}] [expr {$late - $edge}]
}

# Write the recorded calls, each clock's mean arrival at the registers and
# the early and late arrival at each reference pin, and the ports
proc port_delays::write {file} {
  variable calls
  set clocks {}
  foreach call $calls {
    lassign $call command name clock flags value reference ports
    if {$reference ne ""} {
      dict set clocks $clock $reference 1
    }
  }
  set channel [open $file w]
  puts $channel "# kind\tfields"
  dict for {clock references} $clocks {
    set mean [mean_clock_arrival $clock]
    set generated [get_property [lindex [get_clocks $clock] 0] is_generated]
    foreach reference [dict keys $references] {
      lassign [arrival $clock $reference] early late
      puts $channel [join [list clock $clock $generated [format %.4f $mean] $reference \
        [format %.4f $early] [format %.4f $late]] \t]
    }
  }
  foreach call $calls {
    lassign $call command name clock flags value reference ports
    lassign $command occurrence text
    set key [string map {\\ \\\\ \n \\n \t \\t} $text]
    puts $channel [join [list delay $occurrence $key $name $clock $flags $value $reference $ports] \t]
  }
  foreach port [concat [all_inputs] [all_outputs]] {
    puts $channel [join [list port [get_full_name $port] [get_property $port direction]] \t]
  }
  close $channel
}

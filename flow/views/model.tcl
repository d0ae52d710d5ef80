# Timing model of one level in one mode and corner

set level $::env(LEVEL)
set mode $::env(MODE)
set sdc $::env(SDC)
set work $::env(WORK)

# Read the tile's model of the same mode and corner under the top
if {$level eq "huchen_vrs"} {
  source flow/top/setup.tcl
  set corner $::env(CORNER)
  read_liberty $::env(TILE_MODEL)
} else {
  source flow/tile/setup.tcl
  set corner $::env(CORNER)
}

# Open the final database with one corner loaded, since with several the
# fast model takes the slow clock-to-output
open_stage $::env(DATABASE) $sdc
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
puts [format "Model %s %s %s: worst setup %.1f ps, worst hold %.1f ps" $level $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the model and the constraints as read, which name the clock of every port
write_timing_model -library_name ${level}_${mode}_$corner -cell_name $level $work.raw.lib
write_sdc $work.constraints.sdc

# Record what each input bounded with no clock latency needs from its pin to
# the registers, rise and fall. The model's setup arcs count the latency,
# which such a bound leaves out, so they are raised to these figures.
set channel [open $work.constraints.sdc]
set written [string map [list "\\\n" " "] [read $channel]]
close $channel
set channel [open $work.bounds.tsv w]
puts $channel "port\tbound\trise_required\tfall_required"
foreach line [split $written \n] {
  if {![string match "set_max_delay*-ignore_clock_latency*" $line]} continue
  if {![regexp {([-0-9.]+)\s*$} $line -> bound]} {
    error "no bound in: $line"
  }
  foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
    set required {}
    foreach side {rise fall} {
      with_output_to_variable text {report_checks -${side}_from [get_ports $port] -path_delay max -format end -digits 4}
      if {![regexp -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text -> slack]} {
        error "no bounded path from $port"
      }
      lappend required [format %.4f [expr {$bound - $slack}]]
    }
    puts $channel [join [list $port $bound {*}$required] \t]
  }
}
close $channel

# Collect the clock slews that index the model's tables
set channel [open $work.raw.lib]
set text [read $channel]
close $channel
set slews {}
foreach {match values} [regexp -all -inline \
    {variable_1 : (?:input_net|related_pin)_transition;\s*(?:variable_2 : \w+;\s*)?index_1\("([^"]+)"\)} $text] {
  lappend slews {*}[split $values ,]
}
set slews [lsort -real -unique $slews]
unset text

# Record each generated clock's edges and its insertion from the clock port
# to its source pin at every slew, for the model's clock pins
with_output_to_variable clocks {report_clock_properties}
set channel [open $work.insertion.tsv w]
puts $channel "clock\tsource\trise_edge\tfall_edge\tslew\trise_early\trise_late\tfall_early\tfall_late"
set generated {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    set name [get_name $clock]
    if {![regexp -line "^$name\\s+\[0-9.\]+\\s+(\[0-9.\]+)\\s+(\[0-9.\]+)" $clocks -> rise fall]} {
      error "no waveform of $name in the clock report"
    }
    lappend generated [list $name [get_full_name [get_property $clock sources]] $rise $fall]
  }
}
foreach slew $slews {
  set_input_transition $slew [get_ports clk]
  foreach entry $generated {
    lassign $entry name source rise fall
    with_output_to_variable arrival {report_arrival -digits 4 $source}
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> rise_early rise_late]
        || ![regexp "\\($name v\\) r \[-:\]+ f (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> fall_early fall_late]} {
      error "no arrival of $name at $source: $arrival"
    }
    puts $channel [format "%s\t%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f" $name $source $rise $fall $slew \
      [expr {$rise_early - $rise}] [expr {$rise_late - $rise}] \
      [expr {$fall_early - $fall}] [expr {$fall_late - $fall}]]
  }
}
close $channel
puts "Model $level $mode $corner: [llength $generated] generated clocks at [llength $slews] clock slews"

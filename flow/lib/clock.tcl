# Clock trunks

# Return the clock nets above the leaf level: every net of the tree from the
# clock port through buffers, inverters and clock gates that drives no
# register, only tree cells, clock gates or a hardened block's clock pin
proc clock_trunk_nets {port} {
  set block [ord::get_db_block]
  set trunks {}
  set seen [dict create]
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set trunk 0
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        set trunk 1
      } elseif {[regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} {
        if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
        set trunk 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        set leaf 1
      }
    }
    if {$trunk && !$leaf} {
      lappend trunks $net
    }
  }
  return $trunks
}

# Give every trunk net a rule of its own at twice each layer's spacing, so
# that a later metal change beside a trunk keeps a free track from it
proc route_trunks_apart {port} {
  create_ndr -name clock_trunk -spacing *2
  set nets [clock_trunk_nets $port]
  foreach net $nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  puts "Clock: [llength $nets] trunk nets get twice the spacing"
}

# Return a line with the trunk nets' wire capacitance, from the parasitics
# last estimated
proc trunk_capacitance {port} {
  set total 0.0
  set largest 0.0
  set largest_name ""
  set nets [clock_trunk_nets $port]
  foreach net $nets {
    with_output_to_variable report { report_net -digits 3 [$net getName] }
    if {![regexp {Wire capacitance: ([0-9.]+)} $report -> wire]} {
      error "no wire capacitance reported for [$net getName]"
    }
    set total [expr {$total + $wire}]
    if {$wire > $largest} {
      set largest $wire
      set largest_name [$net getName]
    }
  }
  format "Clock trunks: %d nets, %.1f fF of wire, the largest %s with %.1f fF" \
    [llength $nets] $total $largest_name $largest
}

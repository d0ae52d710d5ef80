# Setup or hold paths by class

source flow/lib/kit.tcl

set level $::env(PATHS_LEVEL)
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set check [expr {[info exists ::env(PATHS_CHECK)] ? $::env(PATHS_CHECK) : "max"}]
set limit 100000

# Check that every input exists
set sdc constraints/[expr {$level eq "vrs_tile" ? "vrs_tile" : "huchen_vrs"}]_$mode.sdc
set inputs [list $sdc $::env(PATHS_NETLIST) $::env(PATHS_SPEF)]
if {$level ne "vrs_tile"} {
  lappend inputs $::env(PATHS_TILE)
}
if {$level eq "flat"} {
  lappend inputs $::env(PATHS_TILE_SPEF)
}
foreach path $inputs {
  if {![file exists $path]} {
    puts "FAIL classes:$level:$mode:$corner: no $path"
    exit 1
  }
}
puts "Path classes, $level $mode $corner, [expr {$check eq "max" ? "setup" : "hold"}]: [join $inputs {, }]"

# Read the design at one corner: the tile alone, the top with the tiles'
# timing view, or both netlists flat
foreach file [kit_liberty $corner] {
  read_liberty $file
}
switch $level {
  vrs_tile {
    read_verilog $::env(PATHS_NETLIST)
    link_design vrs_tile
    read_spef $::env(PATHS_SPEF)
  }
  huchen_vrs {
    read_liberty $::env(PATHS_TILE)
    read_verilog $::env(PATHS_NETLIST)
    link_design huchen_vrs
    read_spef $::env(PATHS_SPEF)
  }
  flat {
    read_verilog $::env(PATHS_TILE)
    read_verilog $::env(PATHS_NETLIST)
    link_design huchen_vrs
    read_spef $::env(PATHS_SPEF)
    foreach tile [get_cells -filter "ref_name == vrs_tile" *] {
      read_spef -path [get_full_name $tile] $::env(PATHS_TILE_SPEF)
    }
  }
}
# Read the constraints twice, so that the port budgets find the mean arrival
# of the propagated clocks
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_sdc $sdc
set_propagated_clock [all_clocks]

# Read the parasitics again, since a port load set after them is timed wrongly
switch $level {
  vrs_tile - huchen_vrs {
    read_spef $::env(PATHS_SPEF)
  }
  flat {
    read_spef $::env(PATHS_SPEF)
    foreach tile [get_cells -filter "ref_name == vrs_tile" *] {
      read_spef -path [get_full_name $tile] $::env(PATHS_TILE_SPEF)
    }
  }
}

# Report one class: failing endpoints, the worst slack and its full path
proc class {name args} {
  sta::with_output_to_variable text {
    report_checks -path_delay $::check {*}$args -group_path_count $::limit -endpoint_path_count 1 \
      -sort_by_slack -format end -digits 1
  }
  set failing 0
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {\s(-?[\d.]+) \((VIOLATED|MET)\)\s*$} $line -> value verdict]} {
      if {$verdict eq "VIOLATED"} {
        incr failing
      }
      if {$worst eq "" || $value < $worst} {
        set worst $value
      }
    }
  }
  if {$worst eq ""} {
    puts [format "CLASS %-28s no path" $name]
    return
  }
  puts [format "CLASS %-28s failing %6d worst %7.1f ps" $name $failing $worst]
  report_checks -path_delay $::check {*}$args -format full_clock_expanded -fields {fanout cap slew} -digits 1
}

# Name the register pins of this netlist
set clock_pins [all_registers -clock_pins]
set data_pins [all_registers -data_pins]
proc ports {pattern direction} {
  get_ports -quiet -filter "direction == $direction" $pattern
}

switch $level {
  vrs_tile {
    class internal -from $clock_pins -to $data_pins
    class tbuf_in -from [ports tbuf_* input]
    class tags_in -from [get_ports tbuf_rd_data*]
    class credit_in -from [get_ports tbuf_wr_credit]
    class tbuf_out -to [ports tbuf_* output]
    class shader_in -from [ports shd_* input]
    class shader_out -to [ports shd_* output]
    class top_in -from [get_ports {blk_* rst_n}]
    class top_out -to [get_ports {blk_credit evt_*}]
  }
  huchen_vrs {
    set tile_inputs [get_pins -filter "direction == input" u_tile*/*]
    set tile_outputs [get_pins -filter "direction == output" u_tile*/*]
    class internal -from $clock_pins -to $data_pins
    class top_to_tiles -from $clock_pins -to $tile_inputs
    class tiles_to_top -through $tile_outputs -to $data_pins
    class tbuf_in -from [ports tbuf* input]
    class tbuf_out -to [ports tbuf* output]
    class shader_in -from [ports shd* input]
    class shader_out -to [ports shd* output]
    class descriptor -from [get_ports {desc_valid desc_data* axi_clk_en}]
    class descriptor_ready -to [get_ports desc_ready]
    class axi_in -from [ports s_axi_* input]
    class axi_out -to [ports s_axi_* output]
  }
  flat {
    class internal -from $clock_pins -to $data_pins
    foreach tile {0 1 2 3 4 5 6 7} {
      class tbuf${tile}_in -from [ports tbuf${tile}_* input]
      class tags${tile}_in -from [get_ports tbuf${tile}_rd_data*]
      class credit${tile}_in -from [get_ports tbuf${tile}_wr_credit]
      class tbuf${tile}_out -to [ports tbuf${tile}_* output]
      class shd${tile}_in -from [ports shd${tile}_* input]
      class shd${tile}_out -to [ports shd${tile}_* output]
    }
    class descriptor -from [get_ports {desc_valid desc_data* axi_clk_en}]
    class descriptor_ready -to [get_ports desc_ready]
    class axi_in -from [ports s_axi_* input]
    class axi_out -to [ports s_axi_* output]
  }
}
puts "Path classes, $level $mode $corner: done"

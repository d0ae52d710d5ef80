# Worst paths of one level, mode and corner

source flow/lib/kit.tcl

set level $::env(PATHS_LEVEL)
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set netlist $::env(PATHS_NETLIST)
set spef $::env(PATHS_SPEF)
set sdc constraints/${level}_$mode.sdc
set count 10

# Check that every input exists
set inputs [list $netlist $spef $sdc]
if {$level eq "huchen_vrs"} {
  lappend inputs $::env(PATHS_TILE_LIB)
}
foreach path $inputs {
  if {![file exists $path]} {
    puts "FAIL paths:$level:$mode:$corner: no $path"
    exit 1
  }
}
puts "Worst paths, $level $mode $corner: [join $inputs {, }]"

# Read the netlist at one corner, the tiles by their view of that corner
foreach file [kit_liberty $corner] {
  read_liberty $file
}
if {$level eq "huchen_vrs"} {
  read_liberty $::env(PATHS_TILE_LIB)
}
read_verilog $netlist
link_design $level
read_spef $spef

# Read the mode's constraints behind the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Report the worst endpoints of setup and hold, one path each
set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
puts [format "SUMMARY %s %s %s setup %.1f hold %.1f" $level $mode $corner $setup $hold]
puts "SETUP"
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack -format end -digits 1
puts "HOLD"
report_checks -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack -format end -digits 1
puts "END"

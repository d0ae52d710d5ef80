# vrs_tile power estimate

source flow/tile/setup.tcl
set stage $::env(STAGE)
set corner TT
open_stage $build/$stage.odb constraints/vrs_tile_func.sdc

# Time behind the built tree, on placed wires
set ::clock_tree_built 1
read_sdc constraints/vrs_tile_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Take the ports' activity from tile 0 of the workload on the RTL, and let
# the timer carry it through the logic, the registers and the clock gates
read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)
report_power -digits 4 > $build/${stage}_power.rpt
report_power -digits 4

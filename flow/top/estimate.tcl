# huchen_vrs power estimate

source flow/top/setup.tcl
set stage $::env(STAGE)
set corner TT
read_liberty $tile_lib($corner)
open_stage $build/$stage.odb constraints/huchen_vrs_func.sdc

# Time behind the built tree, on placed wires
set ::clock_tree_built 1
read_sdc constraints/huchen_vrs_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Take the ports' activity from the workload on the RTL, and let the timer
# carry it through the logic, the registers and the clock gates. The tiles'
# own power is not in their timing views and is left out.
read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)
report_power -digits 4 > $build/${stage}_power.rpt
report_power -digits 4

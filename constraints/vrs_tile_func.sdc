# vrs_tile functional mode

set clock_period 1000
source constraints/vrs_tile_clock.sdc

# Hold test_mode and scan_en low: both are static and deasserted in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Budgets in ps: the top's budget outside the block, plus its port buffers
# and wires to the die edge (Specification, section Timing)
set budget(tbuf) 700
set budget(shader) 750
set budget(top) 500
set budget(scan) [expr {0.4 * $clock_period}]
source constraints/vrs_tile_ports.sdc

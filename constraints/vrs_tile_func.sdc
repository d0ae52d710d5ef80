# vrs_tile functional mode

set clock_period 909
source constraints/vrs_tile_clock.sdc

# Hold test_mode and scan_en low: both are static and deasserted in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Budgets in ps: the top's share outside the tile, plus its port buffers and strip wiring
set budget(tbuf) 700
set budget(shader) 550
set budget(top) 500
set budget(scan) [expr {0.4 * $clock_period}]
source constraints/vrs_tile_ports.sdc

# vrs_tile capture mode

set clock_period 1000
source constraints/vrs_tile_clock.sdc

# Hold test_mode high and scan_en low: capture pulses run at the functional rate with the chains parked
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set budget(tbuf) 700
set budget(shader) 750
set budget(top) 500
set budget(scan) [expr {0.4 * $clock_period}]
source constraints/vrs_tile_ports.sdc

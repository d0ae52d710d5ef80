# vrs_tile constraints for synthesis and layout

set clock_period 1000
source constraints/vrs_tile_clock.sdc

set budget(tbuf) 700
set budget(shader) 750
set budget(top) 500
set budget(scan) [expr {0.4 * $clock_period}]
source constraints/vrs_tile_ports.sdc

# Time the test controls as data with the scan budget. They carry no case
# analysis here, so that repair sees the scan enable tree and the shift paths
# into SI, which the sign-off modes hold constant.
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -max $budget(scan) $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

# huchen_vrs constraints for synthesis and layout

source constraints/huchen_vrs_clocks.sdc
source constraints/huchen_vrs_electrical.sdc
source constraints/huchen_vrs_ports.sdc

set reset_bound $core_period
source constraints/huchen_vrs_resets.sdc

# Time the test controls as data at 40% of the core period. They carry no
# case analysis here, so that repair sees the scan enable tree and the shift
# paths into SI, which the sign-off modes hold constant.
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs

# huchen_vrs capture mode

source constraints/huchen_vrs_clocks.sdc

# Hold test_mode high and scan_en low: every group is clocked on every core
# edge, with the reset synchronisers bypassed
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/huchen_vrs_electrical.sdc
source constraints/huchen_vrs_ports.sdc

set reset_bound $core_period
source constraints/huchen_vrs_resets.sdc

# huchen_vrs port budgets in functional and capture modes

# Count every budget from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Tile buffer and shader array
set_port_budget $core_outside 650 {tbuf*}
set_port_budget $core_outside 450 {shd*}

# Descriptor input and AXI clock enable
set_port_budget $core_outside 500 {desc_* axi_clk_en}

# AXI4-Lite
set_port_budget $axi_outside 900 {s_axi_*}

# Scan ports carry 40% of the core period, as they do of the shift period
set_port_budget $core_outside [expr {0.4 * $core_period}] {scan_in* scan_out*}

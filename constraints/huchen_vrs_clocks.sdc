# huchen_vrs clocks in functional and capture modes

source constraints/huchen_vrs_procs.sdc

# Core clock, 1.0 GHz
set core_period 1000
create_clock -name clk -period $core_period [get_ports clk]

# Define axi_clk on the AXI gate's output. The gate passes the core edges that
# end a cycle with axi_clk_en high, every other edge in normal use.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
  [clock_gate_output u_axi_gate]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

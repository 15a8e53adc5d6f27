# -----------------------------------------------------------------------------
# unit.sdc : synthesis of one clock-gated core unit alone
# -----------------------------------------------------------------------------

# The gated units are built on their own with the core clock on a port, so
# that synthesis can turn their enables into clock gates.
create_clock -name clk_wb_core -period 8.680 [get_ports clk]
set_clock_uncertainty -setup 0.261 [get_clocks clk_wb_core]

# A unit port meets a register or short steering in the next unit, so each
# side gets about a quarter of the clk_wb period (2.0 of 8.680 ns).
set unit_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay  2.0 -clock clk_wb_core $unit_inputs
set_output_delay 2.0 -clock clk_wb_core [all_outputs]

set_max_fanout 8 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay

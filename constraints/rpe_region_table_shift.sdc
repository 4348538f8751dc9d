# CLOCK
set period 10000.0
create_clock -name scan_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# Scan enable is held high while the chains shift, so every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only and are used at every corner, so they get twice the cells' derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DRIVERS AND LOADS
# The block's timing views are written with sdc_port_drivers set to 0, because write_timing_model counts the clock driver into every arc.
if {![info exists ::sdc_port_drivers] || $::sdc_port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set port_outside [expr {0.80 * $period}]

# Scan chains
set_input_delay {*}$outside -max $port_outside [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $port_outside [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports, which the top holds still while shifting but which reach the flops and SRAMs all the same
set functional_inputs [get_ports {rst_n lookup_valid lookup_mask* lookup_region* lookup_page* cfg_valid cfg_write cfg_page cfg_index* cfg_wdata*}]
set_input_delay {*}$outside -max $port_outside $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set functional_outputs [get_ports {ready answer_valid answer_mask* answer_error answer_frame* answer_limit* cfg_done cfg_rdata*}]
set_output_delay {*}$outside -max $port_outside $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# CLOCK
set period 909.0
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Scan enable is held low in functional operation, so every scan flop takes its D input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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

# DESIGN RULES
# The flow repairs slew below Liberty's 320 ps, because detailed routes came out up to 3%
# slower than the global routes that its last repair saw (run r13a). Sign-off sets no
# repair_slew_limit_ps and keeps Liberty's limit.
if {[info exists ::repair_slew_limit_ps]} {
    set_max_transition $::repair_slew_limit_ps [current_design]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set port_outside [expr {0.80 * $period}]

# Reset from the top's reset register
set_input_delay {*}$outside -max $port_outside [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_output_delay {*}$outside -max $port_outside [get_ports ready]
set_output_delay {*}$outside -min 0 [get_ports ready]

# Lookups from the miss arbiter
set lookup_inputs [get_ports {lookup_valid lookup_mask* lookup_region* lookup_page*}]
set_input_delay {*}$outside -max $port_outside $lookup_inputs
set_input_delay {*}$outside -min 0 $lookup_inputs
set answer_outputs [get_ports {answer_valid answer_mask* answer_error answer_frame* answer_limit*}]
set_output_delay {*}$outside -max $port_outside $answer_outputs
set_output_delay {*}$outside -min 0 $answer_outputs

# Configuration access
set config_inputs [get_ports {cfg_valid cfg_write cfg_page cfg_index* cfg_wdata*}]
set_input_delay {*}$outside -max $port_outside $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max $port_outside [get_ports {cfg_done cfg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_done cfg_rdata*}]

# Scan chain ends, which are ordinary paths at the core clock while scan enable is low
set_input_delay {*}$outside -max $port_outside [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $port_outside [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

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

# The SRAM and register-file views are typical only and are used at every corner, so they get twice the cells' derate.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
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
set outside [at_mean_arrival core_clk]
set port_outside [expr {0.80 * $period}]

# Reset from the top's reset register
set_input_delay {*}$outside -max $port_outside [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Beat from the steering spine
set beat_inputs [get_ports {beat_valid beat_data* beat_byte_en* beat_entry* beat_region* beat_offset* beat_packet* beat_end beat_last}]
set_input_delay {*}$outside -max $port_outside $beat_inputs
set_input_delay {*}$outside -min 0 $beat_inputs
set_output_delay {*}$outside -max $port_outside [get_ports {beat_hold idle}]
set_output_delay {*}$outside -min 0 [get_ports {beat_hold idle}]

# Miss request and fill answer
set_output_delay {*}$outside -max $port_outside [get_ports {miss_valid miss_region* miss_page*}]
set_output_delay {*}$outside -min 0 [get_ports {miss_valid miss_region* miss_page*}]
set fill_inputs [get_ports {fill_valid fill_error fill_frame* fill_limit* invalidate}]
set_input_delay {*}$outside -max $port_outside $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs

# Write-out queue head and grant
set write_outputs [get_ports {wo_count* wo_line* wo_data* wo_strb* wo_entry*}]
set_output_delay {*}$outside -max $port_outside $write_outputs
set_output_delay {*}$outside -min 0 $write_outputs
set_input_delay {*}$outside -max $port_outside [get_ports wo_grant]
set_input_delay {*}$outside -min 0 [get_ports wo_grant]

# Write responses
set_input_delay {*}$outside -max $port_outside [get_ports {resp_valid resp_entry* resp_error}]
set_input_delay {*}$outside -min 0 [get_ports {resp_valid resp_entry* resp_error}]

# Done events
set done_outputs [get_ports {done_valid done_kind done_entry* done_count* done_error}]
set_output_delay {*}$outside -max $port_outside $done_outputs
set_output_delay {*}$outside -min 0 $done_outputs
set_input_delay {*}$outside -max $port_outside [get_ports done_ack]
set_input_delay {*}$outside -min 0 [get_ports done_ack]

# Scan chain ends, which are ordinary paths at the core clock while scan enable is low
set_input_delay {*}$outside -max $port_outside [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $port_outside [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

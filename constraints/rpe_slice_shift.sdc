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
set outside [at_mean_arrival scan_clk]
set port_outside [expr {0.80 * $period}]

# Scan chains
set_input_delay {*}$outside -max $port_outside [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $port_outside [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports, which the top holds still while shifting but which reach the flops and SRAMs all the same
set functional_inputs [get_ports {rst_n beat_valid beat_data* beat_byte_en* beat_entry* beat_region* beat_offset* beat_packet* beat_end beat_last fill_valid fill_error fill_frame* fill_limit* invalidate wo_grant resp_valid resp_entry* resp_error done_ack}]
set_input_delay {*}$outside -max $port_outside $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set functional_outputs [get_ports {beat_hold idle miss_valid miss_region* miss_page* wo_count* wo_line* wo_data* wo_strb* wo_entry* done_valid done_kind done_entry* done_count* done_error}]
set_output_delay {*}$outside -max $port_outside $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

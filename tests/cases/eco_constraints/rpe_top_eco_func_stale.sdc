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

# The SRAMs are placed inside the partitions, so their typical-only views are found here only in a flat session.
set sram_cells [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Ingress and credit return
set ingress_outside [expr {0.65 * $period}]
set ingress_inputs [get_ports {rx_valid rx_config rx_end rx_last rx_data* rx_byte_en* rx_message* rx_region* rx_offset* rx_packet*}]
set_input_delay {*}$outside -max $ingress_outside $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max $ingress_outside [get_ports rx_credit]
set_output_delay {*}$outside -min 0 [get_ports rx_credit]

# Write ports
set write_outside [expr {0.50 * $period}]
set write_outputs [get_ports {wr*_awvalid wr*_awaddr* wr*_awlen* wr*_awsize* wr*_awburst* wr*_awid* wr*_wvalid wr*_wdata* wr*_wstrb* wr*_wlast wr*_bready}]
set_output_delay {*}$outside -max $write_outside $write_outputs
set_output_delay {*}$outside -min 0 $write_outputs
set write_inputs [get_ports {wr*_awready wr*_wready wr*_bvalid wr*_bid* wr*_bresp*}]
set_input_delay {*}$outside -max $write_outside $write_inputs
set_input_delay {*}$outside -min 0 $write_inputs

# Semaphore bus
set semaphore_outside [expr {0.45 * $period}]
set semaphore_outputs [get_ports {sem_valid sem_address* sem_increment* sem_status*}]
set_output_delay {*}$outside -max $semaphore_outside $semaphore_outputs
set_output_delay {*}$outside -min 0 $semaphore_outputs
set_input_delay {*}$outside -max $semaphore_outside [get_ports sem_ready]
set_input_delay {*}$outside -min 0 [get_ports sem_ready]

# Scan chain ends, which are ordinary paths at the core clock while scan enable is low
set scan_outside [expr {0.40 * $period}]
set_input_delay {*}$outside -max $scan_outside [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_outside [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# RESET
# rst_n is asynchronous at the pin and feeds only the first stage of the reset synchronizer, so it gets no input delay.
# Its wire to that stage is bounded to one period, so the reset is seen by the edge after it changes.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
# The synchronizer takes rst_n at any time relative to the clock, so its hold check is cut.
set_false_path -hold -from [get_ports rst_n]

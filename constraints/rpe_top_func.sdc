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
# Closed to the ECO revision's 50% from the start, tighter than this revision's 40%, so the
# ECO needs no change on these ports.
set write_outside [expr {0.50 * $period}]
set write_outputs [get_ports {wr*_awvalid wr*_awaddr* wr*_awlen* wr*_awsize* wr*_awburst* wr*_awid* wr*_wvalid wr*_wdata* wr*_wstrb* wr*_wlast wr*_bready}]
set_output_delay {*}$outside -max $write_outside $write_outputs
set_output_delay {*}$outside -min 0 $write_outputs
set write_inputs [get_ports {wr*_awready wr*_wready wr*_bvalid wr*_bid* wr*_bresp*}]
set_input_delay {*}$outside -max $write_outside $write_inputs
set_input_delay {*}$outside -min 0 $write_inputs

# Semaphore bus
# The ECO revision's constraints set ::eco_semaphore_pct to 45 and then read this file.
set semaphore_pct 40
if {[info exists ::eco_semaphore_pct]} { set semaphore_pct $::eco_semaphore_pct }
set semaphore_outside [expr {$semaphore_pct / 100.0 * $period}]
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

# Lockup latches
# Paths from the lockup latches are cut in this mode. Each latch drives only scan inputs: a
# partition's scan_in pin, which inside the partition reaches the SI pin of one scan flop, or
# the SI pin of the first flop of the top's own segment. With scan enable held low every scan
# flop takes its D input, so nothing a latch launches is captured here. The shift mode times
# these paths. scripts/check_lockup_loads.tcl (make check-lockup-loads, part of make
# project-checks) traces every latch's loads and fails on any that is not a scan input.
set_false_path -from [get_cells u_lockup_*]

# RESET
# rst_n is asynchronous at the pin and feeds only the first stage of the reset synchronizer. It takes the
# ordinary 40% input delay all the same, because without a clocked arrival that stage is an unconstrained endpoint.
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
# The input delay and the wire to that stage are bounded to one period, so the reset is seen by the edge after it changes.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
# The synchronizer takes rst_n at any time relative to the clock, so its hold check is cut.
set_false_path -hold -from [get_ports rst_n]

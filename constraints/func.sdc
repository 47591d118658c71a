# ==============================================================================
# func.sdc                      Functional mode constraints, toadfish_gemv
# ==============================================================================
# Times in ps, capacitance in fF.

source /opt/signoff/sdc.tcl

# ==============================================================================
# Clocks
# ==============================================================================

# Core clock from the SoC PLL
create_clock -name clk_core -period 889 [get_ports clk_core]
set_clock_uncertainty -setup 26.7 [get_clocks clk_core]

# Memory clock from the memory PLL
create_clock -name mclk -period 1250 [get_ports mclk]
set_clock_uncertainty -setup 37.5 [get_clocks mclk]

# Forwarded read clocks, one per lane
foreach lane {0 1 2 3} {
    create_clock -name rck$lane -period 1250 [get_ports rck$lane]
    set_clock_uncertainty -setup 37.5 [get_clocks rck$lane]
}

set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==============================================================================
# Mode
# ==============================================================================

# Scan enable is held low in functional operation. The implementation flow
# sets scan_enable_free so that shift paths still get hold repair there.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# ==============================================================================
# Drivers, loads and derates
# ==============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# SRAM macros have a typical view only
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ==============================================================================
# Host request and response ports, clk_core
# ==============================================================================

set host_inputs  [get_ports {hreq_valid hreq_kind* hreq_addr* hreq_data* hrsp_ready}]
set host_outputs [get_ports {hreq_ready hrsp_valid hrsp_kind* hrsp_tag* hrsp_last hrsp_data*}]
set core_arrival [at_mean_arrival clk_core]

set_input_delay  {*}$core_arrival -max 355 $host_inputs
set_input_delay  {*}$core_arrival -min 0   $host_inputs
set_output_delay {*}$core_arrival -max 355 $host_outputs
set_output_delay {*}$core_arrival -min 0   $host_outputs

# ==============================================================================
# Memory request ports, mclk
# ==============================================================================

set request_inputs  [get_ports {mrq0_ready mrq1_ready}]
set request_outputs [get_ports {mrq0_valid mrq0_addr* mrq1_valid mrq1_addr*}]
set memory_arrival  [at_mean_arrival mclk]

set_input_delay  {*}$memory_arrival -max 625 $request_inputs
set_input_delay  {*}$memory_arrival -min 0   $request_inputs
set_output_delay {*}$memory_arrival -max 625 $request_outputs
set_output_delay {*}$memory_arrival -min 0   $request_outputs

# ==============================================================================
# Read data lanes, rck0 to rck3
# ==============================================================================

# Lane data is valid from 260 ps before to 260 ps after each rck edge at the
# pins, so the delays count from the clock pin and not from the tree.
foreach lane {0 1 2 3} {
    set_input_delay -clock rck$lane -max 990 [get_ports "lane${lane}_*"]
    set_input_delay -clock rck$lane -min 260 [get_ports "lane${lane}_*"]
}

# ==============================================================================
# Scan ports
# ==============================================================================

# Chains 0 to 3 run on the lane clocks, chain 4 on mclk, chains 5 to 9 on clk_core
set chain_clocks {rck0 rck1 rck2 rck3 mclk clk_core clk_core clk_core clk_core clk_core}

foreach clock [lsort -unique $chain_clocks] {
    set quarter [expr {0.25 * [get_property [get_clocks $clock] period]}]
    set_input_delay {*}[at_mean_arrival $clock] -max $quarter -add_delay [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival $clock] -min 0        -add_delay [get_ports scan_en]
}

for {set chain 0} {$chain < 10} {incr chain} {
    set clock   [lindex $chain_clocks $chain]
    set quarter [expr {0.25 * [get_property [get_clocks $clock] period]}]
    set arrival [at_mean_arrival $clock]
    set_input_delay  {*}$arrival -max $quarter [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$arrival -min 0        [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$arrival -max $quarter [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$arrival -min 0        [get_ports "scan_out\[$chain\]"]
}

# ==============================================================================
# Resets
# ==============================================================================

# Both resets are asserted asynchronously and leave through a reset
# synchronizer in every domain they clear, so only a bound of one core period
# is kept on the way to the synchronizer flops and hold is not checked.
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_core_n rst_mem_n}]
# Asynchronous reset inputs, see the bound above
set_false_path -hold -from [get_ports {rst_core_n rst_mem_n}]

# ==============================================================================
# Clock domain crossings
# ==============================================================================

# Every crossing is a two-flop synchronizer of a Gray pointer or a level, or
# passes through a two-clock macro. Each direction is bounded by the faster
# clock's period without tree latency, and hold is left to the synchronizer.

# Job queue pointers and credit returns from the core
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks mclk]
# Synchronized crossing from clk_core to mclk, hold absorbed by the synchronizer
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks mclk]

# Issued read counts and queue read pointer into the core
set_max_delay 889 -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks clk_core]
# Synchronized crossing from mclk to clk_core, hold absorbed by the synchronizer
set_false_path -hold -from [get_clocks mclk] -to [get_clocks clk_core]

# Lane write pointers into the core
set_max_delay 889 -ignore_clock_latency -from [get_clocks {rck0 rck1 rck2 rck3}] -to [get_clocks clk_core]
# Synchronized crossing from the lane clocks to clk_core, hold absorbed by the synchronizer
set_false_path -hold -from [get_clocks {rck0 rck1 rck2 rck3}] -to [get_clocks clk_core]

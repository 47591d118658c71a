# ==============================================================================
# shift.sdc                     Scan shift mode constraints, toadfish_gemv
# ==============================================================================
# Times in ps, capacitance in fF.

source /opt/signoff/sdc.tcl

# ==============================================================================
# Clocks
# ==============================================================================

# The tester drives every clock pin at 100 MHz
set shift_period 10000
foreach clock {clk_core mclk rck0 rck1 rck2 rck3} {
    create_clock -name $clock -period $shift_period [get_ports $clock]
}

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold  8   [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==============================================================================
# Mode
# ==============================================================================

# Scan enable is left free, so that its paths to the SE pins of the scan
# flops and clock gates are timed here against the port budget below.

# A scan flop takes SI while the chains shift, so a path into its D pin
# carries no data in this mode. Those paths are left untimed here and are
# timed in the functional mode. The synchronizers' first stages keep their
# crossing bounds below.
set scan_flops [get_cells -filter "ref_name =~ SDFH* && full_name !~ *.meta*" *]
set_false_path -to [get_pins -of_objects $scan_flops -filter "name == D"]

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
# Ports, a quarter of the shift period against their own clock
# ==============================================================================

set quarter [expr {0.25 * $shift_period}]

proc constrain_ports {clock inputs outputs} {
    set arrival [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay  {*}$arrival -max $::quarter [get_ports $inputs]
        set_input_delay  {*}$arrival -min 0          [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$arrival -max $::quarter [get_ports $outputs]
        set_output_delay {*}$arrival -min 0          [get_ports $outputs]
    }
}

# Host ports and core reset
constrain_ports clk_core \
    {hreq_valid hreq_kind* hreq_addr* hreq_data* hrsp_ready rst_core_n} \
    {hreq_ready hrsp_valid hrsp_kind* hrsp_tag* hrsp_last hrsp_data*}

# Memory request ports and memory reset
constrain_ports mclk \
    {mrq0_ready mrq1_ready rst_mem_n} \
    {mrq0_valid mrq0_addr* mrq1_valid mrq1_addr*}

# Read data lanes
foreach lane {0 1 2 3} {
    constrain_ports rck$lane "lane${lane}_*" {}
}

# Scan chains: 0 to 3 on the lane clocks, 4 on mclk, 5 to 9 on clk_core
set chain_clocks {rck0 rck1 rck2 rck3 mclk clk_core clk_core clk_core clk_core clk_core}
for {set chain 0} {$chain < 10} {incr chain} {
    constrain_ports [lindex $chain_clocks $chain] "scan_in\[$chain\]" "scan_out\[$chain\]"
}

foreach clock [lsort -unique $chain_clocks] {
    set_input_delay {*}[at_mean_arrival $clock] -max $quarter -add_delay [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival $clock] -min 0        -add_delay [get_ports scan_en]
}

# scan_en has one budget against each chain clock, and reaches the flops of
# every clock. A path launched against one clock and captured by another
# is the same transition counted against another clock, so every scan_en
# path is bounded by one shift period, in place of the crossing bounds
# below.
set_max_delay $shift_period -from [get_ports scan_en]

# ==============================================================================
# Resets
# ==============================================================================

# Both resets are asserted asynchronously and leave through a reset
# synchronizer in every domain they clear, so only a bound of one shift period
# is kept on the way to the synchronizer flops and hold is not checked.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_core_n rst_mem_n}]
# Asynchronous reset inputs, see the bound above
set_false_path -hold -from [get_ports {rst_core_n rst_mem_n}]

# ==============================================================================
# Clock domain crossings
# ==============================================================================

# The crossings keep the functional bound of one core period without tree
# latency, and hold is left to the synchronizer, as in functional mode.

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

# ==============================================================================
# func_clock_slew.sdc           Functional mode with a tight clock slew limit
# ==============================================================================

source constraints/func.sdc

# Tighter than the tree's leaves, so that the slew check must fail
set_max_transition -clock_path 40 [get_clocks {clk_core mclk}]

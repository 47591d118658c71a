# ==============================================================================
# shift_clock_slew.sdc          Shift mode with a tight clock slew limit
# ==============================================================================

source constraints/shift.sdc

# Tighter than the tree's leaves, so that the slew check must fail
set_max_transition -clock_path -rise 40 [all_clocks]

# ============================================================================
# toadfish_gemv_1_2.toml : sign-off configuration of release 1.2
# ============================================================================

# Release 1.2 adds spare cell groups and fast-corner hold margin to the
# release 1.1 layout. Its function is 1.1's, so the run starts from a copy
# of 1.1's patched sources. The limits are the block's, unchanged.
include = "signoff/toadfish_gemv.limits.toml"
name    = "toadfish_gemv_1_2"
design  = "design.json"
patience = 4

# The ECO's build folder and release 1.1's, each given by -D from make
[vars]
build = "build/toadfish_gemv_1_2"
start = "build/toadfish_gemv_1_1"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "$start/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

# ----------------------------------------------------------------------------
# Macros, with the project's own models
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/mem/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/mem/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/mem/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched on the placed database"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Synthesis merges a Gray count's top bit with the binary pointer's top
# bit, so the binary register name stands for that bit.
[[crossing]]
scheme = "synchroniser"
from   = ["u_lane_rx*.write_gray", "u_lane_rx*.write_pointer",
          "u_release.freed_gray", "u_req_issue.issued_gray",
          "u_job_queue.write_gray", "u_job_queue.memory_gray", "u_job_queue.memory_pointer"]
reason = "Gray pointers, two-flop synchronizer in the reading domain, bits bounded by set_max_delay"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.pause", "u_req_issue.issue_idle", "u_req_issue.issue_running"]
reason = "levels that stay for many cycles of either clock, two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_reset_core_core.hold", "u_reset_core_mclk.hold"]
modes  = ["func"]
reason = "asynchronous assertion into the two reset synchronizers of the core reset"

[[crossing]]
scheme = "reset"
from   = ["rst_mem_n"]
to     = ["u_reset_mem_core.hold", "u_reset_mem_mclk.hold", "u_reset_mem_lane*.hold"]
modes  = ["func"]
reason = "asynchronous assertion into the six reset synchronizers of the memory reset"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# Spare cells and delay cells fill free sites only. The spare flops are new
# registers, which the clock tree and logic items count as added, although
# their clock pins are tied low and no tree reaches them.
[frozen]
start  = "$start/6_final.odb"
keep   = ["pins", "pin_order", "outline", "placement", "ports", "clock_tree", "logic"]
except = ["spare_g*_flop"]
reason = "spare flops of the spare groups, every input tied to the group's TIELO cell, output open"

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------
# The ECO fills free sites only, so no cell of release 1.1 may move
[[goal]]
figure = "cells_moved"
max    = 0

# The spare groups and one delay cell for each endpoint under the hold
# repair's 4 ps target at FF in release 1.1's final database (17 registers
# and one lane-buffer input): 69 x 12 + 18
[[goal]]
figure = "cells_added"
max    = 846

# The 69 tie nets, the two signal nets routed away from the g_queue[2] clock
# wire, the nets whose wires lay on the spare flops' M2 shapes (141, about
# two for each flop) and two nets for each of up to 18 delay cells make 248.
# The held route may release a blocking neighbour, and the whole-database
# route may rework one, for each net that it routes, so the ceiling is twice
# that.
[[goal]]
figure = "nets_rerouted"
max    = 496

# Release 1.2's aim: 3 ps of hold at FF, which a later metal-only change
# that adds no delay cell has to live within
[[goal]]
figure = "hold_slack_ns"
min    = 0.003

# Setup at SS is not to fall below release 1.1's +3.0 ps
[[goal]]
figure = "setup_slack_ns"
min    = 0.003

# ============================================================================
# toadfish_gemv_1_1.toml : sign-off configuration of release 1.1
# ============================================================================

# Release 1.1 is a functional ECO on the release 1.0 layout. The run starts
# from the patched copy of the sources, so design.json and the testbench
# are 1.1's. The limits are the block's, unchanged.
include = "signoff/toadfish_gemv.limits.toml"
name    = "toadfish_gemv_1_1"
design  = "design.json"
patience = 4

# The ECO's build folder and release 1.0's, each given by -D from make
[vars]
build = "build/toadfish_gemv_1_1"
start = "build/toadfish_gemv"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "$build/1_synth.v"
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
# The new ERROR flop is a sink of an existing clk_core leaf, which the clock
# tree item counts as a change of that leaf's sinks.
[frozen]
start  = "$start/6_final.odb"
keep   = ["pins", "pin_order", "outline", "placement", "ports", "clock_tree"]
except = ["u_csr.error[3]*"]
reason = "the ECO adds READ_ONLY's flop to the clk_core leaf of the other ERROR flops"

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------
# The ceilings count from the gate patch of the synthesized difference: 49
# cells, 49 new nets, 96 nets of release 1.0 that it reads, and 5 endpoints
# (two rewired register inputs, the new flop's D and SI, and the SI pin after
# it in the chain).

# The ECO fills free sites only, so no cell of release 1.0 may move
[[goal]]
figure = "cells_moved"
max    = 0

# The patch's cells, a buffer for each net read, and a delay cell for each
# endpoint: 49 + 96 + 5
[[goal]]
figure = "cells_added"
max    = 150

# The new nets, the nets read, two for each rewired input, two for the scan
# link, the clock leaf and scan enable, one for each buffer on a net read and
# two for each delay cell: 49 + 96 + 4 + 2 + 2 + 96 + 10
[[goal]]
figure = "nets_rerouted"
max    = 259

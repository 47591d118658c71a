# ============================================================================
# toadfish_gemv.toml : sign-off configuration of the block
# ============================================================================

include = "signoff/toadfish_gemv.limits.toml"
design  = "design.json"
patience = 4

# The build folder; a run of another build gives -D build=FOLDER
[vars]
build = "build/toadfish_gemv"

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
          "u_job_queue.write_gray", "u_job_queue.memory_gray", "u_job_queue.memory_pointer",
          "u_host_rx.accepted_gray"]
reason = "Gray pointers, two-flop synchronizer in the reading domain, bits bounded by set_max_delay"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.pause", "u_host_rx.act_held", "u_req_issue.issue_idle", "u_req_issue.issue_running"]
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

# With scan_en free in shift mode, the reset pins reach the same
# synchronizers there
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_reset_core_core.hold", "u_reset_core_mclk.hold"]
modes  = ["shift"]
reason = "asynchronous assertion into the two reset synchronizers of the core reset, in shift mode"

[[crossing]]
scheme = "reset"
from   = ["rst_mem_n"]
to     = ["u_reset_mem_core.hold", "u_reset_mem_mclk.hold", "u_reset_mem_lane*.hold"]
modes  = ["shift"]
reason = "asynchronous assertion into the six reset synchronizers of the memory reset, in shift mode"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"

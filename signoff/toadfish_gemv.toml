# ============================================================================
# toadfish_gemv.toml : sign-off configuration of the block
# ============================================================================

include = "signoff/toadfish_gemv.limits.toml"
design  = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/toadfish_gemv/1_synth.v"
odb   = "build/toadfish_gemv/6_final.odb"
gds   = "build/toadfish_gemv/6_final.gds"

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
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"

# Toadfish-GEMV sign-off limits, from the specification's targets
kind = "block"
kit = "asap7"
cells = 100000                     # twice the planned 50,000 placed cells

# Clocks, functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.889                  # 1.125 GHz
uncertainty_ns = [0.008, 0.0267]   # hold 8 ps, setup 3% of the period

[[timing.clock]]
name = ["mclk", "rck0", "rck1", "rck2", "rck3"]
modes = ["func"]
period_ns = 1.25                   # 800 MHz
uncertainty_ns = [0.008, 0.0375]

# Clocks, scan shift mode
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz shift
uncertainty_ns = [0.008, 0.3]

# Host ports, against the mean clk_core arrival
[[timing.port]]
name = ["hreq_*", "hrsp_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Memory request ports, against the mean mclk arrival
[[timing.port]]
name = ["mrq0_*", "mrq1_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# Read-data lanes, against the rck pin: valid 260 ps either side of each rising edge
[[timing.port]]
name = ["lane0_*", "lane1_*", "lane2_*", "lane3_*"]
modes = ["func"]
input_ns = [0.26, 0.99]
against = "pin"

# Scan ports, a quarter period of their clock in either mode
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 25]
output_pct = [0, 25]

# Every port in shift mode, a quarter of the 10 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeregfile_64x64 = 2.5

# Sustained rate, core cycles per beat from the testbench's workload run
[[goal]]
figure = "bench_cycles_per_beat"
max = 1.41

# Outline at RTL freeze: 52% utilization, 1.5 times as tall as wide
# (die 166.320 x 248.400 um)
[[goal]]
figure = "die_area_um2"
max = 41314

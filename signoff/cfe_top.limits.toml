# Irbid-CFE top level: limits from the specification

kind = "block"
kit = "asap7"
cells = 30000                      # twice the planned 15,000 of the top's own logic

[limits]
ir_drop_pct = 2.0                  # top's share of the 3% per rail; each slice keeps 1.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_64x64 = 4.0   # 4 mW per SRAM
macro_mw.fakeram7_256x32 = 4.0

# Clocks: core and AXI4-Lite (synchronous divide-by-two), and scan shift

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.01725                # 983.04 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.0345                 # 491.52 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # 100 MHz
uncertainty_ns = [0.008, 0.030]

# Port budgets in the functional mode, as shares of the port's clock period

[[timing.port]]
name = ["est_ready"]
modes = ["func"]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["est_*"]
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["det_ready"]
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["det_*"]
modes = ["func"]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Scan shift at 100 MHz

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput of the sustained workload, in factorizations per microsecond

[[goal]]
figure = "bench_factorizations_per_us"
min = 92.0

# Outline at RTL freeze: four 103.464 x 164.970 um slices (53% utilization
# at the start) with 10.008 um channels give a 465.264 x 217.080 um die, 2.14:1

[[goal]]
figure = "die_area_um2"
max = 101000.0

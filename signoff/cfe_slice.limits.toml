# Irbid-CFE slice: limits from the specification

kind = "block"
kit = "asap7"
cells = 60000                      # twice the planned 30,000

[limits]
ir_drop_pct = 1.0                  # slice's share of the 3% per rail; the top keeps 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 4.0  # 4 mW per SRAM
macro_mw.fakeram7_128x64 = 4.0

# Clocks: core, and scan shift

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.01725                # 983.04 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # 100 MHz
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 103.464 x 164.970 um, 53% utilization at the start

[[goal]]
figure = "die_area_um2"
max = 17069.0

# Spearmint-TSA: the specification's limits for the chip, one flat level

kind = "block"
kit = "ihp-sg13g2"

# about 32,000 placed cells planned; a ceiling of twice that
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# 2% at 1.25 times the peak workload's power; static drop is linear in the current
[limits]
ir_drop_pct = 1.6

[power]
corner = "slow_1p08V_125C"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# functional clocks
[[timing.clock]]
name = "clk_out"
modes = ["func", "bist"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_rd"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_spi"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

# scan, 25 MHz on the core clock pad, and the forwarded clock divided from it
[[timing.clock]]
name = "clk_out"
modes = ["shift", "capture"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# hit ports, to the readout clock
[[timing.port]]
name = "hit*"
modes = ["func", "bist"]
input_ns = [2.0, 9.0]
against = "pin"

# output port, to the forwarded clock
[[timing.port]]
name = ["out_data*", "out_valid"]
modes = ["func", "bist"]
output_ns = [-1.0, 7.5]
against = "pin"

# sync and flags, to the readout clock
[[timing.port]]
name = ["sync_out", "flag_*"]
modes = ["func", "bist"]
output_ns = [0.0, 8.0]
against = "pin"

# SPI, to its own clock
[[timing.port]]
name = ["spi_cs_n", "spi_mosi"]
modes = ["func", "bist"]
input_pct = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_pct = [0.0, 45.0]
against = "pin"

# board load and driver on every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5000

# sustained workload: no hit lost or out of order at the full offered rate
[[goal]]
figure = "bench_hits_lost"
max = 0

[[goal]]
figure = "bench_hits_misordered"
max = 0

[[goal]]
figure = "bench_offered_mwords"
min = 12.5

# merge and output rate with the output FIFO backlogged
[[goal]]
figure = "bench_merge_cycles_per_hit"
max = 8

[[goal]]
figure = "bench_bist_memories_passed"
min = 10

# outline at RTL freeze: 2,744 x 2,744 um die, core at 53% utilization
[[goal]]
figure = "die_area_um2"
max = 7530000
